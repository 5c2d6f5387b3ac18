#!/usr/bin/env python3
# Top LEF abstract

import argparse
import re
import sys
from pathlib import Path

# DEF orientations as (x, y) -> (x', y') about the pin's own origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class LefError(Exception):
    pass


def log(text):
    print(f"write_top_lef: {text}", flush=True)


def clean(name):
    return name.replace("\\", "")


# Split the outline into rectangles, one per band between its corner heights
# Bands of equal span are joined, so an L gives two rectangles.
def outline_rectangles(polygon):
    edges = []
    for index, (x0, y0) in enumerate(polygon):
        x1, y1 = polygon[(index + 1) % len(polygon)]
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
        elif x0 != x1 and y0 != y1:
            raise LefError("the outline is not rectilinear")
    heights = sorted({y for _, y in polygon})
    rectangles = []
    for bottom, top in zip(heights, heights[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        spans = list(zip(crossings[0::2], crossings[1::2]))
        for left, right in spans:
            joined = False
            for rectangle in rectangles:
                if rectangle[0] == left and rectangle[2] == right and rectangle[3] == bottom:
                    rectangle[3] = top
                    joined = True
            if not joined:
                rectangles.append([left, bottom, right, top])
    return [tuple(rectangle) for rectangle in rectangles]


def inside(rectangle, rectangles):
    x0, y0, x1, y1 = rectangle
    corners = [(x0, y0), (x1, y0), (x0, y1), (x1, y1)]
    return all(any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rectangles) for x, y in corners)


# Read the header and the PINS section of a DEF
def read_def(path):
    text = Path(path).read_text(errors="replace")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and pins):
        raise LefError(f"{path} lacks its DESIGN, UNITS, DIEAREA or PINS section")
    polygon = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    if len(polygon) == 2:
        (x0, y0), (x1, y1) = polygon
        polygon = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    records = [part.strip() for part in pins[2].split(";") if part.strip().startswith("-")]
    if len(records) != int(pins[1]):
        raise LefError(f"{path} declares {pins[1]} pins and holds {len(records)}")
    found = {}
    for record in records:
        name = clean(record.split()[1])
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", record)
        use = re.search(r"\+\s*USE\s+(\w+)", record)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", record)[1:] or [record]:
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                raise LefError(f"pin {name} is not placed")
            origin_x, origin_y, orient = int(place[1]), int(place[2]), place[3]
            turn = ORIENTATIONS[orient]
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s*LAYER\s+(\w+)(?:\s+\+\s*\w+\s+\d+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    port):
                ax, ay = turn(int(x0), int(y0))
                bx, by = turn(int(x1), int(y1))
                shapes.append((layer, origin_x + min(ax, bx), origin_y + min(ay, by),
                               origin_x + max(ax, bx), origin_y + max(ay, by)))
        if not shapes:
            raise LefError(f"pin {name} has no shape")
        found[name] = (direction[1] if direction else "INOUT", use[1] if use else "SIGNAL", shapes)
    return design[1], int(units[1]), polygon, found


# Take one rectangle out of another, leaving up to four pieces
def subtract(box, cut):
    x0, y0, x1, y1 = box
    c0, d0, c1, d1 = cut
    if c0 >= x1 or c1 <= x0 or d0 >= y1 or d1 <= y0:
        return [box]
    pieces = []
    if d0 > y0:
        pieces.append((x0, y0, x1, d0))
    if d1 < y1:
        pieces.append((x0, d1, x1, y1))
    low, high = max(y0, d0), min(y1, d1)
    if c0 > x0:
        pieces.append((x0, low, c0, high))
    if c1 < x1:
        pieces.append((c1, low, x1, high))
    return pieces


# Open an access channel from a pin to the outline edge that it faces
# The channel is the pin shape, widened by its own width on either side and
# run out to the edge, so that a router outside reaches the pin through the
# obstruction.
def access_cut(shape, polygon):
    _, x0, y0, x1, y1 = shape
    best = None
    for index, (ax, ay) in enumerate(polygon):
        bx, by = polygon[(index + 1) % len(polygon)]
        if ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by):
            distance = min(abs(ax - x0), abs(ax - x1))
            cut = (min(ax, x0), y0, max(ax, x1), y1)
            grow = (0, y1 - y0)
        elif ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            distance = min(abs(ay - y0), abs(ay - y1))
            cut = (x0, min(ay, y0), x1, max(ay, y1))
            grow = (x1 - x0, 0)
        else:
            continue
        if best is None or distance < best[0]:
            best = (distance, cut, grow)
    if best is None:
        raise LefError(f"a pin shape at ({x0}, {y0}) faces no outline edge")
    _, (c0, d0, c1, d1), (grow_x, grow_y) = best
    return (c0 - grow_x, d0 - grow_y, c1 + grow_x, d1 + grow_y)


def write_lef(path, name, units, polygon, pins, layers):
    rectangles = outline_rectangles(polygon)
    width = max(x for x, _ in polygon) - min(x for x, _ in polygon)
    height = max(y for _, y in polygon) - min(y for _, y in polygon)

    def microns(value):
        return f"{value / units:.4f}".rstrip("0").rstrip(".")

    def rect(box):
        return "RECT " + " ".join(microns(value) for value in box) + " ;"

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
             f"  DATABASE MICRONS {units} ;", "END UNITS", "",
             f"MACRO {name}", "  CLASS BLOCK ;", f"  FOREIGN {name} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {microns(width)} BY {microns(height)} ;"]

    # Signal pins first, then the supplies
    order = sorted(pins, key=lambda pin: (pins[pin][1] in ("POWER", "GROUND"), pin))
    for pin in order:
        direction, use, shapes = pins[pin]
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
        for layer in sorted({shape[0] for shape in shapes}):
            lines.append(f"      LAYER {layer} ;")
            for shape in shapes:
                if shape[0] == layer:
                    lines.append("        " + rect(shape[1:]))
        lines += ["    END", f"  END {pin}"]

    # Block each routing layer of the L, and leave the notch and the pins' access free
    cuts = {}
    for pin, (_, use, shapes) in pins.items():
        if use not in ("POWER", "GROUND"):
            for shape in shapes:
                cuts.setdefault(shape[0], []).append(access_cut(shape, polygon))
    lines.append("  OBS")
    for layer in layers:
        boxes = list(rectangles)
        for cut in cuts.get(layer, []):
            boxes = [piece for box in boxes for piece in subtract(box, cut)]
        lines.append(f"    LAYER {layer} ;")
        for box in boxes:
            lines.append("      " + rect(box))
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))
    return rectangles


def main():
    parser = argparse.ArgumentParser(description="Write a block's LEF abstract from its routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers to block over the outline")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        log(f"reading {args.def_file}")
        name, units, polygon, pins = read_def(args.def_file)
        rectangles = outline_rectangles(polygon)
        supplies = [pin for pin in pins if pins[pin][1] in ("POWER", "GROUND")]
        log(f"{name}: outline of {len(polygon)} corners in {len(rectangles)} rectangles, "
            f"{len(pins) - len(supplies)} signal pins, supplies {' '.join(sorted(supplies))}")
        for use in ("POWER", "GROUND"):
            if not any(pins[pin][1] == use for pin in supplies):
                raise LefError(f"no supply pin with USE {use}")

        # Every pin shape must lie on the outline, never in the notch
        for pin, (_, _, shapes) in pins.items():
            for shape in shapes:
                if not inside(shape[1:], rectangles):
                    raise LefError(f"pin {pin} has a shape outside the outline on {shape[0]}")

        write_lef(args.out, name, units, polygon, pins, args.layers)
        log(f"{args.out} written, obstructions on {' '.join(args.layers)}")
    except (LefError, OSError, KeyError) as error:
        log(f"FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
