#!/usr/bin/env python3
"""Writes the eqcheck job for a layout netlist against the RTL in functional mode: the copy of the
netlist that the job reads, the clock mux module for the reference, and the job file."""
import argparse
import glob
import json
import os
import re
import shutil
import sys

SCAN_OUTPUTS = "scan_out"
CONSTANTS = {"scan_en": 0, "test_mode": 0, "scan_clk": 0}

# eqcheck takes a clock gate for the enable of its flops only where the gate's clock comes straight
# from a listed clock; behind a clock mux it pairs no register, even with the select held (exit 2,
# "no relation between the registers was found"). Both sides therefore get the clock muxes in their
# functional setting, test_mode at 0: the reference a spa_clock_mux that passes func_clk, and the
# netlist a wire from each functional clock port in place of its mux cell. Each cell is first
# checked to be the mux that scripts/restore_clock_muxes.py writes.
FUNCTIONAL_MUX = """module spa_clock_mux (input logic func_clk, input logic scan_clk, input logic test_mode, output logic clk_out);
  assign clk_out = func_clk;
endmodule
"""
MUX_INSTANCE = re.compile(r"^\s*(OA222x2_ASAP7_75t_\w+)\s+(\\\S*u_clk_mux_\w+\.mux)\s*\((.*?)\);\s*$", re.S | re.M)


def strip_scan_outputs(text):
    header_end = text.index(";", text.index("module "))
    header = re.sub(r",\s*" + SCAN_OUTPUTS + r"\b|\b" + SCAN_OUTPUTS + r"\s*,", "", text[:header_end], count=1)
    body, count = re.subn(r"\boutput(\s*\[\d+:\d+\]\s*)" + SCAN_OUTPUTS + r"\s*;", r"wire\1" + SCAN_OUTPUTS + ";",
                          text[header_end:], count=1)
    if count != 1:
        sys.exit(f"equivalence_job: no output {SCAN_OUTPUTS} in the netlist")
    return header + body


def trace(net, repeaters):
    """The net that a copy comes from through the buffers and inverters that the flow added, and
    whether the copy is inverted."""
    inverted = False
    for _ in range(64):
        if net not in repeaters:
            return net, inverted
        net, inverting = repeaters[net]
        inverted ^= inverting
    return None, inverted


def traces_to(net, port, repeaters):
    return trace(net, repeaters) == (port, False)


MUX_PORTS = {"u_clk_mux_core.mux": "core_clk", "u_clk_mux_emu.mux": "emu_clk", "u_clk_mux_tx.mux": "tx_clk"}
MUX_PORTS.update({f"gen_lane[{lane}].u_clk_mux_rx.mux": f"rx_clk{lane}" for lane in range(8)})


def set_muxes_functional(text):
    repeaters = {}
    for cell, body in re.findall(r"^\s*(BUFx\w+|INVx\w+)\s+\S+\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if "A" in pins and "Y" in pins:
            repeaters[pins["Y"]] = (pins["A"], cell.startswith("INV"))
    muxes = MUX_INSTANCE.findall(text)
    if len(muxes) != 11:
        sys.exit(f"equivalence_job: {len(muxes)} clock mux cells in the netlist, not 11")
    for cell, name, body in muxes:
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        port = pins.get("B2")
        clock_port = MUX_PORTS.get(re.sub(r"[\\\s]", "", name))
        if pins.get("C2") != port or pins.get("C1") != pins.get("A2") or not port or "Y" not in pins \
                or not traces_to(port, clock_port, repeaters) or not traces_to(pins.get("B1"), "test_mode", repeaters) \
                or not traces_to(pins.get("A2"), "scan_clk", repeaters):
            sys.exit(f"equivalence_job: {name} is not the clock mux of {clock_port}: {pins}")
        if trace(pins.get("A1"), repeaters) != ("test_mode", True):
            sys.exit(f"equivalence_job: {name} does not select on the inverse of test_mode")
        output = pins["Y"]
        text = MUX_INSTANCE.sub(lambda match: "" if match.group(2) == name else match.group(0), text, count=0)
        token = re.escape(output) + (r"(?=\s)" if output.startswith("\\") else r"\b")
        text = re.sub(r"^\s*wire\s+" + token + r"\s*;\s*$\n?", "", text, flags=re.M)
        text = re.sub(r"\(\s*" + token + r"\s*\)", f"({port})", text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="real folder the check runs in")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", help="folder of hints from synthesis")
    parser.add_argument("--golden", help="a gate netlist to compare with, in place of the RTL")
    parser.add_argument("--libraries", nargs="+", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    folder = arguments.folder
    if os.path.realpath(folder) != os.path.abspath(folder):
        sys.exit(f"equivalence_job: {folder} passes through a symbolic link, which eqcheck refuses")
    inputs = os.path.join(folder, "in")
    with open(arguments.netlist) as source:
        text = set_muxes_functional(strip_scan_outputs(source.read()))
    with open(os.path.join(inputs, "netlist.v"), "w") as target:
        target.write(text)
    if arguments.golden:
        with open(arguments.golden) as source:
            golden = set_muxes_functional(strip_scan_outputs(source.read()))
        with open(os.path.join(inputs, "golden.v"), "w") as target:
            target.write(golden)
    with open(os.path.join(folder, "spa_clock_mux_functional.sv"), "w") as target:
        target.write(FUNCTIONAL_MUX)
    hints = []
    if arguments.hints:
        shutil.copytree(arguments.hints, os.path.join(inputs, "hints"), dirs_exist_ok=True)
        hints = ["in/hints"]

    design = json.load(open(arguments.design))
    clocks = [clock["port"] for clock in design["clocks"] if clock["port"] not in CONSTANTS]
    libraries = []
    for pattern in arguments.libraries:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"equivalence_job: no library matches {pattern}")
        libraries += found

    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    # Two gate netlists read their cells, the SRAMs' too, from the libraries alone.
    if arguments.golden:
        inputs_read = ["  - 'in/golden.v'", "  - 'in/netlist.v'"]
    else:
        inputs_read = ["  - ['in/reference.v', 'in/reference.v.boxes']", "  - ['in/netlist.v', 'in/reference.v.boxes']"]
    job = [
        "input_paths:",
        *inputs_read,
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: dont_care",
        f"coarse_cells: {'false' if arguments.golden else 'true'}",
        f"clock: {quoted(clocks)}",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in CONSTANTS.items()) + "}",
        "control_rule: off",
        "clock_gates: as_enables",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: report.json",
    ]
    if hints:
        job.append(f"hints: {quoted(hints)}")
    with open(os.path.join(folder, "job.yaml"), "w") as output:
        output.write("\n".join(job) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
