#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db

# Three small layouts of one cell: written without dates, with dates, and without dates but with one
# box moved by one database unit.


def write(path, shift, dated):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pair_top")
    leaf = layout.create_cell("pair_leaf")
    layer = layout.layer(19, 0)
    leaf.shapes(layer).insert(db.Box(0, 0, 240 + shift, 600))
    leaf.shapes(layer).insert(db.Box(480, 0, 720, 600))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Point(1000, 2000))))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = dated
    layout.write(str(path), options)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: gds_pair.py FOLDER")
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    write(folder / "undated.gds", 0, False)
    write(folder / "dated.gds", 0, True)
    write(folder / "moved.gds", 1, False)
