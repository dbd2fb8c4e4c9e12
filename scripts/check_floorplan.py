# ------------------------------------------------------------------
#  check_floorplan.py   Placed design against the floorplan and scan plan
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

UTILIZATION = 63.0
UTILIZATION_SLACK = 4.0
GROUP_SPREAD = 0.05
CHAINS = 16
SCAN_EN_FANOUT = 32
PIN_LAYERS = {"M3", "M4", "M5", "M6", "M7"}
SIGNAL_TOP = 7
SUPPLY_LAYERS = {"M8", "M9"}
NORTH = ("desc_", "pay_", "seg_")
EAST = ("rtx_", "dma_")
OUTSIDE_CHAINS = re.compile(r"^u_test[./].*(reset.*stage|phase_count)")
FIRST_STAGE = re.compile(r"[./]u_sync_\w+[./]stage1\b")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# ------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_sizes():
    sizes = {}
    for name in os.listdir(PLATFORM):
        if name.endswith(".lef") and "tech" not in name:
            text = open(os.path.join(PLATFORM, name)).read()
            for macro, width, height in re.findall(
                    r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
                sizes[macro] = (float(width), float(height))
    return sizes


def statements(lines):
    statement = []
    for line in lines:
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "supply_layers": set()}
    section = None
    body = []
    for line in open(path):
        word = line.split()[0] if line.split() else ""
        if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section, body = word, []
        elif word == "END" and section and line.split()[1] == section:
            parse_section(design, section, body)
            section = None
        elif section:
            body.append(line)
        elif word == "UNITS":
            design["units"] = float(line.split()[3])
        elif word == "DIEAREA":
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers
    scale = design["units"]
    design["die"] = [n / scale for n in design["die"]]
    for component in design["components"].values():
        component["x"] /= scale
        component["y"] /= scale
    for pin in design["pins"].values():
        pin["x"] /= scale
        pin["y"] /= scale
    return design


def parse_section(design, section, body):
    for text in statements(body):
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                design["components"][name] = {"master": master, "x": float(x), "y": float(y),
                                              "orient": orient}
        elif section == "PINS":
            match = re.match(r"- (\S+) .*\+ LAYER (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if match and "+ USE SIGNAL" in text:
                name, layer, x, y = match.groups()
                design["pins"][name] = {"layer": layer, "x": float(x), "y": float(y)}
        elif section == "NETS":
            name = text.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
        else:
            design["supply_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d)", text))


# ------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------

def check_outline(design, sizes, settings):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    check(abs(width / height - 2.0) < 0.02, f"die is {width:.1f} x {height:.1f} um, not 2:1 with the long edge north")
    margin_x = float(settings["core_margin_y"]) * 2.0
    margin_y = float(settings["core_margin_y"])
    core = (width - 2 * margin_x) * (height - 2 * margin_y)
    used = 0.0
    for component in design["components"].values():
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        w, h = sizes[component["master"]]
        used += w * h
    utilization = 100.0 * used / core
    print(f"utilization {utilization:.1f} % of a {core:.0f} um2 core")
    check(abs(utilization - UTILIZATION) <= UTILIZATION_SLACK,
          f"utilization {utilization:.1f} % is off the starting {UTILIZATION} %")
    return x0 + margin_x, y0 + margin_y, x1 - margin_x, y1 - margin_y


def boxes(design, sizes):
    macros = {}
    for name, component in design["components"].items():
        if component["master"].startswith("fake"):
            w, h = sizes[component["master"]]
            if component["orient"] in ("W", "E", "FW", "FE"):
                w, h = h, w
            macros[name] = (component["x"], component["y"], component["x"] + w, component["y"] + h,
                            component["orient"], component["master"])
    return macros


def check_keepouts(design, sizes, macros, settings):
    halo = float(settings["macro_halo"]) - 0.01
    inside = 0
    for name, component in design["components"].items():
        if name in macros:
            continue
        w, h = sizes[component["master"]]
        for x0, y0, x1, y1, _, _ in macros.values():
            if (component["x"] < x1 + halo and component["x"] + w > x0 - halo
                    and component["y"] < y1 + halo and component["y"] + h > y0 - halo):
                inside += 1
                break
    check(inside == 0, f"{inside} cells inside a macro keep-out")


def check_pins(design, centre_x):
    die = design["die"]
    sides = {}
    for name, pin in design["pins"].items():
        check(pin["layer"] in PIN_LAYERS, f"pin {name} on {pin['layer']}")
        distances = {"south": pin["y"] - die[1], "north": die[3] - pin["y"],
                     "west": pin["x"] - die[0], "east": die[2] - pin["x"]}
        sides[name] = min(distances, key=distances.get)
    for name, side in sides.items():
        expected = "north" if name.startswith(NORTH) or name == "core_clk" else \
                   "east" if name.startswith(EAST) else "south"
        check(side == expected, f"pin {name} on the {side} side, not {expected}")
    check(abs(design["pins"].get("core_clk", {"x": 0})["x"] - centre_x) < 2.0, "core_clk is not at north centre")

    # Interfaces west to east, each bus in bit order
    north = sorted((pin["x"], name) for name, pin in design["pins"].items()
                   if sides[name] == "north" and name != "core_clk")
    order = [NORTH.index(prefix) for _, name in north for prefix in NORTH if name.startswith(prefix)]
    check(order == sorted(order), "north interfaces are not descriptors, payload, segments from west to east")
    buses = defaultdict(list)
    for x, name in north:
        match = re.match(r"(\S+)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
    for bus, bits in buses.items():
        check(bits == sorted(bits), f"north bus {bus} is not in bit order")


def check_macros(design, macros, core, settings, payq_row):
    x0, y0, x1, y1 = core
    payq = sorted(((name, box) for name, box in macros.items() if name.startswith("u_payq")),
                  key=lambda item: item[1][0])
    check(len(payq) == 8, f"{len(payq)} PAYQ macros")
    check(len({round(box[1], 2) for _, box in payq}) == 1, "PAYQ macros are not in one row")
    check(all(box[4] == "N" for _, box in payq), "PAYQ macros are not R0")
    slices = [int(re.search(r"\[(\d+)\\?\]", name).group(1)) for name, _ in payq]
    check(slices == sorted(slices), "PAYQ slices are not in order from west to east")

    def pins(slice_index):
        return [design["pins"][f"pay_tdata[{bit}]"]["x"] for bit in range(64 * slice_index, 64 * slice_index + 64)
                if f"pay_tdata[{bit}]" in design["pins"]]

    if payq_row == "north_edge":
        check(all(y1 - box[3] < 10.0 for _, box in payq), "PAYQ row is not against the north edge")
        for slice_index, (_, box) in enumerate(payq):
            xs = pins(slice_index)
            check(xs and min(xs) <= (box[0] + box[2]) / 2 <= max(xs), f"PAYQ macro {slice_index} is not under its slice")
        return

    # On the top bump row, each slice under the pins of the slice west of
    # it, slice 0 within one slice pitch west of its own
    die_height = design["die"][3] - design["die"][1]
    pitch = float(settings["bump_pitch"])
    bump_row = die_height / 2 + int((die_height / 2 - float(settings["bump_pad"]) / 2) / pitch) * pitch
    for _, box in payq:
        check(abs((box[1] + box[3]) / 2 - bump_row) < 0.5,
              f"PAYQ macro at x {box[0]:.1f} is not centred on the bump row at y {bump_row:.2f}")
    for slice_index, (_, box) in enumerate(payq):
        centre = (box[0] + box[2]) / 2
        if slice_index == 0:
            own = pins(0)
            span = (max(own) - min(own)) if own else 0.0
            check(own and min(own) - span <= centre < min(own), "PAYQ slice 0 is not one slice west of its pins")
        else:
            west = pins(slice_index - 1)
            check(west and min(west) <= centre <= max(west),
                  f"PAYQ macro {slice_index} is not under the pins of slice {slice_index - 1}")


def check_table_row(macros, core):
    x0, y0, x1, y1 = core
    table = sorted((box for name, box in macros.items() if not name.startswith("u_payq")
                    and box[4] in ("N", "FN")), key=lambda b: b[0])
    turned = [box for name, box in macros.items() if box[4] not in ("N", "FN")]
    check(len(table) + len(turned) == 16, f"{len(table) + len(turned)} table macros, not 16")
    check(all(box[1] - y0 < 0.1 for box in table if box[5] == "fakeram_256x128"), "table row is not flush with the south edge")
    check(all(box[4] == "W" for box in turned), "a table macro is turned other than R90")
    rams = [box for box in table if box[5] == "fakeram_256x128"]
    for west, east in zip(rams, rams[1:]):
        if west[4] == "FN" and east[4] == "N":
            check(abs(east[0] - west[2] - 8.0) < 0.1, f"pair at x {west[0]:.1f} does not share an 8 um channel")
    facing = sum(1 for west, east in zip(rams, rams[1:]) if west[4] == "FN" and east[4] == "N")
    check(facing == len(rams) // 2, f"{facing} facing pairs of {len(rams)} table macros")
    check(min(box[0] for box in table) - x0 < 0.1 and x1 - max(box[2] for box in table) < 0.1,
          "table row does not reach both core edges")


def check_chains(design, path):
    chains = defaultdict(list)
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, group, position, instance, master = line.split()
        chains[int(chain)].append((int(group), int(position), instance, master))
    check(sorted(chains) == list(range(CHAINS)), f"{len(chains)} chains, not {CHAINS}")

    pins = {}
    for net, terms in design["nets"].items():
        for term in terms:
            pins[term] = net
    components = design["components"]

    # Nets that a net reaches through the buffers and inverter pairs
    # that repair put on it
    def reach(net, inverted=False, depth=16):
        nets = set() if inverted else {net}
        for instance, pin in design["nets"].get(net, []):
            master = components.get(instance, {}).get("master", "")
            if depth and pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV")):
                nets |= reach(pins.get((instance, "Y")), inverted != master.startswith(("INV", "CKINV")), depth - 1)
        return nets

    per_group = Counter()
    for chain, cells in chains.items():
        check(all(group == chain // 4 for group, _, _, _ in cells), f"chain {chain} leaves group {chain // 4}")
        flops = [cell for cell in cells if cell[3].startswith("SDFH")]
        per_group[chain // 4] += len(flops)
        check(not FIRST_STAGE.search(flops[-1][2]), f"chain {chain} ends on a synchronizer's first stage")
        check(not any(OUTSIDE_CHAINS.search(cell[2]) for cell in flops),
              f"chain {chain} holds a reset synchronizer or the phase counter")
        net = pins.get(("PIN", f"scan_in[{chain}]"))
        for _, _, instance, master in cells:
            into = "A" if master.startswith("AND") else "D" if master.startswith("DLL") else "SI"
            if not check(pins.get((instance, into)) in reach(net), f"chain {chain} broken at {instance}"):
                break
            net = pins.get((instance, "Y" if master.startswith("AND") else "Q" if master.startswith("DLL") else "QN"))
        check(pins.get(("PIN", f"scan_out[{chain}]")) in reach(net), f"chain {chain} does not reach scan_out[{chain}]")

    counts = [per_group[group] for group in range(4)]
    mean = sum(counts) / 4.0 if counts else 1.0
    spread = (max(counts) - min(counts)) / mean if mean else 1.0
    print(f"scan groups {counts}, spread {100 * spread:.1f} %")
    check(spread <= GROUP_SPREAD, f"scan groups differ by {100 * spread:.1f} % of the mean")

    scan_en = pins.get(("PIN", "scan_en"))
    fanout = sum(1 for term in design["nets"].get(scan_en, []) if term[0] != "PIN")
    check(0 < fanout <= SCAN_EN_FANOUT, f"scan_en drives {fanout} pins without a buffer tree")


def check_layers(design, settings):
    top = int(re.findall(r"M(\d+)", settings["signal_layers"])[-1])
    check(top <= SIGNAL_TOP, f"signals routed up to M{top}")
    check(set(settings["supply_layers"].split()) == SUPPLY_LAYERS, "supply layers are not M8 and M9")
    check(SUPPLY_LAYERS <= design["supply_layers"], "grid has no M8 and M9 straps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--payq-row", choices=("north_edge", "bump_row"), default="north_edge")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_sizes()
    design = read_def(args.def_file)
    core = check_outline(design, sizes, settings)
    macros = boxes(design, sizes)
    check_keepouts(design, sizes, macros, settings)
    check_pins(design, (design["die"][0] + design["die"][2]) / 2)
    check_macros(design, macros, core, settings, args.payq_row)
    check_table_row(macros, core)
    check_chains(design, args.chains)
    check_layers(design, settings)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} check_floorplan: {len(failures)} findings")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
