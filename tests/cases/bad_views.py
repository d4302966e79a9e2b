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

# The modem's valid leaves the model 100 ps later, an arc that the model
# otherwise gives within the tolerance.
SHIFTED_PIN = "mdm_valid"
SHIFT_PS = 100.0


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
    start = text.find(f'pin("{SHIFTED_PIN}")')
    end = text.find("pin(", start + 1)
    if start < 0:
        sys.exit(f"bad_views: {source} has no pin {SHIFTED_PIN}")
    end = len(text) if end < 0 else end

    def shift(match):
        values = [f"{float(value) + SHIFT_PS:.5f}" for value in match.group(2).split(",")]
        return f'{match.group(1)}values("{",".join(values)}")'

    block, count = re.subn(r'((?:cell_rise|cell_fall)\([^)]*\)\s*\{[^}]*?)values\("([^"]*)"\)', shift, text[start:end])
    if count == 0:
        sys.exit(f"bad_views: pin {SHIFTED_PIN} of {source} has no delay arc")
    with open(output, "w") as file:
        file.write(text[:start] + block + text[end:])
    print(f"Model: {count} delay tables of {SHIFTED_PIN} shifted by {SHIFT_PS:g} ps: {output}")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("abstract", "model", "gds"))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()
    {"abstract": abstract, "model": model, "gds": gds}[args.kind](args.source, args.output)


if __name__ == "__main__":
    main()
