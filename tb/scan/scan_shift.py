#!/usr/bin/env python3
# =============================================================================
# scan_shift.py  scan chain trace and shift simulation of a netlist
# =============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist as sn

ROOT      = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR   = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
KIT_SEQ   = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
TESTBENCH = os.path.join(ROOT, "tb/scan/scan_shift_tb.sv")
ICG_MODEL = os.path.join(ROOT, "tb/unit/icg_model.v")
MACROS    = sorted(glob.glob(os.path.join(ROOT, "tb/macros/*.v")))

# The longest chain is shifted through this many times over
SHIFT_FACTOR = 4


def fail(message):
    print(f"FAIL scan_shift: {message}", flush=True)
    sys.exit(1)


# Settings of a calling make would leak into the simulator's build
MAKE_SETTINGS = ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")


def run(command, log, timeout):
    started = time.time()
    environment = {key: value for key, value in os.environ.items() if key not in MAKE_SETTINGS}
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} not found")
    if result.returncode != 0:
        with open(log) as file:
            tail = file.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")
    return time.time() - started


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# LVT and SLVT cells come from the kit's Liberty files. RVT sequential cells
# come from the kit's own Verilog, which the LVT clock gate model also needs,
# so only the RVT combinational groups are read from Liberty. Yosys skips the
# clock gates because their Liberty output has no function.
def liberty_files():
    files = []
    for vt in ("LVT", "SLVT", "RVT"):
        groups = ("AO", "INVBUF", "OA", "SIMPLE") + (("SEQ",) if vt != "RVT" else ())
        for group in groups:
            found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not found:
                fail(f"no {group} {vt} TT Liberty file in {LIB_DIR}")
            files.append(found[-1])
    return files


def build_cells(build):
    script = os.path.join(build, "cells.ys")
    cells = os.path.join(build, "cells.v")
    with open(script, "w") as file:
        for path in liberty_files():
            file.write(f"read_liberty -ignore_miss_func {path}\n")
        file.write("opt_clean\n")
        file.write(f"write_verilog -noattr {cells}\n")
    run(["yosys", "-q", "-s", script], os.path.join(build, "cells.log"), 600)
    return cells


def write_physical(path, netlist_path, ports):
    """Empty modules for the physical-only cells that the netlist uses."""
    used = set()
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\)\s*;", re.M)
    with open(netlist_path) as file:
        used.update(pattern.findall(file.read()))
    physical = sorted(name for name in used if sn.PHYSICAL_RE.match(name) and name not in ports)
    with open(path, "w") as file:
        for name in physical:
            file.write(f"module {name};\nendmodule\n")
    return physical


def load_netlist(path, build):
    """Netlist with its cell models, and the model files for the simulator."""
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    os.makedirs(build, exist_ok=True)
    models = [build_cells(build), ICG_MODEL, KIT_SEQ] + MACROS
    try:
        ports = sn.read_model_ports(models)
        physical = os.path.join(build, "physical.v")
        for name in write_physical(physical, path, ports):
            ports[name] = {}
        netlist = sn.Netlist(path, ports)
    except (sn.NetlistError, OSError) as error:
        fail(f"{path}: {error}")
    return netlist, models + [physical]


# -----------------------------------------------------------------------------
# Simulators
# -----------------------------------------------------------------------------

def compile_icarus(build, sources, jobs):
    binary = os.path.join(build, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary] + sources
    seconds = run(command, os.path.join(build, "compile.log"), 1800)
    return ["vvp", "-n", binary], seconds


def compile_verilator(build, sources, jobs):
    objects = os.path.join(build, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "-O3",
               "-j", str(jobs), "--Mdir", objects, "-o", "scan_shift"] + sources
    seconds = run(command, os.path.join(build, "compile.log"), 3600)
    return [os.path.join(objects, "scan_shift")], seconds


SIMULATORS = {"icarus": compile_icarus, "verilator": compile_verilator}


# -----------------------------------------------------------------------------
# Result check
# -----------------------------------------------------------------------------

def read_log(path):
    streams = {chain: ([], []) for chain in range(8)}
    done = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if fields == ["done"]:
                done = True
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path} line {number}: unparsed '{line.strip()}'")
            chain, count = int(fields[0]), int(fields[1])
            inputs, outputs = streams[chain]
            if count != len(inputs) + 1:
                fail(f"{path} line {number}: chain {chain} cycle {count} out of order")
            inputs.append(fields[2].lower())
            outputs.append(fields[3].lower())
    if not done:
        fail(f"simulation ended early, no end mark in {path}")
    return streams


def follows(inputs, outputs, length, invert):
    """First cycle (from 1) where outputs differ from inputs delayed by length."""
    for index in range(length - 1, len(outputs)):
        expected = inputs[index - length + 1]
        if expected not in "01":
            return index + 1
        want = str(int(expected) ^ invert)
        if outputs[index] != want:
            return index + 1
    return None


def best_delay(inputs, outputs):
    for length in range(1, len(outputs) // 2):
        for invert in (0, 1):
            if follows(inputs, outputs, length, invert) is None:
                return length, invert
    return None


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", choices=sorted(SIMULATORS), default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    for path in [args.netlist, TESTBENCH, ICG_MODEL, KIT_SEQ] + MACROS:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    if not MACROS:
        fail("no macro models in tb/macros")
    for tool in ["yosys"] + (["iverilog", "vvp"] if args.simulator == "icarus" else ["verilator"]):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    started = time.time()
    failures = []

    def report(line):
        failures.append(line)
        print(line, flush=True)

    # Models and netlist
    netlist, models = load_netlist(args.netlist, args.build)
    print(f"Netlist {args.netlist}: {len(netlist.instances)} instances, "
          f"{len(netlist.masters())} cell types, read in {time.time() - started:.0f} s")

    # Chains from the netlist
    chains = {}
    cache = {}
    for chain, clock in enumerate(sn.CHAIN_CLOCKS):
        try:
            trace = sn.trace_chain(netlist, chain, cache)
        except sn.ChainError as error:
            report(f"FAIL scan chain {chain}: broken in the netlist, {error}")
            continue
        if not trace["flops"]:
            report(f"FAIL scan chain {chain}: no flops between scan_in and scan_out")
            continue
        if trace["clock"] != clock:
            report(f"FAIL scan chain {chain}: clocked by {trace['clock']}, expected {clock}")
            continue
        chains[chain] = trace
        print(f"Chain {chain}: {len(trace['flops']):5d} flops, {trace['inverters']} inverters, "
              f"{trace['buffers']:2d} buffers, {trace['clock']}")

    chained, tied = sn.scan_flops(netlist)
    seen = {}
    for chain, trace in chains.items():
        for flop in trace["flops"]:
            if flop in seen:
                report(f"FAIL scan chain {chain}: {flop} is also in chain {seen[flop]}")
            seen[flop] = chain
    if len(chains) == len(sn.CHAIN_CLOCKS):
        outside = [flop for flop in chained if flop not in seen]
        if outside:
            report(f"FAIL scan chains: {len(outside)} scan flops with SI in use are in no chain "
                   f"(first {outside[0]})")
    print(f"Scan flops: {len(seen)} in chains, {len(tied)} with SI tied low")
    if not chains:
        fail("no chain traced, nothing to simulate")

    # Simulation
    longest = max(len(trace["flops"]) for trace in chains.values())
    cycles = SHIFT_FACTOR * longest
    masks = {}
    for chain, clock in enumerate(sn.CHAIN_CLOCKS):
        masks[clock] = masks.get(clock, 0) | (1 << chain)
    sources = [TESTBENCH, args.netlist] + models
    command, compile_seconds = SIMULATORS[args.simulator](args.build, sources, args.jobs)
    print(f"Compiled with {args.simulator} in {compile_seconds:.0f} s")

    log = os.path.join(args.build, "shift.txt")
    if os.path.exists(log):
        os.remove(log)
    command += [f"+cycles={cycles}", f"+adc_chains={masks['clk_adc']:02x}",
                f"+cfg_chains={masks['clk_cfg']:02x}", f"+bt_chains={masks['clk_bt']:02x}",
                f"+log={log}"]
    sim_seconds = run(command, os.path.join(args.build, "sim.log"), 3600)
    with open(os.path.join(args.build, "sim.log")) as file:
        text = file.read()
    if re.search(r"^(FAIL|%Error|ERROR)", text, re.M):
        print(text)
        fail("simulator reported an error")
    if not os.path.isfile(log):
        fail(f"simulation wrote no {log}")
    print(f"Shifted {cycles} cycles per clock in {sim_seconds:.0f} s")

    # Compare
    streams = read_log(log)
    for chain, trace in sorted(chains.items()):
        length = len(trace["flops"])
        invert = (length + trace["inverters"]) % 2
        inputs, outputs = streams[chain]
        if len(outputs) != cycles:
            report(f"FAIL scan chain {chain}: {len(outputs)} cycles logged, expected {cycles}")
            continue
        mismatch = follows(inputs, outputs, length, invert)
        if mismatch is None:
            sense = "inverted" if invert else "true"
            print(f"PASS scan chain {chain}: {length} flops, {trace['clock']}, {sense}")
            continue
        found = best_delay(inputs, outputs)
        if found:
            seen_as = f"output is scan_in delayed by {found[0]}{' and inverted' if found[1] else ''}"
        else:
            seen_as = "output is scan_in at no delay"
        report(f"FAIL scan chain {chain}: {length} flops in the netlist, {seen_as}, "
               f"first mismatch at cycle {mismatch} (output {outputs[mismatch - 1]})")

    print(f"Run time {time.time() - started:.0f} s")
    if failures:
        print(f"FAIL scan_shift: {len(failures)} failures")
        sys.exit(1)
    print("PASS scan_shift")


if __name__ == "__main__":
    main()
