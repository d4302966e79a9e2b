#!/usr/bin/env python3
# ==============================================================================
# icg_views.py : clock-gate views that pass edges under case analysis
# ==============================================================================
"""Copy a sequential Liberty file with each ICG's conditional GCLK fall arc made
unconditional.

With ENA or SE held at 1, OpenSTA enables that arc by its condition and then
drops the unconditional CLK to GCLK arc that carries the rising edge, so the
gated registers lose their clock. Without the condition both arcs stay.
"""

import gzip
import re
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main(source, target):
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as file:
        lines = file.read().split("\n")

    cell = None
    timing_type = None
    edited = {}
    for number, line in enumerate(lines):
        text = line.strip()
        match = re.match(r"cell\s*\(\s*(\S+?)\s*\)", text)
        if match:
            cell = match.group(1)
            if cell.startswith("ICG"):
                edited[cell] = 0
            continue
        if text.startswith("timing ()"):
            timing_type = None
        elif text.startswith("timing_type"):
            timing_type = text
        elif cell in edited and text == CONDITION and timing_type == "timing_type : combinational_fall;":
            lines[number] = line[: len(line) - len(line.lstrip())]
            edited[cell] += 1

    wrong = {name: count for name, count in edited.items() if count != 1}
    if not edited or wrong:
        sys.exit(f"icg_views: {source}: expected one conditional GCLK fall arc in each ICG cell, "
                 f"found {wrong if edited else 'no ICG cell'}")

    with open(target, "w") as file:
        file.write("\n".join(lines))
    print(f"icg_views: {target}: {len(edited)} ICG cells edited")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: icg_views.py SOURCE.lib[.gz] TARGET.lib")
    main(sys.argv[1], sys.argv[2])
