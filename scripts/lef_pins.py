# ------------------------------------------------------------------
#  lef_pins.py   Abstract pins against the routed DEF and specification
# ------------------------------------------------------------------

import argparse
import re

from check_common import CannotRun, main, need_file

SUPPLIES = ("VDD", "VSS")
TOLERANCE = 0.0005
OBSTRUCTED = [f"M{layer}" for layer in range(1, 10)]

# Design Specification, section 6.3: layers by side, and the frozen
# north order from west to east
SIDE_LAYERS = {"north": "M5", "east": "M4", "south": "M3"}


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


NORTH_ORDER = (["desc_valid", "desc_ready"] + bus("desc_data", 128)
               + ["pay_tvalid", "pay_tready"] + bus("pay_tdata", 512) + bus("pay_tkeep", 64) + ["pay_tlast"]
               + ["seg_tvalid", "seg_tready"] + bus("seg_tdata", 512) + bus("seg_tkeep", 64)
               + ["seg_tlast", "seg_tid"] + bus("seg_tuser", 176))

# East from south to north, south from west to east: groups in order
EAST_GROUPS = [r"rtx_", r"dma_"]
SOUTH_GROUPS = [r"ahb_", r"scan_in\[", r"scan_out\[", r"test_mode$", r"scan_en$", r"fabric_clk$",
                r"scan_clk$", r"core_rst_n$", r"fabric_rst_n$"]

# Supply bumps, Design Specification, section 7.1
BUMP_PITCH = 50.0
BUMP_PAD = 20.0
BUMPS = {"VDD": 11, "VSS": 10}


# ------------------------------------------------------------------
#  Readers
# ------------------------------------------------------------------

def read_dump(path):
    size = None
    pins = {}
    obstructions = {}
    for number, line in enumerate(open(need_file(path)), 1):
        fields = line.split()
        if fields[:1] == ["size"] and len(fields) == 3:
            size = (float(fields[1]), float(fields[2]))
        elif fields[:1] == ["class"] and len(fields) == 2:
            pass
        elif fields[:1] == ["pin"] and len(fields) == 10:
            name, direction, use, port, layer = fields[1:6]
            box = tuple(float(value) for value in fields[6:10])
            pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
            pins[name]["shapes"].append((int(port), layer, box))
        elif fields[:1] == ["obs"] and len(fields) == 6:
            obstructions.setdefault(fields[1], []).append(tuple(float(value) for value in fields[2:6]))
        else:
            raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()}")
    if size is None or not pins:
        raise CannotRun(f"{path}: no size or no pins read back")
    return size, pins, obstructions


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    units = None
    die = None
    pins = {}
    current = None
    inside = False
    with open(need_file(path)) as layout:
        for line in layout:
            if not inside:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                if line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s*- (\S+) \+ NET \S+(.*)", line)
            if match:
                direction = re.search(r"\+ DIRECTION (\w+)", match.group(2))
                current = {"direction": direction.group(1) if direction else "", "ports": []}
                pins[match.group(1)] = current
                continue
            if current is None:
                continue
            if re.match(r"\s*\+ PORT", line):
                current["ports"].append({"shapes": [], "at": None})
                continue
            match = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if not current["ports"]:
                    current["ports"].append({"shapes": [], "at": None})
                current["ports"][-1]["shapes"].append((match.group(1), [int(v) for v in match.groups()[1:]]))
                continue
            match = re.match(r"\s*\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                if not current["ports"]:
                    raise CannotRun(f"{path}: a placement before any shape of a pin")
                current["ports"][-1]["at"] = (int(match.group(2)), int(match.group(3)), match.group(4))
    if units is None or die is None or not pins:
        raise CannotRun(f"{path}: no units, die area or PINS section")

    shapes = {}
    for name, pin in pins.items():
        for port in pin["ports"]:
            if port["at"] is None:
                raise CannotRun(f"{path}: pin {name} is not placed")
            x, y, orient = port["at"]
            if orient not in ORIENT:
                raise CannotRun(f"{path}: pin {name} has orientation {orient}")
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                corners = [ORIENT[orient](x1, y1), ORIENT[orient](x2, y2)]
                xs = sorted(x + cx for cx, _ in corners)
                ys = sorted(y + cy for _, cy in corners)
                box = (xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units)
                shapes.setdefault(name, []).append((layer, box))
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return size, {name: pins[name]["direction"] for name in pins}, shapes


# ------------------------------------------------------------------
#  Sides and order
# ------------------------------------------------------------------

def side_of(box, size):
    width, height = size
    x1, y1, x2, y2 = box
    if y2 >= height - TOLERANCE:
        return "north"
    if y1 <= TOLERANCE:
        return "south"
    if x2 >= width - TOLERANCE:
        return "east"
    if x1 <= TOLERANCE:
        return "west"
    return "inside"


def sides(shapes, size):
    edges = {}
    for name, (layer, box) in shapes.items():
        side = side_of(box, size)
        along = (box[0] + box[2]) / 2 if side in ("north", "south") else (box[1] + box[3]) / 2
        edges.setdefault(side, []).append((along, name, layer))
    return {side: sorted(pins) for side, pins in edges.items()}


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def buses(names):
    """Bus names in order, each run of one bus once."""
    runs = []
    for name in names:
        base = name.split("[")[0]
        if not runs or runs[-1] != base:
            runs.append(base)
    return runs


def group_order(names, groups):
    """Index of each name's group, or None where a name has none."""
    indices = []
    for name in names:
        found = [index for index, pattern in enumerate(groups) if re.match(pattern, name)]
        indices.append(found[0] if found else None)
    return indices


# ------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------

def check(results, options):
    size, lef_pins, obstructions = read_dump(options.pins)
    def_size, def_directions, def_shapes = read_def_pins(options.layout)
    results.add("layout", options.layout)
    results.add("abstract_size_um", f"{size[0]:.3f}x{size[1]:.3f}")
    if not same_box((0, 0) + size, (0, 0) + def_size):
        results.miss(f"abstract size {size} differs from the die {def_size}")

    # Signal pins: one shape each, the DEF's own
    lef_signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name: shapes for name, shapes in def_shapes.items() if name not in SUPPLIES}
    differences = []
    for name in sorted(set(lef_signals) | set(def_signals)):
        if name not in def_signals:
            differences.append(f"{name} is in the abstract only")
            continue
        if name not in lef_signals:
            differences.append(f"{name} is in the layout only")
            continue
        lef_shapes = [(layer, box) for _, layer, box in lef_signals[name]["shapes"]]
        if len(lef_shapes) != 1 or len(def_signals[name]) != 1:
            differences.append(f"{name} has {len(lef_shapes)} shapes in the abstract, "
                               f"{len(def_signals[name])} in the layout")
            continue
        (lef_layer, lef_box), (def_layer, def_box) = lef_shapes[0], def_signals[name][0]
        if lef_layer != def_layer or not same_box(lef_box, def_box):
            differences.append(f"{name} is {lef_layer} {lef_box} in the abstract, {def_layer} {def_box} in the layout")
        if lef_signals[name]["direction"] != def_directions[name]:
            differences.append(f"{name} is {lef_signals[name]['direction']} in the abstract, "
                               f"{def_directions[name]} in the layout")
    results.add("signal_pins", len(lef_signals))

    lef_sides = sides({name: (pin["shapes"][0][1], pin["shapes"][0][2]) for name, pin in lef_signals.items()}, size)
    def_sides = sides({name: shapes[0] for name, shapes in def_signals.items()}, def_size)
    for side in ("north", "east", "south", "west", "inside"):
        lef_names = [name for _, name, _ in lef_sides.get(side, [])]
        def_names = [name for _, name, _ in def_sides.get(side, [])]
        results.add(f"{side}_pins", len(lef_names))
        if lef_names != def_names:
            out_of_place = sum(1 for a, b in zip(lef_names, def_names) if a != b) + abs(len(lef_names) - len(def_names))
            differences.append(f"{side}: {out_of_place} pins differ in order from the layout")
    for message in differences[:20]:
        print(f"lef-pins: {message}")
    results.add("def_mismatches", len(differences))
    if differences:
        results.miss(f"{len(differences)} differences from the routed layout, such as: {differences[0]}")

    # Pitches and the payload span, in core coordinates from the die edge margin
    for side in ("north", "east", "south"):
        along = [position for position, _, _ in lef_sides.get(side, [])]
        if len(along) > 1:
            results.add(f"{side}_pitch_um", f"{(along[-1] - along[0]) / (len(along) - 1):.3f}")
            results.add(f"{side}_span_um", f"{along[0]:.3f}-{along[-1]:.3f}")
    payload = [position for position, name, _ in lef_sides.get("north", []) if name.startswith("pay_tdata[")]
    if payload:
        results.add("pay_tdata_span_um", f"{min(payload):.3f}-{max(payload):.3f}")

    # Against the specification
    findings = spec_findings(lef_sides, size)
    for message in findings:
        print(f"lef-pins: specification: {message}")
    results.add("spec_mismatches", len(findings))
    for message in findings:
        results.miss(f"specification: {message}")

    supply_findings = supplies(lef_pins, def_shapes, size, results)
    for message in supply_findings:
        results.miss(message)

    # Every routing layer blocked over the die
    for layer in OBSTRUCTED:
        covered = any(same_box(box, (0.0, 0.0) + size) for box in obstructions.get(layer, []))
        if not covered:
            results.miss(f"{layer} is not blocked over the whole die")
    results.add("obstructed_layers", " ".join(layer for layer in OBSTRUCTED if layer in obstructions))


def spec_findings(lef_sides, size):
    findings = []
    for side in ("west", "inside"):
        if lef_sides.get(side):
            findings.append(f"{len(lef_sides[side])} pins on the {side}, such as {lef_sides[side][0][1]}")
    for side, layer in SIDE_LAYERS.items():
        wrong = [name for _, name, pin_layer in lef_sides.get(side, []) if pin_layer != layer]
        if wrong:
            findings.append(f"{len(wrong)} {side} pins are not on {layer}, such as {wrong[0]}")

    # North: the frozen order, core_clk at the centre with 1 um clear
    north = lef_sides.get("north", [])
    names = [name for _, name, _ in north if name != "core_clk"]
    if names != NORTH_ORDER:
        out_of_place = sum(1 for a, b in zip(names, NORTH_ORDER) if a != b) + abs(len(names) - len(NORTH_ORDER))
        findings.append(f"north order: {out_of_place} of {len(NORTH_ORDER)} pins out of place; buses from "
                        f"west to east are {' '.join(buses(names))}, specified {' '.join(buses(NORTH_ORDER))}")
    clock = [index for index, (_, name, _) in enumerate(north) if name == "core_clk"]
    if len(clock) != 1:
        findings.append("core_clk is not on the north edge")
    else:
        index = clock[0]
        x = north[index][0]
        if abs(x - size[0] / 2) > 0.25:
            findings.append(f"core_clk at x = {x:.3f} um, not at the centre {size[0] / 2:.3f} um")
        gaps = [abs(north[other][0] - x) for other in (index - 1, index + 1) if 0 <= other < len(north)]
        if min(gaps, default=0) < 1.0:
            findings.append(f"core_clk has {min(gaps):.3f} um clear, under 1 um")

    # East and south: groups in order
    for side, groups in (("east", EAST_GROUPS), ("south", SOUTH_GROUPS)):
        names = [name for _, name, _ in lef_sides.get(side, [])]
        indices = group_order(names, groups)
        strays = [name for name, index in zip(names, indices) if index is None]
        if strays:
            findings.append(f"{len(strays)} {side} pins belong to no {side} group, such as {strays[0]}")
        ordered = [index for index in indices if index is not None]
        if ordered != sorted(ordered):
            findings.append(f"{side} groups are not in the specified order")
    return findings


def supplies(lef_pins, def_shapes, size, results):
    findings = []
    centre = (size[0] / 2, size[1] / 2)
    for net in SUPPLIES:
        if net not in lef_pins:
            findings.append(f"no {net} pin in the abstract")
            continue
        straps = [box for layer, box in def_shapes.get(net, []) if layer == "M9"]
        ports = {}
        for port, layer, box in lef_pins[net]["shapes"]:
            ports.setdefault(port, []).append((layer, box))
        results.add(f"{net.lower()}_bump_ports", len(ports))
        if len(ports) != BUMPS[net]:
            findings.append(f"{net} has {len(ports)} bump ports, not {BUMPS[net]}")
        for port, shapes in ports.items():
            xs = [value for _, box in shapes for value in (box[0], box[2])]
            ys = [value for _, box in shapes for value in (box[1], box[3])]
            middle = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            steps = [(middle[axis] - centre[axis]) / BUMP_PITCH for axis in (0, 1)]
            on_grid = all(abs(step - round(step)) * BUMP_PITCH < BUMP_PAD / 2 for step in steps)
            checker = (round(steps[0]) + round(steps[1])) % 2 == (0 if net == "VDD" else 1)
            if max(xs) - min(xs) > BUMP_PAD + TOLERANCE or max(ys) - min(ys) > BUMP_PAD + TOLERANCE:
                findings.append(f"{net} port {port} spans more than a {BUMP_PAD} um pad")
            if not on_grid or not checker:
                findings.append(f"{net} port {port} at {middle[0]:.2f} {middle[1]:.2f} is not on a {net} bump")
            for layer, box in shapes:
                inside = any(box[0] >= strap[0] - TOLERANCE and box[2] <= strap[2] + TOLERANCE
                             and box[1] >= strap[1] - TOLERANCE and box[3] <= strap[3] + TOLERANCE
                             for strap in straps)
                if layer != "M9" or not inside:
                    findings.append(f"{net} shape {layer} {box} lies on no {net} strap of the layout")
                    break
    return findings


# ------------------------------------------------------------------
#  Bad case
# ------------------------------------------------------------------

def spoil(options):
    """Copy of the abstract with the pins of each 'swap A B' line exchanged."""
    text = open(need_file(options.lef)).read()
    for line in open(need_file(options.fault)):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 3 or fields[0] != "swap":
            raise SystemExit(f"{options.fault}: unparsed line: {line.strip()}")
        first, second = fields[1], fields[2]
        for name in (first, second):
            if f"  PIN {name}\n" not in text:
                raise SystemExit(f"{options.lef}: no pin {name}")
        text = re.sub(rf"(  (?:PIN|END) ){re.escape(first)}\n", r"\g<1>swapped_pin\n", text)
        text = re.sub(rf"(  (?:PIN|END) ){re.escape(second)}\n", rf"\g<1>{first}\n", text)
        text = re.sub(r"(  (?:PIN|END) )swapped_pin\n", rf"\g<1>{second}\n", text)
        print(f"lef-pins: {first} and {second} swapped in {options.faulty}")
    with open(options.faulty, "w") as out:
        out.write(text)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Abstract pins against the routed layout")
    parser.add_argument("--pins", help="pins of the abstract as read back")
    parser.add_argument("--layout", help="routed DEF")
    parser.add_argument("--results")
    parser.add_argument("--fault", help="write a spoiled copy of --lef to --faulty")
    parser.add_argument("--lef")
    parser.add_argument("--faulty")
    options = parser.parse_args()
    if options.fault:
        spoil(options)
    else:
        main("lef-pins", options.results, lambda results: check(results, options))
