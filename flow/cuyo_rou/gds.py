"""Top layout stream, merged with the partitions' streams"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routed DEF with the kit's layer map
    # The technology's own LEF list is replaced, so that the paths in it, which
    # count from the flow's folder, are never followed. The reader takes a
    # relative LEF path from the DEF's folder, so every path is made absolute.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    print(f"gds: read {args.def_file}, {top.child_instances()} instances", flush=True)

    # Empty the cells that the DEF made from LEF macros, keeping the vias
    # Each emptied cell is marked as a ghost, so that the first stream that
    # holds a cell of its name fills it, and a later stream never adds to it.
    macros = set()
    for lef in args.lef:
        with open(lef) as stream:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.M))
    placed = []
    for cell in layout.each_cell():
        if cell.name not in macros:
            continue
        cell.clear()
        cell.ghost_cell = True
        placed.append(cell.name)

    # Take the cells from the kit's streams, then the partitions from theirs
    # The partitions' own copies of kit cells and vias are skipped, since the
    # same names are already filled.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for stream in args.cells + args.blocks:
        layout.read(stream, merge)
        print(f"gds: merged {stream}", flush=True)

    # Every placed cell needs a layout, unless its name may stay empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for name in placed:
        cell = layout.cell(name)
        if (cell.is_ghost_cell() or cell.is_empty()) and not (allowed and allowed.fullmatch(name)):
            missing.append(name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    # Keep only the design's own tree and write it
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(args.top)
    output_top.copy_tree(top)
    renamed = [cell.name for cell in output.each_cell() if "$" in cell.name]
    if renamed:
        sys.exit(f"gds: {len(renamed)} cells were renamed in the merge, such as {renamed[0]}")
    output.write(args.out)
    print(f"gds: {args.out} written, {output.cells()} cells", flush=True)


if __name__ == "__main__":
    main()
