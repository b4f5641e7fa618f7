#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = "build/coniston/results/asap7/coniston/base"
STAGES = ["6_final", "5_route", "4_cts", "3_place", "3_5_place_dp", "3_4_place_resized", "3_3_place_gp"]
CHAINS = 16


def fail(text):
    print(f"SCAN SHIFT FAIL: {text}")
    sys.exit(1)


def run(command, log, seconds):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {seconds} s (see {log})")


# CHAIN FILE
# One line a stage in shift order: chain, position, instance, clock, cell. Positions run from 0 without
# a gap, and only scan flops invert.
def read_chains(path):
    if not os.path.isfile(path):
        fail(f"chain file {path} missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance", "clock", "cell"]:
        fail(f"{path}: header is not chain, position, instance, clock, cell")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: unparsed line '{line}'")
        chain, position, instance, clock, cell = int(fields[0]), int(fields[1]), fields[2], fields[3], fields[4]
        if clock not in ("clk", "reg_clk") or cell not in ("scan_flop", "lockup"):
            fail(f"{path}:{number}: unknown clock or cell in '{line}'")
        stages = chains.setdefault(chain, [])
        if position != len(stages):
            fail(f"{path}:{number}: chain {chain} position {position} out of order")
        # The database escapes brackets in names, and the netlist does not.
        stages.append((instance.replace("\\", ""), cell))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, stages in chains.items():
        if not stages or stages[0][1] != "scan_flop" or stages[-1][1] != "scan_flop":
            fail(f"{path}: chain {chain} must start and end on a scan flop")
    return chains


def escaped(name):
    return "\\" + name + " "


def write_include(chains, netlist, path):
    with open(netlist) as handle:
        text = handle.read()
    declared = set(re.findall(r"^\s*\w+_ASAP7_75t_\w+\s+\\?(\S+)\s*\(", text, re.M))
    lengths = [sum(1 for _, cell in chains[k] if cell == "scan_flop") for k in range(CHAINS)]
    lines = [
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int SHORTEST = {min(lengths)};",
        f"localparam int LONGEST = {max(lengths)};",
        "int LENGTH [CHAINS];",
        "",
        "initial begin",
    ] + [f"  LENGTH[{k}] = {n};" for k, n in enumerate(lengths)] + [
        "end",
        "",
        "task automatic check_stages();",
    ]
    missing = []
    for chain in range(CHAINS):
        index = -1
        for position, (instance, cell) in enumerate(chains[chain]):
            if instance not in declared:
                missing.append(instance)
                continue
            if cell == "scan_flop":
                index += 1
                pin = "QN"
            else:
                pin = "Q"
            lines.append(f'  stage({chain}, {position}, {index}, dut.{escaped(instance)}.{pin}, "{instance}");')
    lines.append("endtask")
    if missing:
        fail(f"{len(missing)} stages of the chain file are not in the netlist, first {missing[0]}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of the stitched netlist.")
    parser.add_argument("design", nargs="?", help="placed database (.odb) or netlist written from one (.v)")
    parser.add_argument("chains", nargs="?", help="chain file (default: scan_chains.tsv beside the design)")
    parser.add_argument("--self-test", action="store_true", help="swap two flops of the chain file, which must fail")
    parser.add_argument("--work", default="build/scan_shift", help="folder for the netlist, bench and logs")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    # TOOLS
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    # Icarus 12 leaves the delayed nets of the kit's timing checks undriven, so its flops never load.
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"Icarus Verilog version (\d+)\.", version)
    if not match or int(match.group(1)) < 13:
        fail(f"Icarus 13 or later needed, found '{version.splitlines()[0] if version else 'nothing'}'")
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    cells = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v"))) + [os.path.join(kit, "empty.v")]
    if len(cells) < 6 or not all(os.path.isfile(cell) for cell in cells):
        fail(f"kit cell models missing in {kit}")
    # UNIT DELAY ON THE REGISTERS
    # The kit's models have no delay, so a clock edge reaches each register in delta steps only, one a
    # buffer or gate of its clock path. A register whose clock passes more cells than the one ahead of
    # it in its chain then loads that register's new value in the same edge: run f4's final netlist
    # lost one stage of chain 9 so at its last register, whose clock came through an extra port-balance
    # buffer. That is the simulation's race, not the layout's timing, which the sign-off's hold check
    # in shift mode judges. The bench therefore reads a copy of the kit's sequential models, made here
    # in the work folder, whose flop and latch outputs change 10 ps after their clock: every clock edge
    # has then reached every register (in zero time) before any register's output moves. The clock
    # gates keep their zero delay, since theirs is a clock, not data.
    sequential = [cell for cell in cells if "_SEQ_" in os.path.basename(cell)]
    if len(sequential) != 1:
        fail(f"expected one sequential model file in {kit}, found {len(sequential)}")
    with open(sequential[0]) as handle:
        source = handle.read()
    delayed, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.01 (\2, \3);", source, flags=re.M)
    if count < 20:
        fail(f"{sequential[0]}: {count} register outputs found to delay, expected every flop and latch")
    unit_delay = os.path.join(arguments.work, "seq_unit_delay.v")
    os.makedirs(arguments.work, exist_ok=True)
    with open(unit_delay, "w") as handle:
        handle.write("// Written by scripts/scan_shift.py from the kit's sequential models: register outputs delayed 10 ps.\n")
        handle.write(delayed)
    cells = [unit_delay if cell == sequential[0] else cell for cell in cells]
    print(f"{count} register outputs of the kit's sequential models delayed by 10 ps for the bench")
    models = sorted(glob.glob("models/*.sv"))
    if not models:
        fail("no macro models in models/")
    if not os.path.isfile("tests/scan_shift_tb.sv"):
        fail("tests/scan_shift_tb.sv missing")

    # DESIGN AND CHAIN FILE
    design = arguments.design
    if design is None:
        found = [f"{RESULTS}/{stage}.odb" for stage in STAGES if os.path.isfile(f"{RESULTS}/{stage}.odb")]
        if not found:
            fail(f"no placed database in {RESULTS}")
        design = found[0]
    if not os.path.isfile(design):
        fail(f"design {design} missing")
    chain_file = arguments.chains or os.path.join(os.path.dirname(design), "scan_chains.tsv")
    name = os.path.splitext(os.path.basename(design))[0]
    work = os.path.join(arguments.work, name + ("_swapped" if arguments.self_test else ""))
    os.makedirs(work, exist_ok=True)

    chains = read_chains(chain_file)
    if arguments.self_test:
        # Two scan flops of one chain, far apart, trade places.
        stages = chains[5]
        first, second = len(stages) // 3, 2 * len(stages) // 3
        stages[first], stages[second] = stages[second], stages[first]
        print(f"self-test: chain 5 positions {first} and {second} swapped ({stages[second][0]}, {stages[first][0]})")

    # NETLIST
    if design.endswith(".odb"):
        netlist = os.path.join(work, name + ".v")
        script = os.path.join(work, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {os.path.abspath(design)}\nwrite_verilog {os.path.abspath(netlist)}\n")
        status = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                     os.path.join(work, "write_netlist.log"), 600)
        if status != 0 or not os.path.isfile(netlist):
            fail(f"openroad could not write the netlist of {design} (see {work}/write_netlist.log)")
    else:
        netlist = design

    vt_log = os.path.join(work, "vt_models.log")
    vt_models = os.path.join(work, "vt_models.v")
    if run([sys.executable, "scripts/vt_models.py", netlist, kit, vt_models], vt_log, 120) != 0:
        fail(open(vt_log).read().strip().splitlines()[-1])

    lengths = write_include(chains, netlist, os.path.join(work, "scan_chains.svh"))
    print(f"{CHAINS} chains of {min(lengths)} to {max(lengths)} scan flops from {chain_file}")

    # BUILD AND RUN
    binary = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", work, "-o", binary, "tests/scan_shift_tb.sv",
               netlist] + models + cells + [vt_models]
    build_log = os.path.join(work, "build.log")
    if run(command, build_log, 1800) != 0:
        errors = [line for line in open(build_log) if "error" in line.lower()]
        print("".join(errors[:10]), end="")
        fail(f"Icarus could not build the bench (see {build_log})")
    run_log = os.path.join(work, "run.log")
    status = run(["vvp", "-n", binary], run_log, 3600)
    output = open(run_log).read().splitlines()
    for line in output:
        if not line.startswith("SCAN SHIFT") and "$finish" not in line:
            print(line)
    results = [line for line in output if line.startswith("SCAN SHIFT ")]
    if status != 0:
        fail(f"simulation ended with status {status} (see {run_log})")
    if not results:
        fail(f"simulation printed no result (see {run_log})")
    print(f"{results[-1]} ({name})")
    passed = results[-1].startswith("SCAN SHIFT PASS")
    if arguments.self_test:
        named = [line for line in output if line.startswith("chain 5 position ")]
        if not passed and named:
            print("SCAN SHIFT SELF-TEST PASS: the swapped chain file fails")
            sys.exit(0)
        print("SCAN SHIFT SELF-TEST FAIL: the swapped chain file was not failed")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
