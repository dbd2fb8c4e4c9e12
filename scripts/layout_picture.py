#!/usr/bin/env python3
# ------------------------------------------------------------------
#  layout_picture.py   Floorplan picture of a placed or routed DEF
# ------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Units by instance name, and their colours
UNITS = [
    ("intake",    r"^u_intake\.",            0x4e79a7),
    ("scheduler", r"^u_sched\.",             0xf28e2b),
    ("lane 0",    r"^lane\\?\[0\\?\]\.",      0x59a14f),
    ("lane 1",    r"^lane\\?\[1\\?\]\.",      0x8cd17d),
    ("FIFO",      r"^u_payq\.",              0xe15759),
    ("egress",    r"^u_egress\.",            0xb07aa1),
    ("locator",   r"^u_locate\.",            0x76b7b2),
    ("chunk",     r"^u_chunk\.",             0xedc948),
    ("config",    r"^u_(config|test)\.",     0xff9da7),
]
OTHER = 0x9c9c9c
MACRO = 0x5a5a5a
SKIPPED = re.compile(r"^(FILLER|TAP|PHY_|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--north-band", type=float, required=True, help="height of the north band, um")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

# Cell sizes
sizes = {}
for lef in args.lef:
    for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", Path(lef).read_text(), re.S | re.M):
        sizes[match[1]] = (float(match[2]), float(match[3]))
if not sizes:
    sys.exit("layout_picture: no cell sizes in the LEF files")

text = Path(args.def_file).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit(f"layout_picture: no COMPONENTS in {args.def_file}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("txe")
layers = {}
view_layers = []


def layer(name, colour, fill=True):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
        view_layers.append((layers[name], name, colour, fill))
    return layers[name]


def box(x, y, width, height):
    return db.DBox(x, y, x + width, y + height)


outline = layer("outline", 0xffffff, fill=False)
top.shapes(outline).insert(db.DBox(*die))
count = 0
pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
for match in pattern.finditer(section[1]):
    name, master, x, y, orient = match[1], match[2], int(match[3]) / units, int(match[4]) / units, match[5]
    if SKIPPED.search(master) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fake"):
        top.shapes(layer("macros", MACRO)).insert(box(x, y, width, height))
        continue
    label, colour = next(((label, colour) for label, pattern_text, colour in UNITS
                          if re.search(pattern_text, name)), ("buffers and repair", OTHER))
    top.shapes(layer(label, colour)).insert(box(x, y, width, height))
    count += 1
if count == 0:
    sys.exit(f"layout_picture: no placed cells in {args.def_file}")

band = layer("north band", 0xffffff, fill=False)
top.shapes(band).insert(db.DBox(die[0], die[3] - args.north_band, die[2], die[3]))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for layer_index, name, colour, fill in view_layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{len([1 for entry in view_layers if entry[0] <= layer_index])}/0@1"
    properties.source_layer_index = layer_index
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1 if fill else 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(args.png, args.width, height)
print(f"layout_picture: {count} cells drawn to {args.png}")
