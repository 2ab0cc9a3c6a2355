#!/usr/bin/env python3
"""Streams a routed DEF to GDS with KLayout and merges the standard cells' layouts into it."""
import glob
import os
import sys

import klayout.db as db

TOP = "kyoton_spa"
# The SRAM views of the kit have no layout; they stay empty cells, which sign-off takes as black boxes.
EMPTY_ALLOWED = ("fakeram",)


def main(def_path, gds_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # The platform's layer map puts pin shapes on datatype 251 and labels on datatype 2. Its LEF
    # paths count from the DEF's folder, so the LEF files are given in full here; without them the
    # vias of the DEF would be lost with only a warning.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64")]
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top_index = layout.cell(TOP).cell_index()

    # CELL LAYOUTS
    # The DEF reader makes each cell from its LEF outline; those are emptied and the GDS of the
    # library fills them. Vias of the DEF keep their geometry.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(TOP).copy_tree(layout.cell(TOP))

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not cell.name.startswith(EMPTY_ALLOWED):
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        if cell.name != TOP and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        return 1

    # The library and cell headers get no dates, so that the same layout always gives the same bytes.
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    merged.write(gds_path, save_options)
    print(f"{gds_path}: {sum(1 for _ in merged.each_cell())} cells, top {TOP}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: merge_gds.py ROUTED.def OUTPUT.gds")
    sys.exit(main(sys.argv[1], sys.argv[2]))
