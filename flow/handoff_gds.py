#!/usr/bin/env python3
"""Merged layout of the engine for hand-off"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the flow's merged layout of the top")
    parser.add_argument("--empty", required=True, help="pattern of the cells that the kit leaves without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    print(f"handoff gds: read {args.gds}, {layout.cells()} cells")

    # Define every cell that is placed but has no layout. Only the kit's
    # memories may be such, and they stay empty, since the kit has no layout for them.
    defined = []
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if not re.fullmatch(args.empty, cell.name):
            print(f"ERROR cell {cell.name} is placed but has no layout")
            return 2
        cell.ghost_cell = False
        defined.append(cell.name)
    print(f"handoff gds: {len(defined)} cells defined empty: {' '.join(sorted(defined))}")

    # Write without the library's dates, so that a rebuild gives the same checksum
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"handoff gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
