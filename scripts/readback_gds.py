#!/usr/bin/env python3
# =============================================================================
# readback_gds.py  btrx.gds read back in KLayout
# =============================================================================

import argparse
import fnmatch
import re
import sys

import klayout.db as kdb

MACROS = ("fakeram7_*", "fakeregfile_*")
BOUNDARY = (235, 0)

failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"FAIL {message}")


def die_polygon(def_file):
    """The die's polygon in um, from the header of the signed-off DEF."""
    units = None
    with open(def_file) as file:
        for line in file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA (.*);", line)
            if match and units:
                numbers = [int(value) / units for value in re.findall(r"-?\d+", match.group(1))]
                return kdb.DPolygon([kdb.DPoint(x, y) for x, y in zip(numbers[0::2], numbers[1::2])])
    sys.exit(f"FAIL gds: no DIEAREA in {def_file}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macros", type=int, required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"FAIL gds: {args.gds} can't be read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["btrx"]:
        sys.exit(f"FAIL gds: top cells are {tops}, not btrx alone")
    top = layout.cell("btrx")
    dbu = layout.dbu
    print(f"PASS gds top cell btrx, {layout.cells()} cells, database unit {dbu * 1000:g} nm")

    # Outline
    die = die_polygon(args.def_file)
    box = die.bbox()
    notch = kdb.Region(box.to_itype(dbu)) - kdb.Region(die.to_itype(dbu))
    bounding = top.dbbox()
    if bounding == box:
        print(f"PASS gds bounding box {bounding.width():.2f} x {bounding.height():.2f} um, equal to the block's die")
    else:
        fail(f"gds bounding box {bounding}, the block's die is {box}")

    layer = layout.find_layer(*BOUNDARY)
    outlines = [shape.dpolygon for shape in top.shapes(layer).each()] if layer is not None else []
    if len(outlines) == 1 and (kdb.Region(outlines[0].to_itype(dbu)) ^ kdb.Region(die.to_itype(dbu))).is_empty():
        print(f"PASS gds outline on {BOUNDARY[0]}/{BOUNDARY[1]}: the L of {outlines[0].num_points()} corners of the DEF's die")
    else:
        fail(f"gds outline on {BOUNDARY[0]}/{BOUNDARY[1]}: {len(outlines)} shapes, not the die's L")

    if notch.is_empty():
        fail("gds: the block's die has no notch")
    else:
        notch_box = notch.bbox()
        inside = [layout.cell(inst.cell_index).name for inst in top.each_overlapping_inst(notch_box)
                  if not (kdb.Region(inst.bbox()) & notch).is_empty()]
        shapes = 0
        for index in layout.layer_indexes():
            if index == layer:
                continue
            shapes += (kdb.Region(top.begin_shapes_rec_overlapping(index, notch_box)) & notch).count()
        if inside or shapes:
            fail(f"gds notch holds {len(inside)} cell instances and {shapes} shapes (first {inside[:3]})")
        else:
            print(f"PASS gds notch {notch_box.width() * dbu:.2f} x {notch_box.height() * dbu:.2f} um holds no instance and no shape")

    # Macros
    counts = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if any(fnmatch.fnmatch(name, pattern) for pattern in MACROS):
            counts[name] = counts.get(name, 0) + inst.size()
    found = sum(counts.values())
    listed = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
    if found == args.macros:
        print(f"PASS gds macros: {found} instances ({listed})")
    else:
        fail(f"gds macros: {found} instances ({listed}), not {args.macros}")

    # References
    used = set()
    for index in top.called_cells():
        used.add(index)
    ghosts = sorted(layout.cell(index).name for index in used if layout.cell(index).is_ghost_cell())
    empty = sorted(layout.cell(index).name for index in used
                   if layout.cell(index).is_empty() and not layout.cell(index).is_ghost_cell())
    instances = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name in ghosts or name in empty:
            instances[name] = instances.get(name, 0) + inst.size()
    # The kit ships no layout for its SRAM macros, so their cells stay
    # undefined here and the integrator streams in the real ones.
    black_boxes = [name for name in ghosts if any(fnmatch.fnmatch(name, pattern) for pattern in MACROS)]
    ghosts = [name for name in ghosts if name not in black_boxes]
    if black_boxes:
        print(f"INFO gds black boxes: {len(black_boxes)} macro cells without layout in the kit, "
              f"used by {sum(instances.get(name, 0) for name in black_boxes)} instances: {' '.join(black_boxes)}")
    if ghosts:
        fail(f"gds references {len(ghosts)} cells that the file does not define, "
             f"used by {sum(instances.get(name, 0) for name in ghosts)} instances: {' '.join(ghosts)}")
    if empty:
        fail(f"gds references {len(empty)} empty cells: {' '.join(empty[:10])}")
    if not ghosts and not empty:
        print(f"PASS gds references: the other {len(used) - len(black_boxes)} cells used by btrx are defined and hold shapes")

    if failures:
        print(f"FAIL gds: {failures} checks failed")
        sys.exit(1)
    print("PASS gds: btrx.gds reads as the block")


if __name__ == "__main__":
    main()
