#!/usr/bin/env python3
# =============================================================================
# readback_compare.py  model against block slack, per port group and port
# =============================================================================

import argparse
import os
import re
import sys

# Tolerances of the timing model. Its slack may lie at most TOLERANCE_PS from
# the block's, and never more than OPTIMISM_PS above it, since a top that
# reads more slack than the block has can hide a violation at its edge.
TOLERANCE_PS = 20.0
OPTIMISM_PS = 5.0

GROUPS = {
    "func": ("adc_in", "hop_in", "mdm_out", "axi_in", "axi_out"),
    "shift": ("scan_in", "scan_out"),
}
SIDES = ("setup", "hold")

# Shift clock of each scan chain (integration notes, section 7)
CHAIN_CLOCKS = {0: "clk_adc", 1: "clk_adc", 2: "clk_adc", 3: "clk_adc", 4: "clk_adc", 5: "clk_adc",
                6: "clk_cfg", 7: "clk_bt"}


def read_slacks(path, groups):
    if not os.path.isfile(path):
        sys.exit(f"FAIL compare: {path} was not written")
    slacks, ports, references = {}, {}, []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "reference":
                references.append(words[1:])
            elif words[0] == "port" and len(words) == 5 and words[2] in SIDES:
                _, name, side, slack, clock = words
                ports[(name, side)] = (None if slack == "none" else float(slack), clock)
            elif len(words) == 5 and words[0] in groups and words[1] in SIDES:
                slacks[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
            else:
                sys.exit(f"FAIL compare: unread line in {path}: {line.strip()}")
    return slacks, ports, references


def judge(view, own):
    """Verdict on one pair of slacks, and the reason when it fails."""
    if view is None or own is None:
        return f"no constrained path ({'model' if view is None else 'block'})"
    difference = view - own
    if view < 0:
        return "negative slack through the model"
    if difference > OPTIMISM_PS:
        return f"more than {OPTIMISM_PS:g} ps above the block"
    if abs(difference) > TOLERANCE_PS:
        return f"beyond {TOLERANCE_PS:g} ps"
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--mode", choices=sorted(GROUPS), default="func")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--table", help="file for the table of all corners")
    args = parser.parse_args()

    groups = GROUPS[args.mode]
    failures = 0
    rows = []
    port_count = 0
    for corner in args.corners:
        model, model_ports, _ = read_slacks(os.path.join(args.folder, f"model_{args.mode}_{corner}.txt"), groups)
        block, block_ports, references = read_slacks(os.path.join(args.folder, f"block_{args.mode}_{corner}.txt"), groups)
        for reference in references:
            clock, source, early, late, mean, register = reference
            print(f"INFO {corner} reference {clock} ({source}): early {early}, late {late}, "
                  f"mean {mean} ps at {register}")

        for group in groups:
            for side in SIDES:
                view, own = model.get((group, side)), block.get((group, side))
                reason = judge(view, own)
                difference = None if view is None or own is None else view - own
                rows.append((corner, group, side, view, own, difference))
                if view is None or own is None:
                    failures += 1
                    print(f"FAIL {args.mode} {corner} {group} {side}: {reason}")
                    continue
                text = (f"{args.mode} {corner:<4} {group:<8} {side:<5} view {view:9.2f}  block {own:9.2f}  "
                        f"difference {difference:+8.2f} ps")
                if reason:
                    failures += 1
                    print(f"FAIL {text}, {reason}")
                else:
                    print(f"PASS {text}")

        # Every port on its own, so that a gap at one input is not hidden
        # behind the worst port of its group.
        if set(model_ports) != set(block_ports) or not model_ports:
            failures += 1
            print(f"FAIL {args.mode} {corner} ports: the sessions judged different ports")
            continue
        worst = None
        port_failures = 0
        for (name, side), (view, clock) in sorted(model_ports.items()):
            own, own_clock = block_ports[(name, side)]
            if view is None and own is None:
                continue
            port_count += 1
            reason = judge(view, own)
            chain = re.fullmatch(r"scan_(?:in|out)\[(\d)\]", name)
            if not reason and chain and clock != CHAIN_CLOCKS[int(chain.group(1))]:
                reason = f"timed to {clock}, its chain shifts on {CHAIN_CLOCKS[int(chain.group(1))]}"
            if reason:
                port_failures += 1
                values = "-" if view is None or own is None else f"view {view:.2f}, block {own:.2f} ps"
                print(f"FAIL {args.mode} {corner} port {name} {side}: {values}, {reason}")
            elif worst is None or view - own > worst[0]:
                worst = (view - own, name, side)
        failures += port_failures
        if worst:
            print(f"INFO {args.mode} {corner} ports: largest difference {worst[0]:+.2f} ps at {worst[1]} {worst[2]}")
        if not port_failures:
            print(f"PASS {args.mode} {corner} ports: every constrained port within the tolerances")

    if args.table:
        with open(args.table, "w") as file:
            file.write("mode corner group side view_ps block_ps difference_ps\n")
            for corner, group, side, view, own, difference in rows:
                values = ["-" if value is None else f"{value:.2f}" for value in (view, own, difference)]
                file.write(f"{args.mode} {corner} {group} {side} {' '.join(values)}\n")

    if failures:
        print(f"FAIL compare {args.mode}: {failures} slacks out of tolerance or missing, "
              f"of {len(rows)} port groups and {port_count} port sides")
        sys.exit(1)
    print(f"PASS compare {args.mode}: all {len(rows)} port-group slacks and {port_count} port sides of the model "
          f"within {TOLERANCE_PS:g} ps of the block and at most {OPTIMISM_PS:g} ps above it")


if __name__ == "__main__":
    main()
