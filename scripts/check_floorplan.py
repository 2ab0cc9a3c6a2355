#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from collections import defaultdict

EPSILON = 0.002


def read_settings(path):
    """Sources the flow's settings in tclsh and returns the values the check needs."""
    numbers = ["die_width", "die_height", "core_left", "core_bottom", "core_right", "core_top",
               "north_band_bottom", "channel_width", "macro_halo", "lane_count", "scan_chains",
               "start_utilisation", "max_placed_utilisation", "aspect_ratio"]
    words = ["signal_layers", "clock_layers", "platform"]
    lists = ["cell_lefs", "macro_masters"]
    names = numbers + words + lists
    script = f"source {{{path}}}\nforeach name {{{' '.join(names)}}} {{ puts [set $name] }}\n"
    environment = dict(os.environ, FLOW_OUT="build/flow", SYNTH_NETLIST="build/flow/synth.v")
    values = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True,
                            env=environment).stdout.splitlines()
    settings = dict(zip(names, values))
    settings.update({name: float(settings[name]) for name in numbers})
    settings.update({name: settings[name].split() for name in lists})
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])}
    scale = design["units"]
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for name, master, x, y, orientation in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section[1], re.M):
        components[name] = (master, int(x) / scale, int(y) / scale, orientation)
    design["components"] = components
    design["unplaced"] = len(re.findall(r"\+ UNPLACED", section[1]))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for block in section[1].split("\n    - ")[0:]:
        match = re.match(r"\s*-?\s*(\S+) \+ NET (\S+)", block)
        if not match or "+ SPECIAL" in block:
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        where = tuple(int(value) / scale for value in place.groups()) if place else (None, None)
        pins[match[1]] = (layer[1] if layer else None, *where)
    design["pins"] = pins
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section[1], re.S | re.M):
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", body)
    design["nets"] = nets
    return design


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, item, detail):
        if not condition:
            self.failures.append(f"{item}: {detail}")
        return condition


def layer_number(name):
    return int(re.match(r"M(\d+)", name)[1])


def main(def_path, settings_path):
    settings = read_settings(settings_path)
    sizes = read_lef_sizes(settings["cell_lefs"] + [f"{settings['platform']}/lef/{master}.lef" for master in settings["macro_masters"]])
    design = read_def(def_path)
    check = Check()
    components, pins = design["components"], design["pins"]
    left, bottom, right, top = settings["core_left"], settings["core_bottom"], settings["core_right"], settings["core_top"]
    core_area = (right - left) * (top - bottom)

    # OUTLINE
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width - settings["die_width"]) < EPSILON and abs(height - settings["die_height"]) < EPSILON,
                 "outline", f"die {width:.2f} x {height:.2f} um against the settings' {settings['die_width']:.2f} x {settings['die_height']:.2f}")
    check.expect(abs(width / height - settings["aspect_ratio"]) / settings["aspect_ratio"] < 0.02,
                 "outline", f"aspect {width / height:.2f}:1, not {settings['aspect_ratio']:g}:1")
    check.expect(design["unplaced"] == 0, "placement", f"{design['unplaced']} unplaced instances")

    # UTILISATION
    macros = {name: entry for name, entry in components.items() if entry[0] in settings["macro_masters"]}
    # Fill and decap go into the rows only after routing, so a routed DEF is counted without them, as at placement.
    cell_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for name, entry in components.items()
                    if name not in macros and entry[0] in sizes and not entry[0].startswith(("FILLER", "DECAP")))
    macro_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in macros.values())
    unknown = sorted({entry[0] for entry in components.values() if entry[0] not in sizes})
    check.expect(not unknown, "utilisation", f"no LEF size for {', '.join(unknown[:5])}")
    utilisation = (cell_area + macro_area) / core_area
    check.expect(settings["start_utilisation"] <= utilisation + 0.005 and utilisation <= settings["max_placed_utilisation"],
                 "utilisation", f"{100 * utilisation:.1f} % of the core, outside {100 * settings['start_utilisation']:.0f} to {100 * settings['max_placed_utilisation']:.0f} %")

    # MACROS AND KEEP-OUTS
    check.expect(len(macros) == 29, "macros", f"{len(macros)} SRAMs, not 29")
    boxes = []
    for name, (master, x, y, orientation) in sorted(macros.items()):
        macro_width, macro_height = sizes[master]
        boxes.append((x, y, x + macro_width, y + macro_height, orientation, name))
        check.expect(orientation in ("N", "FN"), "orientation", f"{name} is {orientation}, only R0 (N) and MY (FN) keep the pins at a side")
        check.expect(y >= settings["north_band_bottom"] - EPSILON and y + macro_height <= top + EPSILON and left - EPSILON <= x and x + macro_width <= right + EPSILON,
                     "keep-out", f"{name} lies outside the SRAM band")
    halo = settings["macro_halo"] - EPSILON
    for name, (master, x, y, orientation) in components.items():
        if name in macros or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        for x0, y0, x1, y1, _, macro in boxes:
            if x < x1 + halo and x + cell_width > x0 - halo and y < y1 + halo and y + cell_height > y0 - halo:
                check.expect(False, "keep-out", f"{name} sits within {settings['macro_halo']:g} um of {macro}")
    # A pin side faces a channel of the set width, the open centre or the core edge.
    for x0, y0, x1, y1, orientation, name in boxes:
        pin_x = x0 if orientation == "N" else x1
        step = -1 if orientation == "N" else 1
        facing = [other for other in boxes if other[5] != name and other[1] < y1 and other[3] > y0 and
                  ((step < 0 and other[2] <= pin_x + EPSILON) or (step > 0 and other[0] >= pin_x - EPSILON))]
        gap = min((abs((other[2] if step < 0 else other[0]) - pin_x) for other in facing), default=None)
        if gap is not None:
            check.expect(gap >= settings["channel_width"] - EPSILON, "channels", f"{name} faces a {gap:.2f} um channel, under {settings['channel_width']:g}")

    # PIN SIDES
    north = lambda pin: abs(pins[pin][2] - die[3]) < 1.0
    south = lambda pin: abs(pins[pin][2] - die[1]) < 1.0
    lane_pitch = width / settings["lane_count"]
    slice_width = width / settings["scan_chains"]
    for pin, (layer, x, y) in sorted(pins.items()):
        if x is None:
            check.expect(False, "pins", f"{pin} has no place")
            continue
        check.expect(layer is not None and 1 <= layer_number(layer) <= 7, "routing layers", f"{pin} is on {layer}, outside M1 to M7")
        lane = re.match(r"(?:rx_clk|rx_rst_n|rx_data|tx_data)(\d)", pin)
        if lane:
            slot = int(lane[1])
            check.expect(south(pin) and slot * lane_pitch <= x <= (slot + 1) * lane_pitch, "pin sides", f"{pin} at ({x:.2f}, {y:.2f}) is outside south lane slot {slot}")
        elif pin in ("tx_clk", "tx_rst_n"):
            check.expect(south(pin) and abs(x - width / 2) < width / 16, "pin sides", f"{pin} at ({x:.2f}, {y:.2f}) is not at the south centre")
        elif pin.startswith("host_req"):
            check.expect(north(pin) and x <= width / 3, "pin sides", f"{pin} at ({x:.2f}, {y:.2f}) is outside the north west third")
        elif pin.startswith("host_rsp"):
            check.expect(north(pin) and x >= 2 * width / 3, "pin sides", f"{pin} at ({x:.2f}, {y:.2f}) is outside the north east third")
        elif pin.startswith(("scan_in", "scan_out")):
            chain = int(re.search(r"\[(\d+)\]", pin)[1])
            check.expect(north(pin) and chain * slice_width <= x <= (chain + 1) * slice_width, "pin sides", f"{pin} at ({x:.2f}, {y:.2f}) is not above scan slice {chain}")
        else:
            check.expect(north(pin) and abs(x - width / 2) < width / 16, "pin sides", f"{pin} at ({x:.2f}, {y:.2f}) is not at the north centre")

    # ROUTING LAYERS
    for name in ("signal_layers", "clock_layers"):
        low, high = (layer_number(layer) for layer in settings[name].split("-"))
        check.expect(1 <= low <= high <= 7, "routing layers", f"{name} {settings[name]} reaches beyond M1 to M7")

    # SCAN
    flops = {name for name, entry in components.items() if re.match(r"(DFF|SDF)", entry[0])}
    plain = sorted(name for name in flops if not components[name][0].startswith("SDF"))
    check.expect(not plain, "scan", f"{len(plain)} flops without scan, such as {plain[:3]}")
    nets_of = defaultdict(list)
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            nets_of[terminal].append(net)
    passing = lambda inst: inst in components and re.match(r"(BUF|INV|CKINV|HB)", components[inst][0])

    def scan_sinks(net, seen):
        """Scan inputs that a net reaches, through buffers and inverters that repair may add."""
        found = []
        for inst, pin in design["nets"].get(net, []):
            if pin == "SI" or (inst == "PIN" and pin.startswith("scan_out")) or (pin == "D" and inst.startswith("scan_lockup")):
                found.append((inst, pin))
            elif pin == "A" and passing(inst) and inst not in seen:
                seen.add(inst)
                for onward in nets_of[(inst, "Y")]:
                    found += scan_sinks(onward, seen)
        return found

    chains = int(settings["scan_chains"])
    stitched = any(scan_sinks(net, set()) for net in nets_of[("PIN", "scan_in[0]")])
    if stitched:
        lengths, on_chain, lockups = [], set(), 0
        for chain in range(chains):
            nets, length, last = nets_of[("PIN", f"scan_in[{chain}]")], 0, ""
            while True:
                sinks = [sink for net in nets for sink in scan_sinks(net, set())]
                if len(sinks) != 1:
                    check.expect(False, "chains", f"chain {chain} forks or breaks after {length} flops ({len(sinks)} scan inputs follow)")
                    break
                inst, pin = sinks[0]
                if inst == "PIN":
                    check.expect(pin == f"scan_out[{chain}]", "chains", f"chain {chain} ends at {pin}")
                    check.expect(not re.search(r"\.stage1(\\?\[|\$|$)", last), "chains", f"chain {chain} ends on the synchronizer stage {last}")
                    break
                if inst in on_chain:
                    check.expect(False, "chains", f"chain {chain} loops at {inst}")
                    break
                on_chain.add(inst)
                if pin == "SI":
                    length += 1
                    last = inst
                    nets = nets_of[(inst, "QN")] + nets_of[(inst, "Q")]
                else:
                    lockups += 1
                    check.expect(not re.search(r"\.stage1(\\?\[|\$|$)", last), "chains", f"chain {chain} leaves its domain at the synchronizer stage {last}")
                    nets = nets_of[(inst, "Q")]
            lengths.append(length)
        flops_on_chain = len(on_chain & flops)
        check.expect(flops_on_chain == len(flops), "chains", f"{len(flops) - flops_on_chain} scan flops on no chain")
        check.expect(max(lengths) - min(lengths) <= 1, "chains", f"chain lengths {min(lengths)} to {max(lengths)} flops, not equal")
        print(f"chains: {len(lengths)} of {min(lengths)} to {max(lengths)} flops, {lockups} lockup latches")
    else:
        print("chains: not stitched yet")

    print(f"die {width:.2f} x {height:.2f} um, core utilisation {100 * utilisation:.1f} %, {len(macros)} SRAMs, {len(pins)} pins, {len(flops)} scan flops")
    for failure in check.failures[:50]:
        print("FAIL", failure)
    if len(check.failures) > 50:
        print(f"FAIL and {len(check.failures) - 50} more")
    print("floorplan check:", "FAIL" if check.failures else "PASS")
    return 1 if check.failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py PLACED.def flow/settings.tcl")
    try:
        sys.exit(main(sys.argv[1], sys.argv[2]))
    except (OSError, subprocess.CalledProcessError, KeyError, TypeError, AttributeError, ValueError) as error:
        print(f"floorplan check: FAIL, it could not run ({error!r})")
        sys.exit(2)
