#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the kit's own cell layouts in place of their LEF views."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="layouts of hardened blocks, each under its top cell's name")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    # routing, vias, pins and labels from the DEF, with every cell an empty
    # placeholder under the LEF name, so that the kit's layout can fill it
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds.py: {args.def_file} has no cell {args.top}")

    # cell layouts, each added to the placeholder of the same name
    placeholders = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
    reading = db.LoadLayoutOptions()
    reading.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    for path in args.gds:
        layout.read(path, reading)

    # Each block's layout is copied under its placeholder with its own cells,
    # which take a suffix where they share a name with the kit's, so that the
    # kit's cells are not drawn twice.
    blocks = set()
    for path in args.blocks:
        block = db.Layout()
        block.read(path)
        for source in block.top_cells():
            blocks.add(source.name)
            target = layout.cell(source.name)
            if target is not None and target.cell_index() != top.cell_index():
                target.ghost_cell = False
                target.copy_tree(source)

    # A block that the DEF flips or turns stands with its outline's lower-left
    # corner at the DEF's location. The reader placed it by its empty
    # placeholder, with the location as its origin, so that a lane flipped
    # about its y axis reached west over its neighbour: each such instance
    # moves by the offset of its outline.
    for instance in list(top.each_inst()):
        if instance.cell.name not in blocks or (instance.trans.rot == 0 and not instance.trans.is_mirror()):
            continue
        placed = instance.cell.bbox().transformed(instance.trans)
        shift = instance.trans.disp - placed.p1
        instance.transform(db.Trans(shift))

    # the libraries' unused cells go, and what stays empty must be allowed to
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if allowed and allowed.fullmatch(cell.name):
                cell.ghost_cell = False
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds.py: no layout for {', '.join(sorted(missing))}")

    # No time stamps in the library and cell headers, so that the same
    # routed design always streams to the same bytes, and a run that judged
    # one build's GDS judges every other build of the same content.
    writing = db.SaveLayoutOptions()
    writing.set_format_from_filename(args.output)
    writing.gds2_write_timestamps = False
    layout.write(args.output, writing)
    used = {layout.cell(index).name for index in top.called_cells()}
    print(f"{args.output}: {len(used)} cells, {len(used & placeholders)} from the kit's layouts")


if __name__ == "__main__":
    main()
