#!/usr/bin/env python3
# ------------------------------------------------------------------
#  ir_study.py   Instance powers of a sign-off run for the drop study
# ------------------------------------------------------------------

import argparse
import sys

MACRO_W = {"fakeram_256x128": 2.0e-3, "fakeram_256x64": 1.2e-3, "fakeregfile_64x64": 0.8e-3}


def powers(args):

    total = 0.0
    count = 0
    by_cell = {}
    with open(args.power) as report, open(args.out, "w") as out:
        header = report.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            print(f"FAIL ir_study: {args.power} has no instance, cell and total_w columns")
            return 1
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                print(f"FAIL ir_study: unparsed line {line.strip()!r}")
                return 1
            watts = float(fields[-1]) + MACRO_W.get(fields[1], 0.0)
            total += watts
            cell_total, cell_count = by_cell.get(fields[1], (0.0, 0))
            by_cell[fields[1]] = (cell_total + watts, cell_count + 1)
            if watts > 0.0:
                out.write(f"{{{fields[0]}}} {fields[1]} {watts:.6e}\n")
                count += 1
        for cell, (cell_total, cell_count) in sorted(by_cell.items()):
            out.write(f"* {cell} {cell_total / cell_count:.6e}\n")
    if count == 0:
        print(f"FAIL ir_study: no instance with power in {args.power}")
        return 1
    print(f"ir_study: {count} instances, {1e3 * total:.1f} mW")
    return 0


def summary(args):
    for net, supply in (("VDD", args.volts), ("VSS", 0.0)):
        worst = None
        with open(f"{args.work}/{net}.csv") as voltages:
            header = voltages.readline().strip().split(",")
            if header[0] != "Instance" or header[-1] != "Voltage":
                print(f"FAIL ir_study: {net}.csv has no Instance and Voltage columns")
                return 1
            for line in voltages:
                fields = line.strip().split(",")
                drop = abs(float(fields[-1]) - supply)
                if worst is None or drop > worst[0]:
                    worst = (drop, fields[0], fields[3], fields[4])
        if worst is None:
            print(f"FAIL ir_study: {net}.csv holds no point")
            return 1
        drop, name, x, y = worst
        print(f"ir_study: {net} worst {1e3 * drop:.2f} mV ({100 * drop / args.volts:.2f} %) "
              f"at {name} ({float(x):.1f}, {float(y):.1f})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("powers")
    listing.add_argument("--power", required=True, help="sign-off power/instances.tsv")
    listing.add_argument("--out", required=True)
    worst = commands.add_parser("summary")
    worst.add_argument("--work", required=True)
    worst.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()
    return powers(args) if args.command == "powers" else summary(args)


if __name__ == "__main__":
    sys.exit(main())
