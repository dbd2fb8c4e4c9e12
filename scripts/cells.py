# ------------------------------------------------------------------
#  cells.py   Cell mix, hold cells, group balance and utilization
# ------------------------------------------------------------------

import argparse
import glob
import os
import re
from collections import Counter

from check_common import PLATFORM, CannotRun, main, need_file

SLVT_PCT = 32.0
HOLD_AREA_PCT = 7.0
GROUP_SPREAD_PCT = 5.0
UTILIZATION_PCT = 63.0
UTILIZATION_WINDOW = 1.0
GROUPS = 4
LOGIC_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
GROUP_NAME = re.compile(r"(?:^|[./])group([0-9])(?:[./]|$)")


# ------------------------------------------------------------------
#  Views and layout
# ------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"class": "", "area": 0.0, "pins": {}})
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(path, section):
    inside = False
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if not inside:
            inside = words[0] == section
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            return
        statement.extend(words)
        if words[-1] == ";":
            yield statement
            statement = []
    raise CannotRun(f"{path}: no {section} section")


def read_layout(path):
    components = {}
    for statement in statements(path, "COMPONENTS"):
        if statement[0] != "-" or len(statement) < 3:
            raise CannotRun(f"{path}: unparsed component {' '.join(statement[:6])}")
        components[statement[1]] = statement[2]

    # Pins before the first '+'
    nets = {}
    for statement in statements(path, "NETS"):
        if statement[0] != "-":
            raise CannotRun(f"{path}: unparsed net {' '.join(statement[:6])}")
        words = statement[2:]
        if "+" in words:
            words = words[:words.index("+")]
        words = [word for word in words if word != ";"]
        pins = []
        for index in range(0, len(words), 4):
            group = words[index:index + 4]
            if len(group) != 4 or group[0] != "(" or group[3] != ")":
                raise CannotRun(f"{path}: unparsed net {statement[1]}")
            pins.append((group[1], group[2]))
        nets[statement[1]] = pins
    return components, nets


# ------------------------------------------------------------------
#  Figures
# ------------------------------------------------------------------

# Group of each flop, by its clock gate
def clock_groups(components, nets, masters):
    driver = {}
    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                continue
            if masters[components[instance]]["pins"].get(pin) == "OUTPUT":
                driver[net] = instance

    def input_net(instance):
        inputs = [pin for pin, direction in masters[components[instance]]["pins"].items()
                  if direction == "INPUT" and (instance, pin) in net_of]
        return net_of[(instance, inputs[0])] if len(inputs) == 1 else None

    groups = {}
    for instance, master in components.items():
        if not re.match(r"^(SDF|DFF)", master):
            continue
        net = net_of.get((instance, "CLK"))
        group = None
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                break
            if components[source].startswith("ICG"):
                match = GROUP_NAME.search(source)
                group = int(match.group(1)) if match else None
                break
            if not PASS_THROUGH.match(components[source]):
                break
            net = input_net(source)
        groups[instance] = group
    return groups


def check(results, options):
    layout = need_file(options.layout)
    results.add("layout", layout)
    lefs = glob.glob(os.path.join(PLATFORM, "lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(PLATFORM, f"lef/{macro}.lef")
             for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")]
    masters = read_lef([need_file(path) for path in lefs])
    components, nets = read_layout(layout)
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        raise CannotRun(f"masters without a LEF view: {' '.join(unknown[:5])}")

    logic = {name: master for name, master in components.items()
             if masters[master]["class"] in LOGIC_CLASSES}
    if not logic:
        raise CannotRun(f"{layout}: no logic cells")
    area = sum(masters[master]["area"] for master in logic.values())
    results.add("cells", len(logic))
    results.add("cell_area_um2", area)

    slvt = sum(1 for master in logic.values() if master.endswith("_ASAP7_75t_SL"))
    results.add("slvt_cells", slvt)
    results.limit("slvt_pct", 100.0 * slvt / len(logic), most=SLVT_PCT, unit="%")

    pattern = re.compile(options.hold_pattern)
    hold = [master for name, master in logic.items() if pattern.match(name)]
    hold_area = sum(masters[master]["area"] for master in hold)
    results.add("hold_cells", len(hold))
    results.add("hold_area_um2", hold_area)
    results.limit("hold_area_pct", 100.0 * hold_area / area, most=HOLD_AREA_PCT, unit="%")

    groups = clock_groups(components, nets, masters)
    counts = Counter(group for group in groups.values() if group is not None)
    for group in range(GROUPS):
        results.add(f"group{group}_flops", counts[group])
    results.add("flops_outside_groups", sum(1 for group in groups.values() if group is None))
    if set(counts) - set(range(GROUPS)):
        results.miss(f"flops behind gates of groups {sorted(set(counts) - set(range(GROUPS)))}")
    flops = [counts[group] for group in range(GROUPS)]
    mean = sum(flops) / GROUPS
    if mean == 0:
        raise CannotRun(f"{layout}: no flop behind a group's clock gate")
    results.limit("group_spread_pct", 100.0 * (max(flops) - min(flops)) / mean,
                  most=GROUP_SPREAD_PCT, unit="%")

    log = need_file(options.place_log)
    results.add("placement_log", log)
    found = re.findall(r"^Design area ([\d.]+) um\^2 ([\d.]+)% utilization\.", open(log).read(), re.M)
    if not found:
        raise CannotRun(f"{log}: no design area line")
    design_area, utilization = (float(value) for value in found[-1])
    results.add("start_design_area_um2", design_area)
    results.limit("start_utilization_pct", utilization, most=UTILIZATION_PCT + UTILIZATION_WINDOW,
                  least=UTILIZATION_PCT - UTILIZATION_WINDOW, unit="%")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Cell mix, hold cells, group balance, utilization")
    parser.add_argument("--layout", required=True, help="DEF of the routed layout")
    parser.add_argument("--place-log", required=True, help="log of the first placement")
    parser.add_argument("--hold-pattern", default=r"^(eco_)?hold_?\d+$",
                        help="names the hold repair gives its cells")
    parser.add_argument("--results", required=True)
    options = parser.parse_args()
    main("cells", options.results, lambda results: check(results, options))
