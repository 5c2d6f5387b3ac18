#!/usr/bin/env python3
"""Top layout picture"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Pin groups by name, with their colours
PIN_GROUPS = [
    ("raster and ticket", ("raster_", "ticket_"), 0xffd040),
    ("retire and release", ("retire_", "release_"), 0xff6060),
    ("register bus", ("s_axi_",), 0x60d0ff),
    ("scan and test", ("scan_", "test_mode"), 0xb0b0b0),
    ("clock and reset", ("clk", "rst_n"), 0xffffff),
]


def log(text):
    print(f"layout picture: {text}", flush=True)


# Read the size of every macro in the LEFs
def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text(errors="replace")
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+)(?:(?!^END\s).)*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S)[1])]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    components = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section):
        components.append((name, master, int(x) / units, int(y) / units, orient))
    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)[1]
    for record in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", record)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if match and place and "USE POWER" not in record and "USE GROUND" not in record:
            pins.append((match[1].replace("\\", ""), int(place[1]) / units, int(place[2]) / units))
    return die, components, pins


# Read the wire segments of the named nets, as (x1, y1, x2, y2) in um
def read_wires(path, names):
    text = Path(path).read_text(errors="replace")
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)[1]
    segments = []
    for record in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", record)
        if not match or match[1] not in names:
            continue
        for piece in re.split(r"\+ ROUTED|NEW", record)[1:]:
            piece = re.sub(r"RECT\s*\([^)]*\)", "", piece)
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", piece):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            segments += [(*points[i], *points[i + 1]) for i in range(len(points) - 1)]
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partitions", nargs="+", default=["epoch_bank", "slot_tracker"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--mark", nargs="*", default=[], help="instances to mark, such as used spares")
    parser.add_argument("--wires", nargs="*", default=[], help="nets whose wires are drawn")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, components, pins = read_def(args.def_file)
    log(f"{len(components)} components and {len(pins)} signal pins read from {args.def_file}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(db.LayerInfo(number, 0, name)) for number, name in enumerate(
        ["outline", "partition", "register", "logic", "buffer", "label"] + [group for group, _, _ in PIN_GROUPS]
        + (["mark", "wire"] if args.mark or args.wires else []), 1)}

    # Draw the outline, then each placed instance by its kind
    top.shapes(layers["outline"]).insert(db.DPolygon([db.DPoint(x, y) for x, y in die]))
    missing = set()
    counts = {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master in args.partitions:
            kind = "partition"
            label = db.DText(name, db.DTrans(x + width / 2, y + height / 2))
            label.halign = db.HAlign.HAlignCenter
            top.shapes(layers["label"]).insert(label)
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        elif "DFF" in master or master.startswith("SDF") or master.startswith("DHL"):
            kind = "register"
        elif master.startswith(("BUF", "INV", "HB")) and ("clk" in name or "hold" in name or "buffer" in name
                                                            or "input" in name or "output" in name):
            kind = "buffer"
        else:
            kind = "logic"
        counts[kind] = counts.get(kind, 0) + 1
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
    if missing:
        log(f"FAILED: no LEF size for {' '.join(sorted(missing)[:5])}")
        return 1

    # Mark the named instances, each in a box of 4 um so that it shows
    placed = {name: (x, y) for name, _, x, y, _ in components}
    unplaced = [name for name in args.mark if name not in placed]
    if unplaced:
        log(f"FAILED: instances to mark that the DEF does not place: {' '.join(unplaced[:5])}")
        return 1
    for name in args.mark:
        x, y = placed[name]
        top.shapes(layers["mark"]).insert(db.DBox(x - 2, y - 2, x + 2, y + 2))

    # Draw the wires of the named nets
    segments = read_wires(args.def_file, set(args.wires))
    if args.wires and not segments:
        log("FAILED: none of the nets to draw has a wire")
        return 1
    for x1, y1, x2, y2 in segments:
        top.shapes(layers["wire"]).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], 0.6))
    if args.mark or args.wires:
        log(f"{len(args.mark)} instances marked, {len(segments)} wire segments of {len(args.wires)} nets drawn")
    log(", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))

    # Mark each pin, coloured by its group
    unknown = []
    for name, x, y in pins:
        group = next((group for group, prefixes, _ in PIN_GROUPS if name.startswith(prefixes)), None)
        if group is None:
            unknown.append(name)
            continue
        top.shapes(layers[group]).insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
    if unknown:
        log(f"FAILED: pins in no group: {' '.join(unknown[:5])}")
        return 1

    # Draw the picture with a legend of colours
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("text-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "8")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    styles = {"outline": (0x000000, 0xc0c0c0, 1), "partition": (0x34466a, 0x7f9fdf, 2),
              "register": (0x30a050, 0x30a050, 0), "logic": (0x8a6a30, 0x8a6a30, 0),
              "buffer": (0x707070, 0x707070, 0), "label": (0xffffff, 0xffffff, 0),
              "mark": (0xff40ff, 0xff40ff, 1), "wire": (0x40ffff, 0x40ffff, 0)}
    for group, _, colour in PIN_GROUPS:
        styles[group] = (colour, colour, 0)
    for name, layer in layers.items():
        fill, frame, width = styles[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0 if name != "outline" else 1
        node.width = width
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    log(f"{args.out} written, {args.width} by {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
