#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

CHAINS = 16
WINDOW = 128
FLAVOURS = ("R", "L", "SL")
SEQUENTIAL_OUTPUT_DELAY = "0.01"      # ns, in the cell models' time unit
PHYSICAL_CELLS = ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
                  "DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S")


# NETLIST
def read_netlist(path):
    """Returns the ports, the assigns (net to its source) and the instances of a flat netlist."""
    tokens = TOKEN.findall(Path(path).read_text())
    ports = {}
    aliases = {}
    instances = []
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("module", "wire"):
            index = tokens.index(";", index) + 1
        elif word in ("input", "output"):
            end = tokens.index(";", index)
            names = [token for token in tokens[index + 1:end] if token not in (",",)]
            width = 1
            if names[0] == "[":
                width = int(names[1]) - int(names[3]) + 1
                names = names[5:]
            for name in names:
                if width == 1:
                    ports[name] = word
                else:
                    for bit in range(width):
                        ports[f"{name}[{bit}]"] = word
            index = end + 1
        elif word == "assign":
            end = tokens.index(";", index)
            if end != index + 4 or tokens[index + 2] != "=":
                raise ValueError(f"unparsed assign: {' '.join(tokens[index:end + 1])}")
            aliases[tokens[index + 1]] = tokens[index + 3]
            index = end + 1
        elif word == "endmodule":
            break
        else:
            master, name = word, tokens[index + 1]
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    depth = 0
                    index += 2
                    connection = []
                    while True:
                        token = tokens[index]
                        if token == "(":
                            depth += 1
                            if depth > 1:
                                connection.append(token)
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                            connection.append(token)
                        else:
                            connection.append(token)
                        index += 1
                    pins[pin] = connection[0] if len(connection) == 1 else None
                index += 1
            instances.append((master, name, pins))
            index = tokens.index(";", index) + 1
    return ports, aliases, instances


def read_model_outputs(paths):
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.S | re.M):
            pins = set()
            for declaration in re.findall(r"^\s*output\b([^;]*);", body, re.M):
                declaration = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration)
                pins.update(re.findall(r"\w+", declaration))
            outputs[name] = pins
    return outputs


# CELL MODELS
def write_models(source_dir, target_dir):
    """Copies the kit's RVT models under each flavour's names, with a small delay on every flop and
    latch output so that a clock tree of zero-delay buffers cannot race the data it clocks."""
    target_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for source in sorted(source_dir.glob("asap7sc7p5t_*_RVT_*.v")):
        text = source.read_text()
        if "_SEQ_" in source.name:
            text, count = re.subn(r"^(\s*)buf\s*\((QN?),", rf"\1buf #({SEQUENTIAL_OUTPUT_DELAY}) (\2,", text, flags=re.M)
            if count == 0:
                raise ValueError(f"no flop or latch output found in {source}")
        for flavour in FLAVOURS:
            copy = text if flavour == "R" else text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ").replace(
                "_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(").replace("_ASAP7_75t_R;", f"_ASAP7_75t_{flavour};")
            target = target_dir / source.name.replace("_RVT_", f"_{flavour}VT_")
            target.write_text(copy)
            written.append(target)
    empty = [f"module {name}_ASAP7_75t_{flavour};\nendmodule\n" for name in PHYSICAL_CELLS for flavour in FLAVOURS]
    target = target_dir / "physical_cells.v"
    target.write_text("".join(empty))
    written.append(target)
    return written


# CHAIN TRACE
def trace_chains(ports, aliases, instances, outputs):
    drivers = {}
    for master, name, pins in instances:
        for pin in outputs.get(master, ()):
            net = pins.get(pin)
            if net:
                drivers[net] = (master, name, pin, pins)

    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        port_in = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        record = {"chain": chain, "flops": 0, "lockups": 0, "buffers": 0, "inverters": 0,
                  "inversion": 0, "status": "ok", "detail": ""}
        seen = set()
        while True:
            while net in aliases:
                net = aliases[net]
            if net == port_in:
                break
            if net in seen:
                record.update(status="broken", detail=f"loop at {net}")
                break
            seen.add(net)
            # The scan output port itself starts the walk; any other port on the way cuts the chain.
            if (net in ports and net != f"scan_out[{chain}]") or re.fullmatch(r"\d+'[bhd]\w+", net):
                record.update(status="broken", detail=f"reaches {net}")
                break
            if net not in drivers:
                record.update(status="broken", detail=f"{net} has no driver")
                break
            master, name, pin, pins = drivers[net]
            kind = master.split("_")[0]
            if kind.startswith("SDF") and pin == "QN":
                record["flops"] += 1
                record["inversion"] ^= 1
                on_chain.add(name)
                net = pins.get("SI")
            elif kind.startswith(("DLL", "DHL")) and pin == "Q":
                record["lockups"] += 1
                net = pins.get("D")
            elif kind.startswith(("BUF", "HB")):
                record["buffers"] += 1
                net = pins.get("A")
            elif kind.startswith(("INV", "CKINV")):
                record["inverters"] += 1
                record["inversion"] ^= 1
                net = pins.get("A")
            else:
                record.update(status="broken", detail=f"driven by {name} ({master}.{pin})")
                break
            if net is None:
                record.update(status="broken", detail=f"{name} has its chain input open")
                break
        chains.append(record)

    flops = {name for master, name, pins in instances if master.startswith("SDF")}
    return chains, flops - on_chain


# PREPARE
def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("shift.txt", "chains.txt", "files.f"):
        (out / stale).unlink(missing_ok=True)
    models = write_models(Path(arguments.models), out / "models")
    macros = [Path(path) for path in arguments.macro]
    outputs = read_model_outputs(models + macros)
    ports, aliases, instances = read_netlist(arguments.netlist)
    missing = sorted({master for master, name, pins in instances if master not in outputs})
    if missing:
        print("SCAN FAIL: no simulation model for " + " ".join(missing))
        return 2

    chains, off_chain = trace_chains(ports, aliases, instances, outputs)
    with open(out / "chains.txt", "w") as table:
        table.write(f"off_chain {len(off_chain)} {' '.join(sorted(off_chain)[:5])}\n")
        for record in chains:
            table.write("{chain} {flops} {lockups} {buffers} {inverters} {inversion} {status} {detail}\n".format(**record))

    # Cycles: the longest chain, or the even share where a chain did not trace, and two windows.
    flop_count = sum(1 for master, name, pins in instances if master.startswith("SDF"))
    longest = max([record["flops"] for record in chains] + [-(-flop_count // CHAINS)])
    cycles = longest + 2 * WINDOW
    with open(out / "files.f", "w") as files:
        for path in models + macros:
            files.write(f"{Path(path).resolve()}\n")
        files.write(f"{Path(arguments.netlist).resolve()}\n")
        files.write(f"{Path(arguments.testbench).resolve()}\n")
        files.write(f"+cycles={cycles}\n+dump={(out / 'shift.txt').resolve()}\n")
    print(f"netlist {arguments.netlist}: {len(instances)} instances, {flop_count} scan flops, "
          f"{len(off_chain)} on no chain, {cycles} shift cycles")
    return 0


# JUDGE
def read_dump(path):
    inputs = []
    outputs = []
    ended = False
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["END"]:
            ended = True
            break
        if len(fields) != 3 or len(fields[1]) != CHAINS or len(fields[2]) != CHAINS:
            raise ValueError(f"unparsed line in {path}: {line!r}")
        # Bit k of a %b field is the character CHAINS-1-k.
        inputs.append(fields[1][::-1])
        outputs.append(fields[2][::-1])
    if not ended:
        raise ValueError(f"{path} has no END line, so the simulation did not finish")
    return inputs, outputs


def observed_lag(inputs, outputs, chain):
    """Smallest lag and inversion at which the output repeats the input for the rest of the run."""
    cycles = len(inputs)
    stream_in = "".join(row[chain] for row in inputs)
    streams = (stream_in, stream_in.translate(str.maketrans("01", "10")))
    stream_out = "".join(row[chain] for row in outputs)
    for lag in range(0, cycles - WINDOW + 1):
        for inversion in (0, 1):
            if stream_out[lag:] == streams[inversion][:cycles - lag]:
                return lag, inversion
    return None, None


def judge(arguments):
    out = Path(arguments.out)
    try:
        lines = (out / "chains.txt").read_text().splitlines()
        off_chain = int(lines[0].split()[1])
        traced = []
        for line in lines[1:]:
            fields = line.split(maxsplit=7)
            traced.append({"chain": int(fields[0]), "flops": int(fields[1]), "lockups": int(fields[2]),
                           "inversion": int(fields[5]), "status": fields[6],
                           "detail": fields[7] if len(fields) > 7 else ""})
        if len(traced) != CHAINS:
            raise ValueError(f"{len(traced)} chains in chains.txt, not {CHAINS}")
        inputs, outputs = read_dump(out / "shift.txt")
    except (OSError, ValueError, IndexError) as error:
        print(f"SCAN FAIL: {error}")
        return 2

    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'inverts':>7} {'seen after':>10} {'inverted':>8}  result")
    broken = []
    for record in traced:
        lag, inversion = observed_lag(inputs, outputs, record["chain"])
        faults = []
        if record["status"] != "ok":
            faults.append(record["detail"])
        if lag is None:
            faults.append("pattern never seen")
        elif record["status"] == "ok" and (lag != record["flops"] or inversion != record["inversion"]):
            faults.append("length or inversion differs from the netlist")
        result = "broken: " + ", ".join(faults) if faults else "ok"
        if result != "ok":
            broken.append(record["chain"])
        seen = "-" if lag is None else str(lag)
        inverted = "-" if inversion is None else "yes" if inversion else "no"
        print(f"{record['chain']:>5} {record['flops']:>6} {record['lockups']:>7} "
              f"{'yes' if record['inversion'] else 'no':>7} {seen:>10} {inverted:>8}  {result}")
    print(f"{len(inputs)} shift cycles, {off_chain} scan flops on no chain")

    problems = []
    if broken:
        problems.append(f"broken chains: {' '.join(map(str, broken))}")
    if off_chain:
        problems.append(f"{off_chain} scan flops on no chain")
    if problems:
        print(f"SCAN FAIL: {', '.join(problems)}")
        return 1
    print(f"SCAN PASS: {CHAINS} chains shift their pattern through after exactly their length")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--testbench", required=True)
    step.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/verilog/stdcell"))
    step.add_argument("--macro", action="append", default=[])
    step = commands.add_parser("judge")
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else judge(arguments)
    except (OSError, ValueError, IndexError) as error:
        print(f"SCAN FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
