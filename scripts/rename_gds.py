#!/usr/bin/env python3
"""Writes a copy of a GDS whose top cell carries another name, without dates."""
import sys

import klayout.db as db


def main(source, target, name):
    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"error: {source} has {len(tops)} top cells, not one")
        return 1
    if layout.cell(name) is not None:
        print(f"error: {source} already holds a cell {name}")
        return 1
    old = tops[0].name
    tops[0].name = name
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"{target}: top cell {old} renamed {name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: rename_gds.py SOURCE TARGET NAME")
    sys.exit(main(*sys.argv[1:]))
