#!/usr/bin/env python3
# ------------------------------------------------------------------
#  repair_cells.py   Setup-repair cells of a layout by the nets they
#                    serve and by where they stand
# ------------------------------------------------------------------
# Reads a layout DEF. A setup-repair cell is one whose name the repair
# steps give (rebuffer, remap, clone, as cell_kinds.py counts them). For
# each buffer or inverter among them the tree of repair buffers that it
# belongs to is walked back to its source (the first pin that no repair
# buffer drives) and forward to its sinks; source and sinks are named by
# their unit (the first part of a register's, macro's or port's name;
# unnamed synthesized logic is "logic"). The cells are then counted by
# source unit and sink units, and by their place in tiles of the die.
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REPAIR = re.compile(r"^(rebuffer|remap|clone|gate_clone)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
TILES_X, TILES_Y = 6, 3


def unit(name, inferred=None):
    name = name.replace("\\", "")
    if inferred and name in inferred:
        return inferred[name]
    if name.startswith("PIN "):
        port = name[4:]
        return "port " + re.sub(r"[\[_].*", "", port)
    if name.startswith("_"):
        return "logic"
    head = re.split(r"[.\[]", name, maxsplit=1)[0]
    return head if head.startswith(("u_", "lane")) else "logic"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: repair_cells.py LAYOUT.def")
    text = Path(sys.argv[1]).read_text()
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    comps = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not (die and comps and nets):
        sys.exit(f"repair_cells: DIEAREA, COMPONENTS or NETS missing in {sys.argv[1]}")
    width, height = int(die[3]), int(die[4])

    master = {}
    place = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?:.*?\( (-?\d+) (-?\d+) \))?", comps[1], re.M):
        master[match[1]] = match[2]
        if match[3] is not None:
            place[match[1]] = (int(match[3]), int(match[4]))
    repair = [name for name in master if REPAIR.search(name)]
    if not repair:
        sys.exit(f"repair_cells: no setup-repair cells in {sys.argv[1]}")

    # driver and loads of every net, by (instance, pin)
    driver_of = {}
    loads_of = {}
    net_of_input = {}
    for block in nets[1].split(";"):
        pins = re.findall(r"\( (\S+) (\S+) \)", block)
        if not pins:
            continue
        drivers = [(inst, pin) for inst, pin in pins
                   if (inst == "PIN" and False) or (inst != "PIN" and pin.split("[")[0] in OUTPUT_PINS)
                   or (inst != "PIN" and master.get(inst, "").startswith("fake") and pin.startswith(("rd_out", "rdata_out")))]
        ports = [("PIN " + pin) for inst, pin in pins if inst == "PIN"]
        sinks = [inst for inst, pin in pins if inst != "PIN" and (inst, pin) not in drivers]
        if drivers:
            source = drivers[0][0]
            sinks += ports
        elif ports:
            source = ports[0]
            sinks += ports[1:]
        else:
            continue
        loads_of[source] = loads_of.get(source, []) + sinks
        for sink in sinks:
            net_of_input.setdefault(sink, source)

    # unnamed logic takes the unit of a named register, macro or port
    # that it feeds, the nearest first (breadth first from those)
    inputs_of = defaultdict(list)
    for source, sinks in loads_of.items():
        for sink in sinks:
            inputs_of[sink].append(source)
    inferred = {}
    frontier = [name for name in list(master) + [p for p in loads_of if p.startswith("PIN ")]
                if unit(name) != "logic"]
    for name in frontier:
        inferred[name.replace("\\", "")] = unit(name)
    while frontier:
        following = []
        for name in frontier:
            label = inferred[name.replace("\\", "")]
            for source in inputs_of.get(name, []):
                key = source.replace("\\", "")
                if key not in inferred and unit(source) == "logic":
                    inferred[key] = label
                    following.append(source)
        frontier = following

    def is_buffer(name):
        return name in master and REPAIR.search(name) and BUFFER.search(master[name])

    def root(name):
        seen = set()
        while is_buffer(name) and name not in seen:
            seen.add(name)
            name = net_of_input.get(name, "?")
        return name

    def leaves(name):
        found = set()
        stack = [name]
        seen = set()
        while stack:
            here = stack.pop()
            if here in seen:
                continue
            seen.add(here)
            for sink in loads_of.get(here, []):
                if is_buffer(sink):
                    stack.append(sink)
                else:
                    found.add(sink)
        return found

    by_route = Counter()
    by_tile = Counter()
    kinds = Counter()
    tile_units = defaultdict(Counter)
    for name in repair:
        kinds["buffers and inverters" if BUFFER.search(master[name]) else "logic copies and remaps"] += 1
        x, y = place.get(name, (0, 0))
        tile = (min(TILES_X - 1, x * TILES_X // width), min(TILES_Y - 1, y * TILES_Y // height))
        by_tile[tile] += 1
        tile_units[tile][unit(name, inferred)] += 1
        if not BUFFER.search(master[name]):
            by_route["(logic copies and remaps)"] += 1
            continue
        source = unit(root(name), inferred)
        sinks = sorted({unit(sink, inferred) for sink in leaves(name)})
        sink_text = sinks[0] if len(sinks) == 1 else (f"{len(sinks)} units" if len(sinks) > 3 else "+".join(sinks))
        by_route[f"{source} -> {sink_text}"] += 1

    print(f"# setup-repair cells of {sys.argv[1]}: {len(repair)}")
    for kind, count in kinds.most_common():
        print(f"{kind:40s} {count:7d}")
    print()
    print("# by the source and sinks of their buffer tree (units)")
    for route, count in by_route.most_common(25):
        print(f"{route:60s} {count:7d}")
    rest = sum(by_route.values()) - sum(count for _, count in by_route.most_common(25))
    print(f"{'(the rest)':60s} {rest:7d}")
    print()
    print(f"# by place, tiles of {width / TILES_X / 1000:.1f} x {height / TILES_Y / 1000:.1f} um, north row first")
    for ty in reversed(range(TILES_Y)):
        print(" ".join(f"{by_tile[(tx, ty)]:6d}" for tx in range(TILES_X)))
    print()
    print("# the two units with most repair cells in each tile (a cell takes the unit of what it feeds)")
    for ty in reversed(range(TILES_Y)):
        for tx in range(TILES_X):
            top = tile_units[(tx, ty)].most_common(2)
            if top:
                print(f"tile x {tx * width / TILES_X / 1000:5.1f}-{(tx + 1) * width / TILES_X / 1000:5.1f} "
                      f"y {ty * height / TILES_Y / 1000:5.1f}-{(ty + 1) * height / TILES_Y / 1000:5.1f}: "
                      + ", ".join(f"{label} {count}" for label, count in top))


if __name__ == "__main__":
    main()
