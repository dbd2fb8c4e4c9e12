# ------------------------------------------------------------------
#  view_timing.py   Timing views read back against the block's figures
# ------------------------------------------------------------------

import argparse
import fnmatch
import re

from check_common import CannotRun, main, need_file

GROUPS = ["streams_in", "streams_out", "requests_in", "requests_out", "bus_in", "bus_out"]
CLOCKS = ["core_clk", "fabric_clk"]
CHECKS = ["setup", "hold"]
PERIOD_TOLERANCE_PS = 0.5
MODEL_OVER_BLOCK_PS = 2.0
MODEL_UNDER_BLOCK_PS = 10.0
SDC_TOLERANCE_PS = 0.05


def read_figures(path):
    figures = {}
    for number, line in enumerate(open(need_file(path)), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            value = float(fields[-1])
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()}")
        figures[tuple(fields[:-1])] = value
    return figures


def need(figures, key, path):
    if key not in figures:
        raise CannotRun(f"{path}: no figure {' '.join(key)}")
    return figures[key]


# ------------------------------------------------------------------
#  Timing model against the block
# ------------------------------------------------------------------

# The model is held to the block's own derated timing at its corner:
# the same minimum period, and at every port group a setup and hold
# slack at most 2 ps over the block's and at most 10 ps under it. A
# model over the block would let the parent spend margin that the block
# does not have; one far under it would make the parent pad paths that
# need nothing.
def model(results, options):
    if not options.corner:
        raise CannotRun("no corner given")
    for corner, block_path, model_path in options.corner:
        block = read_figures(block_path)
        timing = read_figures(model_path)
        results.add(f"{corner}_block", block_path)
        results.add(f"{corner}_model", model_path)
        for clock in CLOCKS:
            block_period = need(block, ("min_period", clock), block_path)
            model_period = need(timing, ("min_period", clock), model_path)
            results.add(f"{corner}_{clock}_min_period_block_ps", block_period)
            results.add(f"{corner}_{clock}_min_period_model_ps", model_period)
            if abs(model_period - block_period) > PERIOD_TOLERANCE_PS:
                results.miss(f"{corner}: the model gives {clock} a minimum period of {model_period:.2f} ps, "
                             f"the block {block_period:.2f} ps")
            results.add(f"{corner}_{clock}_mean_arrival_ps", need(block, ("mean_arrival", clock), block_path))

        gaps = []
        for check in CHECKS:
            for group in GROUPS:
                key = ("derated", check, group)
                block_slack = need(block, key, block_path)
                model_slack = need(timing, key, model_path)
                gap = model_slack - block_slack
                gaps.append(gap)
                results.add(f"{corner}_{check}_{group}_block_ps", block_slack)
                results.add(f"{corner}_{check}_{group}_model_ps", model_slack)
                results.add(f"{corner}_{check}_{group}_model_over_block_ps", gap)
                where = f"{corner} {check} at the {group} ports"
                if gap > MODEL_OVER_BLOCK_PS:
                    results.miss(f"{where}: the model has {model_slack:.2f} ps, {gap:.2f} ps over the "
                                 f"block's {block_slack:.2f} ps (at most {MODEL_OVER_BLOCK_PS} over)")
                if gap < -MODEL_UNDER_BLOCK_PS:
                    results.miss(f"{where}: the model has {model_slack:.2f} ps, {-gap:.2f} ps under the "
                                 f"block's {block_slack:.2f} ps (at most {MODEL_UNDER_BLOCK_PS} under)")
                if block_slack < 0 <= model_slack:
                    results.miss(f"{where}: the model meets the check ({model_slack:.2f} ps) where the "
                                 f"block misses it ({block_slack:.2f} ps)")
        results.add(f"{corner}_model_over_block_max_ps", max(gaps))
        results.add(f"{corner}_model_over_block_min_ps", min(gaps))


# ------------------------------------------------------------------
#  Mode constraints read back with the netlist
# ------------------------------------------------------------------

def sdc(results, options):
    for mode, written_path, read_path in options.mode:
        written = {key: value for key, value in read_figures(written_path).items() if key[0] in CHECKS}
        read = read_figures(read_path)
        if not written or set(written) != set(read):
            raise CannotRun(f"{mode}: the readback {read_path} and {written_path} hold other figures")
        for key in sorted(written):
            name = f"{mode}_{'_'.join(key)}"
            results.add(f"{name}_written_ps", written[key])
            results.add(f"{name}_read_ps", read[key])
            if abs(written[key] - read[key]) > SDC_TOLERANCE_PS:
                results.miss(f"{mode}: {' '.join(key)} slack is {read[key]:.3f} ps read back, "
                             f"{written[key]:.3f} ps where the file was written")


# ------------------------------------------------------------------
#  Bad cases
# ------------------------------------------------------------------

# Setup constraints of the pins that match one of the patterns, each
# value moved by the shift
def shift_setup(text, shift, patterns):
    lines = text.splitlines(True)
    pin = None
    setup = False
    moved = 0
    for number, row in enumerate(lines):
        header = re.match(r'\s*pin\("([^"]+)"\)', row)
        if header:
            pin = header.group(1)
            setup = False
        elif re.match(r"\s*timing\(\)", row):
            setup = False
        elif re.match(r"\s*timing_type : setup_", row):
            setup = any(fnmatch.fnmatchcase(pin or "", pattern) for pattern in patterns)
        elif setup:
            values = re.match(r'(\s*(?:values\()?")([^"]*)(".*)$', row, re.S)
            if values:
                numbers = [f"{float(value) + shift:.3f}" for value in values.group(2).split(",")]
                lines[number] = values.group(1) + ",".join(numbers) + values.group(3)
                moved += 1
    if moved == 0:
        raise SystemExit(f"no setup constraint at {' '.join(patterns)}")
    print(f"view-timing: {moved} rows of setup constraints moved by {shift} ps at {' '.join(patterns)}")
    return "".join(lines)


# 'drop REGEX' leaves out matching lines; 'min_period CLOCK VALUE' sets
# that clock's minimum_period in a Liberty file; 'setup PS PATTERN...'
# moves the setup constraints of the matching pins
def spoil(options):
    text = open(need_file(options.view)).read()
    for line in open(need_file(options.fault)):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if fields[0] == "drop" and len(fields) >= 2:
            pattern = re.compile(" ".join(fields[1:]))
            kept = [row for row in text.splitlines(True) if not pattern.search(row)]
            print(f"view-timing: {text.count(chr(10)) - len(kept)} lines dropped by {pattern.pattern}")
            text = "".join(kept)
        elif fields[0] == "min_period" and len(fields) == 3:
            pin = text.find(f'pin("{fields[1]}")')
            arc = text.find("timing_type : minimum_period;", pin)
            end = text.find("}\n      }", arc)
            if pin < 0 or arc < 0 or end < 0:
                raise SystemExit(f"{options.view}: no minimum period at {fields[1]}")
            body = re.sub(r'values\("[^"]*"\)', f'values("{fields[2]}")', text[arc:end])
            text = text[:arc] + body + text[end:]
            print(f"view-timing: minimum period of {fields[1]} set to {fields[2]}")
        elif fields[0] == "setup" and len(fields) >= 3:
            text = shift_setup(text, float(fields[1]), fields[2:])
        else:
            raise SystemExit(f"{options.fault}: unparsed line: {line.strip()}")
    with open(options.faulty, "w") as out:
        out.write(text)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Timing views read back")
    parser.add_argument("step", choices=["model", "sdc", "fault"])
    parser.add_argument("--corner", nargs=3, action="append", default=[], metavar=("CORNER", "BLOCK", "MODEL"))
    parser.add_argument("--mode", nargs=3, action="append", default=[], metavar=("MODE", "WRITTEN", "READ"))
    parser.add_argument("--results")
    parser.add_argument("--fault")
    parser.add_argument("--view")
    parser.add_argument("--faulty")
    options = parser.parse_args()
    if options.step == "fault":
        spoil(options)
    elif options.step == "model":
        main("view-timing", options.results, lambda results: model(results, options))
    else:
        main("view-timing", options.results, lambda results: sdc(results, options))
