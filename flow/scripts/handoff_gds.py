#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(rf"MACRO\s+{re.escape(macro)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        raise ValueError(f"{path} gives no SIZE for {macro}")
    return float(found.group(1)), float(found.group(2))


def check(path, top_name, block, lef):
    layout = db.Layout()
    layout.read(path)
    tops = list(layout.top_cells())
    problems = []
    if len(tops) != 1:
        problems.append(f"{len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])})")
    top = layout.cell(top_name)
    if top is None:
        return [f"no cell {top_name}"], ""
    if tops and tops[0].name != top_name:
        problems.append(f"the top cell is {tops[0].name}, not {top_name}")
    box = top.dbbox()
    detail = f"top cell {top_name}, {layout.cells()} cells, {box.width():.3f} x {box.height():.3f} um"

    if block:
        cell = layout.cell(block)
        if cell is None:
            problems.append(f"no cell {block}")
        elif cell.is_ghost_cell() or cell.is_empty():
            problems.append(f"{block} has no layout")
        else:
            copies = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
            if copies == 0:
                problems.append(f"{block} is not placed in {top_name}")
            detail += f", {copies} copies of {block}"

    # the block's layout must lie within its abstract
    if lef:
        name = block or top_name
        cell = layout.cell(name)
        if cell is not None:
            width, height = lef_size(lef, name)
            inner = cell.dbbox()
            if inner.left < -1e-3 or inner.bottom < -1e-3 or inner.right > width + 1e-3 or inner.top > height + 1e-3:
                problems.append(f"{name} spans {inner}, beyond its abstract's {width} x {height} um")
            else:
                detail += f", {name} within its abstract"
    return problems, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", default="")
    parser.add_argument("--lef", default="", help="abstract of the block, or of the top cell when no block is named")
    arguments = parser.parse_args()
    try:
        problems, detail = check(arguments.gds, arguments.top, arguments.block, arguments.lef)
    except (RuntimeError, OSError, ValueError) as error:
        problems, detail = [str(error).splitlines()[0]], ""
    if problems:
        print(f"handoff_check: {arguments.gds} failed {'; '.join(problems)}")
        sys.exit(3)
    print(f"handoff_check: {arguments.gds} loaded {detail}")


if __name__ == "__main__":
    main()
