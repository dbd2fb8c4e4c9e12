# ------------------------------------------------------------------
#  sdc_plain.py   Mode constraints as plain SDC
# ------------------------------------------------------------------

import argparse
import os
import re

from check_common import CannotRun, main, need_file

# Tcl that a timing tool outside this repository may not run, as the
# first word of a command or of a bracketed command
BARRED = ["source", "proc", "foreach", "for", "while", "if", "eval", "set", "uplevel", "namespace",
          "package", "array", "dict", "lmap"]
COMMAND = re.compile(r"(?:^|[\[;])\s*(" + "|".join(BARRED) + r")(?=\s|$|\])")


def lines_of(path):
    """Commands with their continuation lines joined, comments left out."""
    command = ""
    first = 0
    for number, line in enumerate(open(need_file(path)), 1):
        if not command:
            first = number
        stripped = line.rstrip("\n")
        if not command and stripped.lstrip().startswith("#"):
            continue
        if stripped.endswith("\\"):
            command += stripped[:-1] + " "
            continue
        command += stripped
        if command.strip():
            yield first, command
        command = ""
    if command.strip():
        yield first, command


def check(results, options):
    total = 0
    for path in options.sdc:
        name = os.path.basename(path)
        if os.path.getsize(need_file(path)) == 0:
            raise CannotRun(f"{path} is empty")
        commands = 0
        clocks = 0
        barred = 0
        for number, command in lines_of(path):
            commands += 1
            if command.lstrip().startswith("create_clock"):
                clocks += 1
            for match in COMMAND.finditer(command):
                barred += 1
                print(f"sdc-plain: {path}:{number}: {match.group(1)}")
                results.miss(f"{name} line {number} runs {match.group(1)}")
            if command.count("[") != command.count("]") or command.count("{") != command.count("}"):
                results.miss(f"{name} line {number} has unbalanced brackets or braces")
        results.add(f"{name}_commands", commands)
        results.add(f"{name}_barred", barred)
        if clocks == 0:
            results.miss(f"{name} creates no clock")
        total += commands
    if total == 0:
        raise CannotRun("no constraints read")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Mode constraints hold only plain SDC")
    parser.add_argument("sdc", nargs="+")
    parser.add_argument("--results", required=True)
    options = parser.parse_args()
    main("sdc-plain", options.results, lambda results: check(results, options))
