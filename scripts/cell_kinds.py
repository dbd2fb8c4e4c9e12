#!/usr/bin/env python3
# ------------------------------------------------------------------
#  cell_kinds.py   Placed cells of a layout by the step that added them
# ------------------------------------------------------------------
import re
import sys
from collections import Counter
from pathlib import Path

# Name prefixes that the layout steps give their cells, in order of the
# flow; a name matching none is a cell of the synthesized netlist
KINDS = [
    ("scan",          r"^scan_(lockup|out_gate|en_buf)"),
    ("clock tree",    r"^(clkbuf_|scan_clk_|sram_|fabric_test_delay|port_gate_delay|early_delay)"),
    ("port buffers",  r"^(input\d|output\d|port_buffer_|eco_port_buffer_)"),
    ("design repair", r"^(load_slew|max_length|max_cap|split|eco_slew_)"),
    ("timing repair", r"^(rebuffer|remap|clone|gate_clone)"),
    ("hold cells",    r"^(hold\d|eco_hold_)"),
    ("physical",      r"^(FILLER|TAP|PHY_|DECAP)"),
]

if len(sys.argv) != 2:
    sys.exit("usage: cell_kinds.py LAYOUT.def")
text = Path(sys.argv[1]).read_text()
section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit(f"cell_kinds: no COMPONENTS section in {sys.argv[1]}")

counts = Counter()
masters = Counter()
for match in re.finditer(r"^\s*- (\S+) (\S+)", section[1], re.M):
    name, master = match[1], match[2]
    if master.startswith("fake"):
        counts["macros"] += 1
        continue
    kind = next((label for label, pattern in KINDS if re.search(pattern, name)), "synthesized")
    counts[kind] += 1
    if kind == "hold cells":
        masters[re.sub(r"_ASAP7.*", "", master)] += 1
if not counts:
    sys.exit(f"cell_kinds: no components read from {sys.argv[1]}")

placed = sum(count for kind, count in counts.items() if kind not in ("physical", "macros"))
for kind in ["synthesized"] + [label for label, _ in KINDS] + ["macros"]:
    print(f"{kind:14s} {counts[kind]:8d}")
print(f"{'placed':14s} {placed:8d}")
print("hold cell masters: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
