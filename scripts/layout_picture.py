"""Draws a placed DEF as a PNG: SRAMs grey, standard cells coloured by the unit that owns them."""
import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_engine.u_tracker", 0xE8C547),
    ("u_engine", 0x5DA9E9),
    ("u_host", 0x8E7DBE),
    ("u_response", 0x3BB273),
    ("u_deskew", 0xE1701A),
    ("u_tx", 0xD1495B),
    ("gen_lane", 0x00A6A6),
]
OTHER = 0x9A9A9A
MACRO = 0x4A4A4A


def macro_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    sizes = macro_sizes(glob.glob(os.path.join(platform, "lef", "*.lef")))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("kyoton_spa")
    layers = {}
    for index, (_, colour) in enumerate(UNITS + [("other", OTHER), ("macro", MACRO), ("die", 0xFFFFFF)]):
        layers[colour] = layout.layer(index + 1, 0)

    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    scale = 1000.0
    die = None
    drawn = 0
    with open(args.def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            match = component.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes or "TAPCELL" in master or "FILLER" in master or "DECAP" in master:
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            name = name.replace("\\", "")
            if master.startswith("fakeram"):
                colour = MACRO
            else:
                colour = next((c for prefix, c in UNITS if name.startswith(prefix)), OTHER)
            left = int(x) / scale
            bottom = int(y) / scale
            box = db.DBox(left, bottom, left + width, bottom + height)
            top.shapes(layers[colour]).insert(box)
            drawn += 1
    if die is None or drawn == 0:
        raise SystemExit(f"layout_picture: no die or no placed cells in {args.def_file}")
    top.shapes(layers[0xFFFFFF]).insert(db.DBox(die[0] / scale, die[1] / scale, die[2] / scale, die[3] / scale))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    # The die goes first, so that every cell is drawn over its black fill.
    ordered = sorted(layers.items(), key=lambda item: item[0] != 0xFFFFFF)
    for colour, layer_index in ordered:
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = 0x000000 if colour == 0xFFFFFF else colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 8
    view.save_image(args.png, args.width, height)
    print(f"layout_picture: {drawn} cells drawn to {args.png}")


if __name__ == "__main__":
    main()
