#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def read_skipping_known(layout, path):
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the kit's cells")
    parser.add_argument("--block", action="append", default=[], help="layouts of hardened blocks")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The .lyt names its LEF relative to the DEF's folder, and a DEF streamed from elsewhere then
    # loses its vias with only a warning, so every LEF is given here with its full path.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # kit cells fill the placeholders that the DEF left for them
    kit = set()
    for path in args.gds:
        kit |= cell_names(path)
        read_skipping_known(layout, path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None

    # A block's vias may share names with the top's and differ, so those are renamed after the
    # block before it is read. Kit cells and empty macros keep their names.
    for path in args.block:
        block = db.Layout()
        block.read(path)
        block_top = block.top_cell()
        for cell in block.each_cell():
            name = cell.name
            if cell.cell_index() == block_top.cell_index() or name in kit or layout.cell(name) is None:
                continue
            if allowed and allowed.search(name):
                continue
            block.rename_cell(cell.cell_index(), f"{block_top.name}_{name}")
        staged = f"{args.out}.{block_top.name}.gds"
        block.write(staged)
        read_skipping_known(layout, staged)
        os.remove(staged)

    missing = []
    allowed_empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.is_ghost_cell() and not cell.is_empty():
            continue
        if allowed and allowed.search(cell.name):
            cell.ghost_cell = False
            allowed_empty.append(cell.name)
        else:
            missing.append(cell.name)
    for name in sorted(allowed_empty):
        print(f"gds: {name} has no layout and stays empty")
    if missing:
        for name in sorted(missing):
            print(f"gds: no layout for {name}")
        sys.exit(1)

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # No dates in the stream, so that the same layout gives the same file on every build, and
    # sign-off's record of a block's GDS holds for a rebuild of it.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: {args.out} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
