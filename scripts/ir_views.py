# ------------------------------------------------------------------
#  ir_views.py   IR drop results and maps for the hand-off views
# ------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import os
import re
import struct
import zlib

from check_common import CannotRun, main, need_file

SUPPLY_V = 0.7
LOAD_FACTOR = 1.25
LIMIT_PCT = 3.0
NETS = ("VDD", "VSS")
BIN_UM = 2.0
PIXELS_PER_BIN = 2

# Every map shares one scale: white at no drop, red at the limit, which
# at the workload's own load is 3 % / 1.25 of the supply (16.8 mV)
SCALE_MV = 1e3 * SUPPLY_V * LIMIT_PCT / 100 / LOAD_FACTOR


def sha256(path, cache={}):
    if path not in cache:
        digest = hashlib.sha256()
        with open(need_file(path), "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        cache[path] = digest.hexdigest()
    return cache[path]


def die_size(path):
    with open(need_file(path)) as layout:
        for line in layout:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x1, y1, x2, y2 = (int(value) for value in match.groups())
            match_units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match_units:
                units = int(match_units.group(1))
            if line.startswith("COMPONENTS"):
                break
    try:
        return (x2 - x1) / units, (y2 - y1) / units
    except NameError:
        raise CannotRun(f"{path}: no die area")


# ------------------------------------------------------------------
#  Maps
# ------------------------------------------------------------------

def colour(fraction):
    """White through yellow to red, then dark red above the limit."""
    if fraction > 1.0:
        return (128, 0, 0)
    if fraction < 0.5:
        return (255, 255, int(255 * (1 - 2 * fraction)))
    return (255, int(255 * (2 - 2 * fraction)), 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def drop_map(voltages, net, size, png):
    """Worst drop in each bin of the die, drawn; the worst point and its drop."""
    columns = int(size[0] / BIN_UM) + 1
    rows = int(size[1] / BIN_UM) + 1
    worst = [[None] * columns for _ in range(rows)]
    peak = (-1.0, 0.0, 0.0)
    count = 0
    with open(need_file(voltages)) as data:
        for record in csv.DictReader(data):
            try:
                x = float(record["X location"])
                y = float(record["Y location"])
                volts = float(record["Voltage"])
            except (KeyError, ValueError):
                raise CannotRun(f"{voltages}: unparsed row {record}")
            drop = 1e3 * (SUPPLY_V - volts if net == "VDD" else volts)
            column = min(columns - 1, max(0, int(x / BIN_UM)))
            row = min(rows - 1, max(0, int(y / BIN_UM)))
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            if drop > peak[0]:
                peak = (drop, x, y)
            count += 1
    if count == 0:
        raise CannotRun(f"{voltages}: no voltages")

    width = columns * PIXELS_PER_BIN
    height = rows * PIXELS_PER_BIN
    pixels = [[(64, 64, 64)] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            if worst[row][column] is None:
                continue
            shade = colour(worst[row][column] / SCALE_MV)
            for dy in range(PIXELS_PER_BIN):
                line = pixels[height - 1 - (row * PIXELS_PER_BIN + dy)]
                for dx in range(PIXELS_PER_BIN):
                    line[column * PIXELS_PER_BIN + dx] = shade

    # A blue cross on the worst point
    centre_x = int(peak[1] / BIN_UM) * PIXELS_PER_BIN
    centre_y = height - 1 - int(peak[2] / BIN_UM) * PIXELS_PER_BIN
    for offset in range(-6, 7):
        for x, y in ((centre_x + offset, centre_y), (centre_x, centre_y + offset)):
            if 0 <= x < width and 0 <= y < height:
                pixels[y][x] = (0, 0, 255)
    write_png(png, width, height, pixels)
    return peak, count


def report_blocks(log, marker=None):
    """The solver's IR report blocks of a log, after a line matching marker."""
    lines = open(need_file(log)).read().splitlines()
    blocks = []
    armed = marker is None
    for index, line in enumerate(lines):
        if marker is not None and re.match(marker, line):
            armed = True
        if armed and line.startswith("########## IR report"):
            end = next((stop for stop in range(index + 1, len(lines)) if lines[stop].startswith("######")), None)
            if end is None:
                raise CannotRun(f"{log}: an IR report without its end")
            blocks.append(lines[index:end + 1])
            if marker is not None:
                break
    if not blocks:
        raise CannotRun(f"{log}: no IR report{' after ' + marker if marker else ''}")
    return blocks


# ------------------------------------------------------------------
#  Runs
# ------------------------------------------------------------------

def signoff_run(folder, layout, results, report):
    data = json.load(open(need_file(os.path.join(folder, "report.json"))))
    defs = {path: digest for path, digest in data.get("inputs", {}).items() if path.endswith(".def")}
    if not defs:
        raise CannotRun(f"{folder}/report.json names no layout")
    results.add("signoff_run", folder)
    results.add("signoff_layout", " ".join(defs))
    if sha256(layout) not in defs.values():
        results.miss(f"the sign-off run {folder} judged another layout than {layout}")

    ir = data.get("checks", {}).get("ir")
    power = data.get("checks", {}).get("power", {})
    if not ir or not ir.get("items"):
        raise CannotRun(f"{folder}/report.json has no ir item")
    report += [f"Sign-off run {folder}, version {data.get('version')}, verdict {data.get('verdict')}",
               f"  layout {' '.join(defs)}"]
    for note in power.get("notes", []) + ir.get("notes", []):
        report.append(f"  note: {note}")
    for item in power.get("items", []):
        if item.get("name") == "total":
            report.append(f"  power/total: {item.get('text')}")
    drops = {}
    for item in ir["items"]:
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        text = item.get("text", "")
        report.append(f"  ir/{item.get('name')}: {item.get('status')}, {text}")
        figures = re.match(r"([0-9.]+) % .*?([0-9.]+) mV at (\S+)", text)
        if match and figures:
            drops[match.group(1)] = (float(figures.group(1)), float(figures.group(2)), figures.group(3))
    for net in NETS:
        if net not in drops:
            raise CannotRun(f"{folder}/report.json: no drop of {net}")
        for line in report_blocks(os.path.join(folder, "ir", f"{net}.log"))[0]:
            report.append(f"  {net}.log: {line}")
    return drops


def check_run(folder, layout, results, report):
    figures = {}
    path = os.path.join(folder, "ir.txt")
    for line in open(need_file(path)):
        fields = line.split()
        if len(fields) == 2:
            figures[fields[0]] = fields[1]
    if "layout" not in figures or "verdict" not in figures:
        raise CannotRun(f"{path}: no layout or verdict line")
    results.add("check_run", folder)
    results.add("check_layout", figures["layout"])
    if not os.path.isfile(figures["layout"]):
        raise CannotRun(f"the layout {figures['layout']} of {path} is gone, so its run cannot be named")
    if sha256(figures["layout"]) != sha256(layout):
        results.miss(f"the IR check in {folder} judged {figures['layout']}, another layout than {layout}")

    report += ["", f"Own IR check {folder}, verdict {figures['verdict']}", f"  layout {figures['layout']}"]
    for key in sorted(figures):
        if key.startswith(("power_", "ir_")):
            report.append(f"  ir.txt: {key} {figures[key]}")
    for net in NETS:
        for line in report_blocks(os.path.join(folder, "ir", "shift.log"), rf"IR case shift net {net}$")[0]:
            report.append(f"  shift.log {net}: {line}")
    drops = {}
    for net in NETS:
        key = f"ir_shift_{net.lower()}_mv"
        if key not in figures:
            raise CannotRun(f"{path}: no {key}")
        drops[net] = float(figures[key])
    return drops


def views(results, options):
    os.makedirs(options.output, exist_ok=True)
    size = die_size(options.layout)
    report = []
    heavy = signoff_run(options.signoff, options.layout, results, report)
    shift = check_run(options.check, options.layout, results, report)

    table = ["", f"{'Case':<32}{'Net':<6}{'Drop (mV)':>10}{'At load (%)':>13}{'At 1.25x (%)':>14}  Map"]
    cases = [("heavy", "workload heavy window", {net: heavy[net][0] / 100 * SUPPLY_V * 1e3 for net in NETS},
              options.signoff, "ir/{net}.voltage.csv"),
             ("shift", "full scan shift", shift, options.check, "ir/shift.{net}.voltage.csv")]
    for case, title, drops, folder, pattern in cases:
        for net in NETS:
            png = os.path.join(options.output, f"ir_{case}_{net.lower()}.png")
            peak, points = drop_map(os.path.join(folder, pattern.format(net=net)), net, size, png)
            share = 100 * drops[net] / 1e3 / SUPPLY_V
            results.add(f"{case}_{net.lower()}_mv", drops[net])
            results.add(f"{case}_{net.lower()}_pct_at_125", LOAD_FACTOR * share)
            results.add(f"{case}_{net.lower()}_map_peak_mv", peak[0])
            if abs(peak[0] - drops[net]) > 0.05 + 0.01 * drops[net]:
                results.miss(f"{case} {net}: the map's worst {peak[0]:.2f} mV differs from the run's {drops[net]:.2f} mV")
            if LOAD_FACTOR * share > LIMIT_PCT:
                results.miss(f"{case} {net}: {LOAD_FACTOR * share:.2f} % at 1.25 times the load, over {LIMIT_PCT} %")
            table.append(f"{title:<32}{net:<6}{drops[net]:>10.2f}{share:>13.2f}{LOAD_FACTOR * share:>14.2f}  "
                         f"{os.path.basename(png)}, worst at ({peak[1]:.1f}, {peak[2]:.1f}) um of {points} pins")

    header = ["IR drop of the routed block, static, per rail, at 0.7 V (TT)",
              f"layout {options.layout}",
              f"Maps: worst drop in each {BIN_UM:g} um square, white at 0, yellow at "
              f"{SCALE_MV / 2:.1f} mV, red at {SCALE_MV:.1f} mV (the limit at the load), "
              "grey where no cell pin is; the blue cross marks the worst point."]
    with open(os.path.join(options.output, "ir.txt"), "w") as out:
        out.write("\n".join(header + table + [""] + report) + "\n")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="IR results for the hand-off views")
    parser.add_argument("--layout", required=True, help="routed DEF of the views")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--check", required=True, help="folder of the own checks")
    parser.add_argument("--output", required=True)
    parser.add_argument("--results", required=True)
    options = parser.parse_args()
    main("ir-views", options.results, lambda results: views(results, options))
