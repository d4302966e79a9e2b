#!/usr/bin/env python3
# =============================================================================
# readback_wrapper.py  top netlist holding one btrx instance
# =============================================================================

import argparse
import re
import sys


def ports(netlist):
    """Names, directions and widths from the module header of btrx."""
    with open(netlist) as file:
        text = ""
        for line in file:
            word = re.match(r"\s*(\w+)", line)
            closed = ");" in text
            if closed and word and word.group(1) not in ("input", "output", "inout"):
                break
            text += line
    header = re.search(r"module\s+btrx\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"FAIL wrapper: no module header of btrx in {netlist}")
    order = [name.strip() for name in header.group(1).split(",")]
    found = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            found[name.strip()] = (direction, msb, lsb)
    missing = [name for name in order if name not in found]
    if missing:
        sys.exit(f"FAIL wrapper: no direction for {' '.join(missing)}")
    return [(name, *found[name]) for name in order]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("wrapper")
    parser.add_argument("--ports", help="file for the port bits, one a line")
    args = parser.parse_args()

    declared = ports(args.netlist)
    lines = ["module btrx_top (" + ", ".join(name for name, *_ in declared) + ");"]
    for name, direction, msb, lsb in declared:
        width = f"[{msb}:{lsb}] " if msb else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, *_ in declared)
    lines += [f"  btrx u_btrx (\n    {connections});", "endmodule", ""]
    with open(args.wrapper, "w") as file:
        file.write("\n".join(lines))

    bits = []
    for name, direction, msb, lsb in declared:
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            bits += [f"{name}[{index}] {direction}" for index in range(low, high + 1)]
        else:
            bits.append(f"{name} {direction}")
    if args.ports:
        with open(args.ports, "w") as file:
            file.write("\n".join(bits) + "\n")
    print(f"Wrapper: {len(declared)} ports, {len(bits)} bits of btrx in {args.wrapper}")


if __name__ == "__main__":
    main()
