#!/usr/bin/env python3
# =============================================================================
# bad_views.py  hand-off views broken for the read-back checks
# =============================================================================

import argparse
import re
import sys

# The abstract grows by two placement sites and loses the hop strobe's pin.
GROWTH_UM = 0.108
DROPPED_PIN = "hop_strobe"

# One converter input, not the worst of its group, reads 10 ps more setup
# slack through the late model than the block has.
OPTIMISTIC_PIN = "adc_i[5]"
OPTIMISM_PS = 10.0

# The modem's valid loses its parasitics, a net from a cell to a port.
UNANNOTATED_NET = "mdm_valid"


def abstract(source, output):
    with open(source) as file:
        text = file.read()
    text, sized = re.subn(r"SIZE (\S+) BY (\S+) ;",
                          lambda match: f"SIZE {float(match.group(1)) + GROWTH_UM:.3f} BY {match.group(2)} ;", text)
    text, dropped = re.subn(rf"^  PIN {re.escape(DROPPED_PIN)}\n.*?^  END {re.escape(DROPPED_PIN)}\n", "",
                            text, flags=re.M | re.S)
    if sized != 1 or dropped != 1:
        sys.exit(f"bad_views: {source} must hold one SIZE and one pin {DROPPED_PIN}")
    with open(output, "w") as file:
        file.write(text)
    print(f"Abstract {GROWTH_UM} um wider, pin {DROPPED_PIN} removed: {output}")


def model(source, output):
    with open(source) as file:
        text = file.read()
    start = text.find(f'pin("{OPTIMISTIC_PIN}")')
    end = text.find("pin(", start + 1)
    if start < 0:
        sys.exit(f"bad_views: {source} has no pin {OPTIMISTIC_PIN}")
    end = len(text) if end < 0 else end

    def lower(match):
        return f'values("{float(match.group(1)) - OPTIMISM_PS:.5f}")'

    groups = text[start:end].split("timing() {")
    count = 0
    for index, group in enumerate(groups):
        if "timing_type : setup_rising;" in group:
            groups[index], lowered = re.subn(r'values\("([^",]*)"\)', lower, group)
            count += lowered
    if count == 0:
        sys.exit(f"bad_views: pin {OPTIMISTIC_PIN} of {source} has no setup arc")
    with open(output, "w") as file:
        file.write(text[:start] + "timing() {".join(groups) + text[end:])
    print(f"Model: {count} setup constraints of {OPTIMISTIC_PIN} {OPTIMISM_PS:g} ps smaller: {output}")


def gds(source, output):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    top = layout.cell("btrx")
    macros = [inst for inst in top.each_inst() if layout.cell(inst.cell_index).name.startswith("fakeram7_")]
    if not macros:
        sys.exit(f"bad_views: {source} holds no fakeram7 instance")
    name = layout.cell(macros[0].cell_index).name
    macros[0].delete()
    layout.write(output)
    print(f"GDS: one {name} instance removed: {output}")


def spef(source, output):
    names = {UNANNOTATED_NET}
    in_map = skipping = False
    removed = 0
    with open(source) as reader, open(output, "w") as writer:
        for line in reader:
            fields = line.split()
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith(("*PORTS", "*D_NET")):
                in_map = False
            if in_map and fields[1:] == [UNANNOTATED_NET]:
                names.add(fields[0])
            if line.startswith("*D_NET ") and fields[1] in names:
                skipping = True
                removed += 1
            if not skipping:
                writer.write(line)
            elif line.startswith("*END"):
                skipping = False
    if removed != 1:
        sys.exit(f"bad_views: {source} must hold one *D_NET of {UNANNOTATED_NET}, found {removed}")
    print(f"SPEF: *D_NET of {UNANNOTATED_NET} removed: {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("abstract", "model", "gds", "spef"))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()
    {"abstract": abstract, "model": model, "gds": gds, "spef": spef}[args.kind](args.source, args.output)


if __name__ == "__main__":
    main()
