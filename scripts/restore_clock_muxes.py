#!/usr/bin/env python3
"""Puts the clock muxes back into a netlist that was synthesized with spa_clock_mux as a
pass-through: every pin on a functional clock port moves to the output of a new mux cell that
selects scan_clk when test_mode is high."""
import re
import sys

# Functional clock port and the RTL's mux instance and clock wire behind it
MUXES = [("core_clk", "u_clk_mux_core", "core_clock"),
         ("emu_clk", "u_clk_mux_emu", "emu_clock"),
         ("tx_clk", "u_clk_mux_tx", "tx_clock")]
MUXES += [(f"rx_clk{lane}", f"gen_lane[{lane}].u_clk_mux_rx", f"gen_lane[{lane}].rx_clock") for lane in range(8)]

# (~test_mode | scan_clk) & (test_mode | func_clk) & (scan_clk | func_clk): the consensus term
# keeps the output steady while test_mode changes with both clocks high.
MUX_CELL = "OA222x2_ASAP7_75t_SL"
INVERTER_CELL = "INVx1_ASAP7_75t_R"
SELECT_N = "clock_mux_select_n"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main(source, target):
    text = open(source).read()
    module_end = text.index("endmodule")
    body, tail = text[:module_end], text[module_end:]
    head_end = body.index(";") + 1
    head, body = body[:head_end], body[head_end:]

    declarations, cells = [f"  wire {SELECT_N};"], []
    cells.append(f"  {INVERTER_CELL} clock_mux_select_inverter (\n    .Y({SELECT_N}),\n    .A(test_mode)\n  );")
    for port, instance, wire in MUXES:
        net = escaped(wire)
        if re.search(re.escape(net.strip()) + r"[\s,;)]", body):
            sys.exit(f"restore_clock_muxes: {wire} is already a net of {source}")
        body, moved = re.subn(r"(\.\w+\()\s*" + re.escape(port) + r"\s*\)", lambda match: f"{match[1]}{net})", body)
        if not moved:
            sys.exit(f"restore_clock_muxes: no pin on {port} in {source}")
        declarations.append(f"  wire {net};")
        cells.append(f"  {MUX_CELL} {escaped(instance + '.mux')}(\n    .Y({net}),\n    .A1({SELECT_N}),\n    .A2(scan_clk),\n"
                     f"    .B1(test_mode),\n    .B2({port}),\n    .C1(scan_clk),\n    .C2({port})\n  );")
        print(f"{port}: {moved} clock pins behind {instance}")

    with open(target, "w") as output:
        output.write(head + "\n" + "\n".join(declarations) + body + "\n".join(cells) + "\n" + tail)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: restore_clock_muxes.py SYNTHESIZED.v OUTPUT.v")
    sys.exit(main(sys.argv[1], sys.argv[2]))
