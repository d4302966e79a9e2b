#!/usr/bin/env python3
# =============================================================================
# eco_crossing_nets.py  routed nets whose pin-layer wires cross given boxes
# =============================================================================
"""Prints the nets of a routed DEF with M1 or M2 wires or V1/V2 vias in a box.

The boxes file holds one "x0 y0 x1 y1" line in database units for each new
cell. A wire counts when it comes within CLEARANCE of the box, so that the
new cell's pins and their access vias find their tracks free.
"""

import re
import sys

PIN_LAYERS = {"M1", "M2"}
PIN_VIAS = re.compile(r"^VIA(12|23)")
HALF_WIDTH = 9
VIA_PAD = 20
CLEARANCE = 36

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_boxes(path):
    boxes = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip():
                continue
            try:
                x0, y0, x1, y1 = (int(value) for value in line.split())
            except ValueError:
                sys.exit(f"{path}:{number}: can't read '{line.rstrip()}'")
            boxes.append((x0 - CLEARANCE, y0 - CLEARANCE, x1 + CLEARANCE, y1 + CLEARANCE))
    if not boxes:
        sys.exit(f"{path}: no box")
    return boxes


def hits(boxes, x0, y0, x1, y1):
    return any(x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1 for bx0, by0, bx1, by1 in boxes)


def statement_shapes(text):
    """Boxes on pin layers of one ROUTED or NEW statement."""
    tokens = text.split(None, 1)
    if len(tokens) < 2:
        raise ValueError(f"can't read routing statement '{text}'")
    layer, rest = tokens
    shapes = []
    rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
    points = []
    x = y = None
    for match in POINT.finditer(rest[: rect.start()] if rect else rest):
        px, py = match.group(1), match.group(2)
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        if x is None or y is None:
            raise ValueError(f"can't read point in '{text}'")
        points.append((x, y))
    if not points:
        raise ValueError(f"no point in '{text}'")
    if layer in PIN_LAYERS:
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            shapes.append((min(ax, bx) - HALF_WIDTH, min(ay, by) - HALF_WIDTH,
                           max(ax, bx) + HALF_WIDTH, max(ay, by) + HALF_WIDTH))
        if rect:
            x0, y0, x1, y1 = (int(value) for value in rect.groups())
            px, py = points[-1]
            shapes.append((px + x0, py + y0, px + x1, py + y1))
    tail = POINT.sub(" ", rest).split()
    vias = [token for token in tail if PIN_VIAS.match(token)]
    if vias:
        px, py = points[-1]
        shapes.append((px - VIA_PAD, py - VIA_PAD, px + VIA_PAD, py + VIA_PAD))
    if layer in PIN_LAYERS and len(points) == 1 and not vias and not rect:
        px, py = points[0]
        shapes.append((px - HALF_WIDTH, py - HALF_WIDTH, px + HALF_WIDTH, py + HALF_WIDTH))
    return shapes


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_crossing_nets.py ROUTED.def BOXES")
    boxes = read_boxes(sys.argv[2])
    found = set()
    in_nets = False
    net = None
    statement = None
    nets_read = 0

    def finish(current, text):
        if current is None or text is None:
            return
        try:
            shapes = statement_shapes(text)
        except ValueError as error:
            sys.exit(f"{sys.argv[1]}: net {current}: {error}")
        if any(hits(boxes, *shape) for shape in shapes):
            found.add(current)

    with open(sys.argv[1]) as def_file:
        for line in def_file:
            stripped = line.strip()
            if not in_nets:
                in_nets = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                finish(net, statement)
                break
            if stripped.startswith("- "):
                finish(net, statement)
                statement = None
                net = stripped.split()[1]
                nets_read += 1
                continue
            body = stripped.rstrip(";").strip()
            for keyword in ("+ ROUTED ", "+ FIXED ", "NEW "):
                if body.startswith(keyword):
                    finish(net, statement)
                    statement = body[len(keyword):]
                    break
            else:
                if statement is not None and body and not body.startswith("+"):
                    statement += " " + body
                elif body.startswith("+"):
                    finish(net, statement)
                    statement = None
            if stripped.endswith(";"):
                finish(net, statement)
                statement = None
    if not in_nets or nets_read == 0:
        sys.exit(f"{sys.argv[1]}: no NETS section")
    for name in sorted(found):
        print(name)


if __name__ == "__main__":
    main()
