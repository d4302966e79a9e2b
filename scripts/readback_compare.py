#!/usr/bin/env python3
# =============================================================================
# readback_compare.py  model against block slack, per port group
# =============================================================================

import argparse
import os
import sys

GROUPS = ("adc_in", "hop_in", "mdm_out", "axi_in", "axi_out")
SIDES = ("setup", "hold")

# The model's arcs are scalar and were written with ideal edges at the ports,
# while both sessions drive the ports through BUFx2. That slew moves the first
# stages of the clock tree and of the data path by up to about 15 ps at SS,
# and the model's midpoint of the clock tree stands for the block's reference
# register within a few ps. A larger difference is a gap in the views.
TOLERANCE_PS = 20.0


def read_slacks(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL compare: {path} was not written")
    slacks = {}
    references = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "reference":
                references.append(words[1:])
                continue
            if len(words) != 5 or words[0] not in GROUPS or words[1] not in SIDES:
                sys.exit(f"FAIL compare: unread line in {path}: {line.strip()}")
            slacks[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
    return slacks, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--table", help="file for the table of all corners")
    args = parser.parse_args()

    failures = 0
    rows = []
    for corner in args.corners:
        model, _ = read_slacks(os.path.join(args.folder, f"model_{corner}.txt"))
        block, references = read_slacks(os.path.join(args.folder, f"block_{corner}.txt"))
        for reference in references:
            clock, source, early, late, mean, register = reference
            print(f"INFO {corner} reference {clock} ({source}): early {early}, late {late}, "
                  f"mean {mean} ps at {register}")
        for group in GROUPS:
            for side in SIDES:
                view = model.get((group, side))
                own = block.get((group, side))
                if view is None or own is None:
                    failures += 1
                    print(f"FAIL {corner} {group} {side}: no constrained path "
                          f"({'model' if view is None else 'block'})")
                    rows.append((corner, group, side, view, own, None))
                    continue
                difference = view - own
                rows.append((corner, group, side, view, own, difference))
                text = (f"{corner:<4} {group:<7} {side:<5} view {view:9.2f}  block {own:9.2f}  "
                        f"difference {difference:+8.2f} ps")
                if view < 0:
                    failures += 1
                    print(f"FAIL {text}, negative slack through the model")
                elif abs(difference) > TOLERANCE_PS:
                    failures += 1
                    print(f"FAIL {text}, beyond {TOLERANCE_PS:g} ps")
                else:
                    print(f"PASS {text}")

    if args.table:
        with open(args.table, "w") as file:
            file.write("corner group side view_ps block_ps difference_ps\n")
            for corner, group, side, view, own, difference in rows:
                values = ["-" if value is None else f"{value:.2f}" for value in (view, own, difference)]
                file.write(f"{corner} {group} {side} {' '.join(values)}\n")

    if failures:
        print(f"FAIL compare: {failures} of {len(rows)} port-group slacks out of tolerance or missing")
        sys.exit(1)
    print(f"PASS compare: all {len(rows)} port-group slacks of the model within {TOLERANCE_PS:g} ps of the block")


if __name__ == "__main__":
    main()
