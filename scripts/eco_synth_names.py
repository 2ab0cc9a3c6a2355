#!/usr/bin/env python3
"""Rename the patched synthesis's clock gates whose names stand for other gates in the ECO layout."""
import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), and each net's loads."""
    with open(path) as netlist:
        text = re.sub(r"//.*", "", netlist.read())
    instances = {}
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(match.group(3)) if net}
        instances[clean(match.group(2))] = (match.group(1), pins)
    if not instances:
        sys.exit(f"{path}: no instances read")
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "Q", "QN", "GCLK"):
                loads[net].append(name)
    return instances, loads


def is_gate(cell):
    return cell.startswith("ICG")


def is_flop(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL"))


def is_clock_buffer(cell):
    return cell.startswith(("BUF", "HB", "CKINV", "INV"))


def gated_registers(instances, loads, gate):
    """Registers behind a gate, through the clock tree's buffers."""
    registers = set()
    nets = [instances[gate][1]["GCLK"]]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in loads.get(net, []):
            cell, pins = instances[load]
            if is_flop(cell):
                registers.add(load)
            elif is_clock_buffer(cell) and "Y" in pins:
                nets.append(pins["Y"])
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synthesis", help="netlist of the patched synthesis")
    parser.add_argument("layout", help="netlist of the ECO's routed layout")
    parser.add_argument("out", help="patched synthesis with the clashing gates renamed")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    synthesis, synthesis_loads = read_netlist(args.synthesis)
    layout, layout_loads = read_netlist(args.layout)
    layout_groups = collections.defaultdict(list)
    for name, (cell, pins) in layout.items():
        if is_gate(cell):
            layout_groups[re.sub(r"_copy\d+$", "", name)].append(name)

    # A gate keeps its name where the layout's gates of that name clock the same registers. Where
    # the ECO kept a base gate on registers that the patched synthesis clocks from another gate,
    # a pairing by name would hold two different enables to each other.
    renames = {}
    checked = 0
    for name, (cell, pins) in sorted(synthesis.items()):
        if not is_gate(cell) or name not in layout_groups:
            continue
        checked += 1
        wanted = gated_registers(synthesis, synthesis_loads, name)
        held = set()
        for copy in layout_groups[name]:
            held |= gated_registers(layout, layout_loads, copy)
        # Scan lockup latches come with the layout and have no synthesized twin.
        held = {register for register in held if register in synthesis}
        if not wanted:
            sys.exit(f"clock gate {name} of the patched synthesis drives no register")
        if wanted != held:
            new_name = f"{name}_patched"
            if new_name in layout or new_name in synthesis:
                sys.exit(f"{new_name} is already taken")
            renames[name] = (new_name, len(wanted), len(held), len(wanted & held))

    with open(args.synthesis) as netlist:
        text = netlist.read()
    for name, (new_name, *_) in renames.items():
        old = f"\\{name} "
        if text.count(old) != 1:
            sys.exit(f"{name} appears {text.count(old)} times as an instance name")
        text = text.replace(old, f"\\{new_name} ")
    with open(args.out, "w") as netlist:
        netlist.write(text)

    with open(args.report, "w") as report:
        report.write(f"clock gates of the patched synthesis whose name the ECO layout also has: {checked}\n")
        report.write(f"renamed, since the layout's gates of that name clock other registers: {len(renames)}\n")
        for name, (new_name, wanted, held, common) in sorted(renames.items()):
            report.write(f"  {name} -> {new_name}: {wanted} registers in the synthesis, "
                         f"{held} in the layout, {common} in both\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
