#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# laypnr's write_timing_model derates the setup, hold and pulse-width checks of its model, but writes
# the clock-to-output arcs and the clock tree delays as they are without derates. It marks the
# early tables by an sdf_cond and says so in a comment at the head of the library.
EARLY_MARK = "/* Early times stand in the groups with an sdf_cond. */"
DONE_MARK = "/* Derates put into the clock-to-output arcs and clock tree delays:"
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "three_state_enable", "three_state_disable", "min_clock_tree_path", "max_clock_tree_path"}
DELAY_TABLES = ("cell_rise", "cell_fall")

DERATE = re.compile(r"set_timing_derate\s+(.*)")
VALUES = re.compile(r'(\s*values\()(.*?)(\);)', re.S)


def design_derates(sdc):
    """Returns the early and late derates that the constraints set on the whole design's cells and wires."""
    found = {}
    for line in Path(sdc).read_text().splitlines():
        match = DERATE.match(line.strip())
        if not match:
            continue
        words = match[1].split()
        if any(word.startswith("[") for word in words):
            continue
        side = "early" if "-early" in words else "late" if "-late" in words else None
        kinds = [word for word in words if word in ("-cell_delay", "-net_delay")] or ["-cell_delay", "-net_delay"]
        others = [word for word in words if word.startswith("-") and word not in ("-early", "-late", "-cell_delay", "-net_delay")]
        if side is None or others:
            raise ValueError(f"{sdc}: derate that the model's arcs cannot carry: {line.strip()}")
        for kind in kinds:
            found[(side, kind)] = float(words[-1])
    derates = {}
    for side in ("early", "late"):
        values = {found.get((side, kind)) for kind in ("-cell_delay", "-net_delay")}
        if len(values) != 1 or None in values:
            raise ValueError(f"{sdc}: the {side} derates of cells and wires are not one design-wide value")
        derates[side] = values.pop()
    return derates


def scale(text, factor):
    """Scales every number of the values() lists of the delay tables in one timing group."""
    def scaled(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                         lambda number: f"{float(number[0]) * factor:.4f}".rstrip("0").rstrip("."), match[2])
        return match[1] + numbers + match[3]
    out = []
    position = 0
    for table in re.finditer(rf"\b({'|'.join(DELAY_TABLES)})\s*\([^)]*\)\s*\{{", text):
        end = text.index("}", table.end())
        out.append(text[position:table.end()])
        out.append(VALUES.sub(scaled, text[table.end():end]))
        position = end
    out.append(text[position:])
    return "".join(out)


def timing_groups(text):
    """Yields (start, end) of each timing() group."""
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if brace is None:
                raise ValueError("a timing group is not closed")
            depth += 1 if brace[0] == "{" else -1
            index = brace.end()
        yield match.start(), index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="Liberty file of write_timing_model, rewritten in place")
    parser.add_argument("--constraints", required=True, help="the SDC that the model's session held, as write_sdc wrote it")
    arguments = parser.parse_args()
    model = Path(arguments.model)
    try:
        derates = design_derates(arguments.constraints)
        text = model.read_text()
        if DONE_MARK in text:
            raise ValueError(f"{model} already carries its derates")
        if EARLY_MARK not in text:
            raise ValueError(f"{model} does not say how its early tables are marked")
        counts = {"early": 0, "late": 0}
        out = []
        position = 0
        for start, end in timing_groups(text):
            group = text[start:end]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not kind or kind[1] not in DELAY_TYPES:
                continue
            if kind[1] == "min_clock_tree_path" or (kind[1] != "max_clock_tree_path" and "sdf_cond" in group):
                side = "early"
            else:
                side = "late"
            out.append(text[position:start])
            out.append(scale(group, derates[side]))
            position = end
            counts[side] += 1
        out.append(text[position:])
        if not counts["early"] or not counts["late"]:
            raise ValueError(f"{model} has {counts['early']} early and {counts['late']} late delay groups")
        text = "".join(out).replace(
            EARLY_MARK, f"{EARLY_MARK}\n  {DONE_MARK} early {derates['early']}, late {derates['late']}. */", 1)
    except (OSError, ValueError) as error:
        print(f"timing model not derated: {error}")
        return 1
    model.write_text(text)
    print(f"{model}: {counts['early']} early delay groups derated by {derates['early']}, "
          f"{counts['late']} late by {derates['late']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
