#!/usr/bin/env python3
"""Read a hand-off GDS back and check that its cells are there and not empty."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True, help="the level's cell")
    parser.add_argument("--inside", nargs="*", default=[], help="cells that must be placed in it with shapes")
    parser.add_argument("--stubs", nargs="*", default=[], help="cells placed in it that may have no shapes")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"{args.gds} does not read: {error}")
    top = layout.cell(args.cell)
    if top is None or top.dbbox().empty():
        sys.exit(f"{args.gds} has no cell {args.cell} with shapes")
    box = top.dbbox()
    print(f"{args.cell}: GDS reads, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")

    placed = {layout.cell(index).name for index in top.called_cells()}
    for name in args.inside:
        inner = layout.cell(name)
        if name not in placed or inner is None or inner.dbbox().empty():
            sys.exit(f"{args.gds}: {name} is not placed in {args.cell} with shapes")
        print(f"{args.cell}: {name} placed, {inner.dbbox().width():.3f} x {inner.dbbox().height():.3f} um")
    for name in args.stubs:
        if name not in placed:
            sys.exit(f"{args.gds}: {name} is not placed in {args.cell}")
        count = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        shapes = "with shapes" if not layout.cell(name).dbbox().empty() else "without shapes"
        print(f"{args.cell}: {name} placed {count} times, {shapes}")


if __name__ == "__main__":
    main()
