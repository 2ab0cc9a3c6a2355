#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

LANES = 8
MAX_INSERTION_PS = 380.0                 # the clocks' shared insertion at the registers

# Pin groups of the table, in its order: edge, name, pattern. Every signal pin must fall in one.
NORTH_GROUPS = [
    ("host requests", r"host_req_.*"),
    ("clocks, resets and test", r"core_clk|emu_clk|core_rst_n|emu_rst_n|scan_clk|test_mode|scan_en"),
    ("host responses", r"host_rsp_.*"),
    ("scan ports", r"scan_(in|out)\[\d+\]"),
]
SOUTH_GROUPS = [("transmit clock and reset", r"tx_clk|tx_rst_n")]
LANE_GROUPS = [("receive", r"rx_data{lane}\[\d+\]|rx_clk{lane}|rx_rst_n{lane}"), ("transmit", r"tx_data{lane}\[\d+\]")]


def read_def(path):
    """Returns the units, the die, the rows' extent and the pins {name: {special, shapes, origin, orientation}} of a DEF."""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", text, re.M)
    if not rows:
        raise ValueError(f"{path} has no rows")
    core = [min(int(x) for x, _, _, _ in rows), min(int(y) for _, y, _, _ in rows),
            max(int(x) + int(count) * int(step) for x, _, count, step in rows), max(int(y) for _, y, _, _ in rows)]
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no PINS section")
    pins = {}
    for block in re.split(r"\n(?=\s*- )", section[2]):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not shapes or not origin:
            raise ValueError(f"pin {name[1]} of {path} has no shape or no place")
        pins[name[1]] = {
            "special": "+ SPECIAL" in block,
            "shapes": [(layer, *map(int, box)) for layer, *box in shapes],
            "origin": (int(origin[1]), int(origin[2])),
            "orientation": origin[3],
        }
    if len(pins) != int(section[1]):
        raise ValueError(f"{path} announces {section[1]} pins and holds {len(pins)}")
    return units, die, core, pins


def um(value, units, digits=3):
    return f"{value / units:.{digits}f}".rstrip("0").rstrip(".")


def spacing(xs, units):
    """Describes the gaps between neighbouring pins of a group."""
    gaps = Counter(b - a for a, b in zip(xs, xs[1:]))
    if not gaps:
        return "one pin"
    common = [gap for gap, _ in gaps.most_common(2)]
    text = " and ".join(f"{um(gap, units)} um" for gap in sorted(common))
    text = f"mostly {text}" if len(gaps) > len(common) else text
    smallest = min(gaps)
    if smallest not in common:
        text += f", {um(smallest, units)} um at least"
    return text


def bus_names(names):
    """Folds bus bits into NAME[high:low]."""
    buses = {}
    singles = []
    for name in names:
        match = re.fullmatch(r"(\S+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match[1], []).append(int(match[2]))
        else:
            singles.append(name)
    parts = [f"``{name}``" for name in singles]
    parts += [f"``{bus}[{max(bits)}:{min(bits)}]``" for bus, bits in buses.items()]
    return ", ".join(parts)


def table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="the routed layout's DEF")
    parser.add_argument("output", help="the reStructuredText of the pins to write")
    parser.add_argument("--clocks", help="the hand-off's table of clock arrivals of the same layout")
    parser.add_argument("--arrivals-output", help="the reStructuredText of the clock arrivals to write; needs --clocks")
    parser.add_argument("--manifest", help="the hand-off's manifest, for the commit and database of the layout")
    arguments = parser.parse_args()

    if bool(arguments.clocks) != bool(arguments.arrivals_output):
        parser.error("--clocks and --arrivals-output go together")
    try:
        units, die, core, pins = read_def(arguments.layout)
        width, height = die[2] - die[0], die[3] - die[1]
        signals = {name: pin for name, pin in pins.items() if not pin["special"]}
        supplies = {name: pin for name, pin in pins.items() if pin["special"]}

        # PIN GEOMETRY
        layers = Counter(pin["shapes"][0][0] for pin in signals.values())
        sizes = Counter((box[3] - box[1], box[4] - box[2]) for pin in signals.values() for box in pin["shapes"])
        if len(layers) != 1 or len(sizes) != 1 or any(len(pin["shapes"]) != 1 for pin in signals.values()):
            raise ValueError(f"signal pins of several layers or shapes: {dict(layers)}, {dict(sizes)}")
        layer = next(iter(layers))
        pin_width, pin_depth = next(iter(sizes))
        north, south = {}, {}
        for name, pin in signals.items():
            x, y = pin["origin"]
            if y + pin_depth // 2 == die[3]:
                north[name] = x
            elif y - pin_depth // 2 == die[1]:
                south[name] = x
            else:
                raise ValueError(f"pin {name} does not reach the north or south edge")

        # TRACKS
        xs = sorted(list(north.values()) + list(south.values()))
        gaps = [b - a for a, b in zip(xs, xs[1:]) if b != a]
        pitch = min(gaps)
        for gap in gaps:
            pitch = math.gcd(pitch, gap)
        offsets = {x % pitch for x in xs}
        if len(offsets) != 1:
            raise ValueError(f"signal pins stand at {len(offsets)} offsets from the {um(pitch, units)} um track grid")
        offset = offsets.pop()
        mirrored = (2 * offset - width) % pitch

        # PIN TABLE
        rows = []
        left = set(signals)

        def take(edge, label, pattern, places):
            chosen = sorted((x, name) for name, x in places.items() if re.fullmatch(pattern, name))
            if not chosen:
                raise ValueError(f"no pin of the group {label} on the {edge} edge")
            for _, name in chosen:
                left.discard(name)
            xs = [x for x, _ in chosen]
            rows.append([edge, f"{xs[0] / units:.1f} to {xs[-1] / units:.1f}", bus_names([name for _, name in chosen]),
                         str(len(chosen)), spacing(xs, units)])
            return chosen

        for label, pattern in NORTH_GROUPS:
            take("north", label, pattern, north)
        for lane in range(LANES):
            for label, pattern in LANE_GROUPS:
                take("south", f"lane {lane} {label}", pattern.format(lane=lane), south)
        for label, pattern in SOUTH_GROUPS:
            take("south", label, pattern, south)
        if left:
            raise ValueError(f"pins in no group: {', '.join(sorted(left))}")

        # BUS ORDER
        reversed_buses = []
        buses = {}
        for name, x in {**north, **south}.items():
            match = re.fullmatch(r"(\S+)\[(\d+)\]", name)
            if match:
                buses.setdefault(match[1], []).append((int(match[2]), x))
        for bus, bits in buses.items():
            order = [bit for bit, _ in sorted(bits, key=lambda item: item[1])]
            if order != sorted(order) and bus not in ("scan_in", "scan_out"):
                reversed_buses.append(bus)

        # SUPPLY STRAPS
        straps = []
        for name, pin in sorted(supplies.items()):
            for strap_layer in sorted({box[0] for box in pin["shapes"]}):
                boxes = [box for box in pin["shapes"] if box[0] == strap_layer]
                vertical = boxes[0][4] - boxes[0][2] > boxes[0][3] - boxes[0][1]
                widths = Counter((box[3] - box[1]) if vertical else (box[4] - box[2]) for box in boxes)
                starts = sorted(box[1] if vertical else box[2] for box in boxes)
                pitches = Counter(b - a for a, b in zip(starts, starts[1:]))
                straps.append([f"``{name}``", strap_layer, "vertical" if vertical else "horizontal", str(len(boxes)),
                               " and ".join(f"{um(value, units)}" for value in sorted(widths)),
                               " and ".join(f"{um(value, units)}" for value in sorted(pitches)) or "one strap"])

        layout = Path(os.path.abspath(arguments.layout))
        shown = layout.relative_to(Path.cwd()) if layout.is_relative_to(Path.cwd()) else layout
        source = f"the routed layout ``{shown}`` (SHA-256 ``{hashlib.sha256(layout.read_bytes()).hexdigest()[:16]}...``)"
        if arguments.manifest:
            manifest = json.loads(Path(arguments.manifest).read_text())
            state = "a clean tree" if manifest["tree_clean"] else "uncommitted changes"
            source += (f" of ``{Path(manifest['database']['path']).name}`` (SHA-256 ``{manifest['database']['sha256'][:16]}...``), "
                       f"whose hand-off was written at commit {manifest['commit'][:7]} with {state}")

        clocks, resets = {}, {}
        if arguments.clocks:
            for entry in csv.DictReader(Path(arguments.clocks).open()):
                if entry["sinks"] == "registers":
                    clocks.setdefault((entry["mode"], entry["clock"]), {})[entry["corner"]] = entry
                else:
                    resets.setdefault((entry["sinks"], entry["clock"]), {})[entry["corner"]] = entry
            if not clocks:
                raise ValueError(f"{arguments.clocks} holds no clock")
        clock_rows = []
        for (mode, clock), corners in clocks.items():
            row = [mode, f"``{clock}``"]
            for corner in ("slow", "fast"):
                entry = corners.get(corner)
                row.append(", ".join(entry[key] for key in ("mean_ps", "early_ps", "late_ps")) if entry else "none")
            row.append(f"{MAX_INSERTION_PS - float(corners['slow']['mean_ps']):.1f}")
            clock_rows.append(row)
        reset_rows = [[f"``{reset}``", f"``{clock}``"] + [corners[corner]["early_ps"] if corner in corners else "none"
                                                          for corner in ("slow", "fast")]
                      for (reset, clock), corners in resets.items()]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"integration figures not written: {error}")
        return 1

    stamp = (".. Generated by scripts/integration_layout.py (make integration-notes) from a routed layout.\n"
             "   Edit the generator, not this file.\n")
    text = [stamp, f"These figures are read from {source}.\n"]
    text.append(
        f"The die is {um(width, units)} x {um(height, units)} um ({width * height / units ** 2:,.0f} um2), and the rows "
        f"begin {um(core[0] - die[0], units)} um inside its west edge and end {um(die[2] - core[2], units)} um inside its east edge. "
        f"The lane pitch, the die width over {LANES}, is {um(width / LANES, units)} um.\n")
    text.append(
        f"Every signal pin is on {layer}, {um(pin_width, units)} um wide and {um(pin_depth, units)} um deep, and reaches the outline. "
        f"The pins stand on tracks {um(offset, units)} um plus a multiple of {um(pitch, units)} um from the west edge, "
        f"so with the chip's tracks at the same offset an R0 copy is placed at a multiple of {um(pitch, units)} um in x, "
        f"and an MY copy at a multiple of {um(pitch, units)} um plus {um(mirrored, units)} um.\n")
    if reversed_buses:
        text.append(f"Bus bits run from bit 0 at the west end in R0, except on {', '.join(sorted(reversed_buses))}.\n")
    else:
        text.append("Every bus runs from bit 0 at its west end in R0.\n")
    text.append(table("Signal pins (x from the west edge, R0)", ["edge", "x (um)", "pins", "count", "spacing (um)"], rows))
    text.append(f"The block has {len(signals):,} signal pins, {len(north):,} on the north edge and {len(south):,} on the south edge, "
                f"and {len(supplies)} supply pins.\n")
    text.append(table("Supply straps", ["pin", "layer", "direction", "straps", "width (um)", "pitch (um)"], straps))
    Path(arguments.output).write_text("\n".join(text))
    print(f"wrote {arguments.output}: {len(signals)} signal pins in {len(rows)} groups")

    if arguments.arrivals_output:
        text = [stamp, f"These arrivals come from the hand-off of {source}, and the chip's tree ahead of the pin is "
                       f"{MAX_INSERTION_PS:.0f} ps less T.\n"]
        text.append(table("Clock arrivals in ps", ["mode", "clock", "T, E, L at SS", "T, E, L at FF", "chip's tree at SS"],
                          clock_rows))
        if reset_rows:
            text.append(table("Early arrival R at each reset's first synchronizer stage in ps",
                              ["reset", "clock", "R at SS", "R at FF"], reset_rows))
        Path(arguments.arrivals_output).write_text("\n".join(text))
        print(f"wrote {arguments.arrivals_output}: {len(clock_rows)} clocks, {len(reset_rows)} resets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
