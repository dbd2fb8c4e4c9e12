# ------------------------------------------------------------------
#  scan_sim.py   Scan shift and reload simulation of the layout netlist
# ------------------------------------------------------------------

import argparse
import os
import re

from cell_models import MODELS, write_models
from check_common import CannotRun, main, need_file, openroad, step

CHAINS = 16
GROUPS = 4
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
TESTBENCH = os.path.join(ROOT, "tests/scan/txe_scan_tb.sv")


# ------------------------------------------------------------------
#  Chain definition
# ------------------------------------------------------------------

def read_chains(path, results):
    chains = {}
    for number, line in enumerate(open(need_file(path)), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not all(field.isdigit() for field in fields[:3]):
            raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()}")
        chain, group, position = (int(field) for field in fields[:3])
        instance, master = fields[3], fields[4]
        if chain >= CHAINS:
            raise CannotRun(f"{path}:{number}: chain {chain} out of range")
        links = chains.setdefault(chain, [])
        if position != len(links):
            raise CannotRun(f"{path}:{number}: chain {chain} position {position} out of order")
        if group != chain * GROUPS // CHAINS and results:
            results.miss(f"chain {chain} is listed in group {group}")
        links.append((instance, master))

    definition = {}
    for chain in range(CHAINS):
        if chain not in chains:
            raise CannotRun(f"{path}: chain {chain} missing")
        stages = 0
        for position, (instance, master) in enumerate(chains[chain]):
            last = position == len(chains[chain]) - 1
            if master.startswith("SDFH"):
                stages += 1
            elif master.startswith(("DLL", "DHL")):
                pass
            elif master.startswith("AND2") and last:
                pass
            else:
                raise CannotRun(f"{path}: chain {chain} position {position}: no rule for {master}")
        # Each SDFH inverts
        definition[chain] = (stages, stages % 2)
    return chains, definition


# ------------------------------------------------------------------
#  Netlist and models
# ------------------------------------------------------------------

def verilog_name(def_name):
    name = def_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Phase counter bits set, not cleared, with scan_en low
def clear_to(text, phase):
    wires = []
    cells = []
    for bit in range(2):
        if not phase >> bit & 1:
            continue
        pattern = re.compile(r"\\u_test\.phase_count\[" + str(bit) + r"\]\S*\s*\((.*?)\);", re.S)
        match = pattern.search(text)
        if not match:
            raise CannotRun(f"no register of shift-phase counter bit {bit} in the netlist")
        data = re.search(r"\.D\(([^)]*)\)", match.group(1))
        if not data:
            raise CannotRun(f"shift-phase counter bit {bit} has no data input")
        pins = match.group(1)[:data.start()] + f".D(phase_fault_d{bit})" + match.group(1)[data.end():]
        text = text[:match.start(1)] + pins + text[match.end(1):]
        wires.append(f"phase_fault_d{bit}")
        cells.append(f" OR2x2_ASAP7_75t_R phase_fault_or{bit} (.A({data.group(1)}), .B(phase_fault_clear),\n"
                     f"    .Y(phase_fault_d{bit}));\n")
    header = re.search(r"^\s*input scan_en;\n", text, re.M)
    if not header or text.count("endmodule") != 1:
        raise CannotRun("no scan_en input or more than one module in the netlist")
    declarations = "".join(f" wire {wire};\n" for wire in ["phase_fault_clear"] + wires)
    cells.insert(0, " INVx1_ASAP7_75t_R phase_fault_inv (.A(scan_en), .Y(phase_fault_clear));\n")
    text = text[:header.end()] + declarations + text[header.end():]
    return text.replace("endmodule", "".join(cells) + "endmodule")


def apply_faults(netlist, chains, fault_path):
    text = open(netlist).read()
    for line in open(need_file(fault_path)):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) == 2 and fields[0] == "clear" and fields[1] in ("1", "2", "3"):
            text = clear_to(text, int(fields[1]))
            print(f"scan-sim: shift-phase counter clears to phase {fields[1]}")
            continue
        if len(fields) != 4 or fields[0] != "stuck":
            raise CannotRun(f"{fault_path}: unparsed line: {line.strip()}")
        chain, position, value = int(fields[1]), int(fields[2]), int(fields[3])
        instance = verilog_name(chains[chain][position][0])
        pattern = re.compile(r"(?<![\w\\$])" + re.escape(instance) + r"\s*\((.*?)\);", re.S)
        match = pattern.search(text)
        if not match:
            raise CannotRun(f"{instance} of chain {chain} not in {netlist}")
        pins, count = re.subn(r"\.SI\([^)]*\)", f".SI(1'b{value})", match.group(1))
        if count != 1:
            raise CannotRun(f"{instance} of chain {chain} has no scan input")
        text = text[:match.start(1)] + pins + text[match.end(1):]
        print(f"scan-sim: chain {chain} position {position} scan input tied to {value}")
    with open(netlist, "w") as out:
        out.write(text)


# ------------------------------------------------------------------
#  Steps
# ------------------------------------------------------------------

def prepare(options):
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    layout = os.path.abspath(need_file(options.layout))
    chains, definition = read_chains(options.chains, None)

    netlist = os.path.join(work, "netlist.v")
    openroad(os.path.join(SCRIPTS, "write_netlist.tcl"), os.path.join(work, "netlist.log"),
             600, 1, {"CHECK_DEF": layout, "CHECK_NETLIST": netlist})
    instances = set(re.findall(r"^\s*\w+\s+(\\\S+ |\w+)\s*\(", open(netlist).read(), re.M))
    strays = [instance for links in chains.values() for instance, _ in links
              if verilog_name(instance) not in instances]
    if strays:
        raise CannotRun(f"{len(strays)} chain cells are not in the layout, such as {strays[0]}: "
                        f"the chain file belongs to another run")
    if options.fault:
        apply_faults(netlist, chains, options.fault)
    models = write_models(netlist, work)

    definition_file = os.path.join(work, "chains.hex")
    with open(definition_file, "w") as out:
        for chain in range(CHAINS):
            stages, invert = definition[chain]
            out.write(f"{stages * 2 + invert:08x}\n")
    with open(os.path.join(work, "scan.f"), "w") as out:
        for source in [TESTBENCH, netlist, models] + MODELS:
            out.write(source + "\n")
        out.write(f"+chains={definition_file}\n")


def judge(results, options):
    results.add("layout", options.layout)
    results.add("chain_file", options.chains)
    _, definition = read_chains(options.chains, results)
    log = need_file(os.path.join(options.work, "run.log"))
    status = open(need_file(os.path.join(options.work, "run.status"))).read().strip()
    if status != "0":
        raise CannotRun(f"the simulation exited {status}, see {log}")

    seen = {"": {}, "after_capture_": {}}
    captured = {}
    done = set()
    for line in open(log):
        match = re.match(r"SCAN (CAPTURE )?CHAIN (\d+) stages (\d+) compared (\d+) mismatches (\d+) "
                         r"first (-?\d+)( changed (\d+) unknown (\d+))?$", line)
        if match:
            step = "after_capture_" if match.group(1) else ""
            seen[step][int(match.group(2))] = [int(value) for value in match.groups()[2:6]]
            if step and match.group(7):
                captured[int(match.group(2))] = (int(match.group(8)), int(match.group(9)))
        elif line.startswith("SCAN DONE"):
            done.add("")
        elif line.startswith("SCAN CAPTURE DONE"):
            done.add("after_capture_")
        elif line.startswith("SCAN ERROR"):
            raise CannotRun(line.strip())

    # Shift, then reload after one capture pulse
    for step, name in (("", "shift"), ("after_capture_", "reload after capture")):
        if step not in done or len(seen[step]) != CHAINS:
            raise CannotRun(f"the simulation ended before the {name} was judged, see {log}")
        mismatches = 0
        for chain in range(CHAINS):
            stages, compared, missed, first = seen[step][chain]
            if stages != definition[chain][0] or compared != 2 * stages:
                raise CannotRun(f"{name}, chain {chain}: {compared} bits compared for {stages} stages")
            if not step:
                results.add(f"chain{chain}_stages", stages)
            results.add(f"{step}chain{chain}_mismatches", missed)
            if missed:
                results.miss(f"{name}, chain {chain}: {missed} of {compared} bits wrong, "
                             f"first at pattern bit {first}")
            mismatches += missed
        if not step:
            results.add("chains", len(seen[step]))
            results.add("stages", sum(stages for stages, _ in definition.values()))
        results.add(f"{step}bits_compared", sum(values[1] for values in seen[step].values()))
        results.limit(f"{step}mismatches", mismatches, most=0)

    # Captured bits, reported only
    if len(captured) != CHAINS:
        raise CannotRun(f"captured bits not counted on every chain, see {log}")
    results.add("captured_bits_changed", sum(changed for changed, _ in captured.values()))
    results.add("captured_bits_unknown", sum(unknown for _, unknown in captured.values()))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Scan shift and reload simulation of a layout: "
                                                 "preparation and verdict")
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--layout", required=True, help="DEF of the layout")
    parser.add_argument("--chains", required=True, help="chain definition file")
    parser.add_argument("--work", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--fault", help="scan inputs to tie or a counter clear to break, "
                                        "for the check's own test")
    options = parser.parse_args()
    if options.step == "prepare":
        step("scan-sim", options.results, lambda: prepare(options))
    else:
        main("scan-sim", options.results, lambda results: judge(results, options))
