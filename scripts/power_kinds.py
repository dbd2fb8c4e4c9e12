#!/usr/bin/env python3
# ------------------------------------------------------------------
#  power_kinds.py   A sign-off power table broken down by kind and unit
# ------------------------------------------------------------------
# Reads the per-instance table that the sign-off power check writes
# (power/instances.tsv: instance, cell, internal, switching, leakage and
# total in W) and the configuration's fixed macro figures, and prints the
# power by kind of cell (the layout step that added it, as cell_kinds.py
# names them, and for the synthesized cells flops, clock gates and
# logic), by macro type and by unit. The sums must give the sign-off
# total that report.json states, or the script fails.
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# Same name prefixes as cell_kinds.py
KINDS = [
    ("scan",          r"^scan_(lockup|out_gate|en_buf)"),
    ("clock tree",    r"^(clkbuf_|scan_clk_|sram_|fabric_test_delay|port_gate_|early_delay)"),
    ("port buffers",  r"^(input\d|output\d|port_buffer_|eco_port_buffer_)"),
    ("design repair", r"^(load_slew|max_length|max_cap|split|eco_slew_)"),
    ("timing repair", r"^(rebuffer|remap|clone|gate_clone)"),
    ("hold cells",    r"^(hold\d|eco_hold_)"),
    ("physical",      r"^(FILLER|TAP|PHY_|DECAP)"),
]


def kind_of(name, cell):
    if cell.startswith("fake"):
        return "macro " + cell
    for label, pattern in KINDS:
        if re.search(pattern, name):
            return label
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    return "other logic"


def unit_of(name, kind):
    if kind.startswith("macro") or kind in ("flops", "clock gates", "other logic", "scan"):
        top = re.split(r"[.\[]", name, maxsplit=1)[0]
        if top.startswith(("u_", "lane")):
            return top
        return "(unnamed synthesized logic)" if kind == "other logic" else "(top level)"
    return "(layout cells: " + kind + ")"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_kinds.py SIGNOFF_RUN_DIR signoff/txe.toml")
    run = Path(sys.argv[1])
    table = run / "power" / "instances.tsv"
    report = run / "report.json"
    for path in (table, report, Path(sys.argv[2])):
        if not path.is_file():
            sys.exit(f"power_kinds: {path} is missing")
    config = tomllib.loads(Path(sys.argv[2]).read_text())
    macro_mw = config.get("power", {}).get("macro_mw")
    if not macro_mw:
        sys.exit("power_kinds: no power.macro_mw in the configuration")
    figures = json.loads(report.read_text())["checks"]["power"]["figures"]
    signoff_total = figures["power_mw"]["value"]

    by_kind = defaultdict(float)
    count = defaultdict(int)
    by_unit = defaultdict(float)
    macro_fixed = defaultdict(float)
    rows = 0
    with table.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power_kinds: unexpected header in {table}: {header}")
        for row in reader:
            if len(row) != 6:
                sys.exit(f"power_kinds: unparsed line in {table}: {row}")
            name, cell = row[0], row[1]
            total = float(row[5]) * 1e3
            kind = kind_of(name, cell)
            if kind.startswith("macro"):
                fixed = macro_mw.get(cell)
                if fixed is None:
                    sys.exit(f"power_kinds: no fixed figure for macro {cell}")
                macro_fixed[kind] += fixed
                total += fixed
            by_kind[kind] += total
            count[kind] += 1
            by_unit[unit_of(name, kind)] += total
            rows += 1
    if rows == 0:
        sys.exit(f"power_kinds: no rows in {table}")

    total = sum(by_kind.values())
    if abs(total - signoff_total) > 0.05:
        sys.exit(f"power_kinds: the table sums to {total:.2f} mW, sign-off states {signoff_total:.2f}")

    print(f"# power by kind, sign-off run {run}, total {total:.2f} mW")
    print(f"{'kind':34s} {'cells':>8s} {'mW':>8s} {'share':>7s}")
    for kind, value in sorted(by_kind.items(), key=lambda item: -item[1]):
        if kind == "physical":
            continue
        extra = f"  (of which {macro_fixed[kind]:.2f} fixed)" if kind in macro_fixed else ""
        print(f"{kind:34s} {count[kind]:8d} {value:8.2f} {100 * value / total:6.1f}%{extra}")
    print()
    print("# power by unit (macros included; cells that the layout added by their kind)")
    for unit, value in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"{unit:34s} {value:8.2f} {100 * value / total:6.1f}%")


if __name__ == "__main__":
    main()
