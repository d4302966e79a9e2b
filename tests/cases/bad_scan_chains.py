#!/usr/bin/env python3
# =============================================================================
# bad_scan_chains.py  netlist copy with two broken scan chains
# =============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tb/scan"))
import scan_netlist as sn
import scan_shift

# Chain 2 loses its middle SI to a tie cell, which the trace must catch.
# Chain 5 keeps its wiring but the middle flop has SE tied low, so only the
# shift itself can show it.
SI_CHAIN = 2
SE_CHAIN = 5


def rewire(text, netlist, instance, pin, net):
    master = netlist.instances[instance][0]
    name = r"\\?" + re.escape(instance) + r"(?=[\s(])"
    match = re.search(r"^\s*" + re.escape(master) + r"\s+" + name + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        sys.exit(f"bad_scan_chains: instance {instance} not found in the text")
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", match.group())
    if count != 1:
        sys.exit(f"bad_scan_chains: pin {pin} of {instance} not found")
    return text[:match.start()] + statement + text[match.end():]


def middle_flop(netlist, chain):
    flops = sn.trace_chain(netlist, chain, {})["flops"]
    return flops[len(flops) // 2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()

    netlist, _ = scan_shift.load_netlist(args.netlist, args.build)
    si_flop = middle_flop(netlist, SI_CHAIN)
    se_flop = middle_flop(netlist, SE_CHAIN)

    with open(args.netlist) as file:
        text = file.read()
    text = rewire(text, netlist, si_flop, "SI", "scan_fault_low")
    text = rewire(text, netlist, se_flop, "SE", "scan_fault_low")
    tie = " wire scan_fault_low;\n TIELOx1_ASAP7_75t_L scan_fault_tie (.L(scan_fault_low));\nendmodule"
    text, count = re.subn(r"^endmodule\b", lambda _: tie, text, flags=re.M)
    if count != 1:
        sys.exit("bad_scan_chains: the netlist must hold exactly one module")
    with open(args.output, "w") as file:
        file.write(text)

    print(f"Chain {SI_CHAIN}: SI of {si_flop} tied low")
    print(f"Chain {SE_CHAIN}: SE of {se_flop} tied low")


if __name__ == "__main__":
    main()
