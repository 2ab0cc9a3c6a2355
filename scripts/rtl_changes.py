#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys

# Registers, memories and macro inputs of two elaborated designs (flattened, before any
# optimisation) are compared by the structure of the logic in front of them, back to registers,
# memories, macros and ports, which are known by name. Equal structure is equal function, so a
# register that is not listed keeps its next state; one that is listed may or may not change.

SOURCES = {"$dff", "$adff", "$sdff", "$dffe", "$sdffe", "$adffe", "$dffsr", "$dlatch"}


def load(path):
    design = json.load(open(path))
    top = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        sys.exit(f"{path}: no single top module")
    module = top[0]
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                # The name where a register is declared is the deepest one.
                rank = (not name.startswith("$"), name.count("."), -len(name))
                better = bit not in names or rank > names[bit][2]
                if better:
                    names[bit] = (name, index, rank)
    driver = {}
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            for index, bit in enumerate(info["bits"]):
                driver[bit] = ("PORT", f"{port}[{index}]")
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, port, index)
    return module, names, driver


def signatures(module, names, driver):
    cells = module["cells"]
    memo = {}

    def register_names(cell):
        bits = cell["connections"].get("Q", [])
        named = [names.get(bit) for bit in bits if isinstance(bit, int)]
        return sorted(set(entry[0] for entry in named if entry)) or ["?"]

    def register_name(cell):
        return ",".join(register_names(cell))

    def bit_signature(bit):
        if not isinstance(bit, int):
            return "C" + bit
        source = driver.get(bit)
        if source is None:
            return "U"
        if source[0] == "PORT":
            return "P:" + source[1]
        cell_name, port, index = source
        return cell_signature(cell_name) + f"/{port}{index}"

    def cell_signature(cell_name):
        if cell_name in memo:
            return memo[cell_name]
        cell = cells[cell_name]
        if cell["type"] in SOURCES:
            memo[cell_name] = "R:" + (cell_name if cell_name.startswith("$driver$") else register_name(cell))
            return memo[cell_name]
        if not cell["type"].startswith("$"):
            memo[cell_name] = "M:" + cell_name
            return memo[cell_name]
        memo[cell_name] = "LOOP"
        parts = [cell["type"]]
        for key, value in sorted(cell.get("parameters", {}).items()):
            parts.append(f"{key}={value}")
        for port, bits in sorted(cell["connections"].items()):
            if cell.get("port_directions", {}).get(port) != "output":
                parts.append(port + "(" + ",".join(bit_signature(bit) for bit in bits) + ")")
        memo[cell_name] = hashlib.sha1("|".join(parts).encode()).hexdigest()
        return memo[cell_name]

    points = {}
    for cell_name, cell in cells.items():
        kind = cell["type"]
        inputs = [(port, bits) for port, bits in sorted(cell["connections"].items())
                  if cell.get("port_directions", {}).get(port) != "output"]
        text = "|".join(port + "(" + ",".join(bit_signature(bit) for bit in bits) + ")" for port, bits in inputs)
        if kind in SOURCES:
            own = [cell_name[len("$driver$"):]] if cell_name.startswith("$driver$") else register_names(cell)
            for name in own:
                points["register " + name] = kind + text
        elif kind in ("$memwr_v2", "$memwr", "$meminit_v2", "$meminit"):
            memory = cell["parameters"].get("MEMID", "?")
            key = f"memory {memory} write {cell['parameters'].get('PORTID', cell['parameters'].get('PRIORITY', cell_name))}"
            points[key] = kind + text
        elif not kind.startswith("$"):
            points["macro " + cell_name] = kind + text
    for port, info in module["ports"].items():
        if info["direction"] == "output":
            points["output " + port] = ",".join(bit_signature(bit) for bit in info["bits"])
    return points


def main():
    parser = argparse.ArgumentParser(description="Lists the registers, memories and macros whose input logic differs.")
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    base = signatures(*load(args.base))
    new = signatures(*load(args.new))
    lines = []
    for key in sorted(set(base) | set(new)):
        if key not in base:
            lines.append("new " + key)
        elif key not in new:
            lines.append("dropped " + key)
        elif base[key] != new[key]:
            lines.append("changed " + key)
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + ("\n" if lines else ""))
    print(f"{len(base)} points of the base, {len(new)} of the patched design, {len(lines)} differ")
    for line in lines:
        print(line)


if __name__ == "__main__":
    main()
