"""Partition layout stream"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--pin-datatype", type=int, required=True)
    parser.add_argument("--metal-datatype", type=int, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routed DEF with the kit's layer map
    # The technology's own LEF list is replaced, so that the paths in it, which
    # count from the flow's folder, are never followed.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    print(f"gds: read {args.def_file}, {top.child_instances()} instances")

    # Empty the cells that the DEF made from LEF views, keeping the vias
    placed = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        cell.clear()
        placed.append(cell.name)

    # Take each cell's layout from the kit's streams
    for stream in args.cells:
        layout.read(stream)
        print(f"gds: merged {stream}")

    # Every placed cell needs a layout, unless its name may stay empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for name in placed:
        cell = layout.cell(name)
        if cell.is_empty() and not (allowed and allowed.fullmatch(name)):
            missing.append(name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    # Draw each pin shape in metal too
    # The kit's map puts pins on a datatype of their own, which no deck reads
    # as metal. A port that no wire inside reaches, or a wire that stops short
    # of the edge, would leave the top's wire landing on the pin unjoined.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        metal = layout.layer(info.layer, args.metal_datatype)
        pins = db.Region(top.shapes(index))
        top.shapes(metal).insert(pins)
        copied += pins.count()
    print(f"gds: {copied} pin shapes drawn in metal")

    # Keep only the design's own tree and write it
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(args.top)
    output_top.copy_tree(top)
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    output.write(args.out, save)
    print(f"gds: {args.out} written, {output.cells()} cells")


if __name__ == "__main__":
    main()
