#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import random
import re
import sys

# NETLISTS
STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
ELEMENT = re.compile(r"\\\S+\s|[^\s,{}]+")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        self.insts = {}
        self.ports = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.declare(words)
                continue
            if words[0] in KEYWORDS:
                continue
            match = STATEMENT.match(statement)
            if not match:
                sys.exit(f"unparsed statement in {path}: {statement.strip()[:120]}")
            cell, name, body = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if not net:
                    continue
                if net.startswith("{"):
                    elements = [clean(element) for element in ELEMENT.findall(net[1:-1])]
                    for index, element in enumerate(elements):
                        pins[f"{pin}[{len(elements) - 1 - index}]"] = element
                else:
                    pins[pin] = clean(net)
            if cell not in directions:
                sys.exit(f"{path}: cell {cell} of {clean(name)} has no LEF view")
            self.insts[clean(name)] = (cell, pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))
        for name, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                if directions[cell].get(pin) == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"net {net} has two drivers: {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def declare(self, words):
        rest = " ".join(words[1:])
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            bits = range(min(high, low), max(high, low) + 1)
        else:
            names, bits = rest, None
        for name in names.split(","):
            name = clean(name)
            if not name:
                continue
            if bits is None:
                self.ports[name] = words[0]
            else:
                for bit in bits:
                    self.ports[f"{name}[{bit}]"] = words[0]


def read_directions(lef_paths):
    directions = {}
    macro = pin = None
    for path in lef_paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_functions(liberty_paths):
    functions = {}
    cell = pin = None
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for index, name in enumerate(names):
        expression = re.sub(rf"\b{name}\b", f"v[{index}]", expression)
    return names, eval(f"lambda v, mask: ({expression}) & mask")


def read_places(def_path):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = pattern.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


# CELL CLASSES
def is_flop(cell):
    return bool(re.match(r"(DFF|SDF)", cell))


def is_gate(cell):
    return cell.startswith("ICG")


def is_macro(cell):
    return cell.startswith("fakeram")


def is_latch(cell):
    return bool(re.match(r"(DLL|DHL)", cell))


def is_buffer(cell):
    return bool(re.match(r"(BUF|HB\d)", cell))


def is_tie(cell):
    return cell.startswith("TIE")


def is_source(cell):
    return is_flop(cell) or is_gate(cell) or is_macro(cell) or is_latch(cell) or is_tie(cell)


# SIMULATION
# Register states, ports and macro outputs get the same random words in both netlists, and every
# register's next state (its D pin, held where its clock gate is closed), every output port and
# every macro input is compared between them.
def simulate(netlist, functions, compiled, seeds, mask):
    values = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            values[port] = seeds("port:" + port)
    order = []
    pending = {}
    ready = collections.deque()
    for name, (cell, pins) in netlist.insts.items():
        if is_source(cell):
            if is_flop(cell):
                state = seeds("reg:" + name)
                for pin in ("QN", "Q"):
                    if pin in pins:
                        values[pins[pin]] = (~state & mask) if pin == "QN" else state
            elif is_macro(cell) or is_latch(cell):
                for pin, net in pins.items():
                    if functions.get(cell, {}).get(pin) is not None or pin.startswith(("rd_out", "Q")):
                        values[net] = seeds(f"out:{name}/{pin}")
            elif is_tie(cell):
                for pin, net in pins.items():
                    values[net] = mask if pin == "H" else 0
            elif is_gate(cell):
                values[pins["GCLK"]] = 0
            continue
        inputs = [net for pin, net in pins.items() if pin in compiled[cell][1]]
        pending[name] = inputs
    # Topological order by the nets that each cell waits for.
    waiting = collections.defaultdict(list)
    count = {}
    for name, inputs in pending.items():
        missing = [net for net in set(inputs) if net not in values]
        count[name] = len(missing)
        for net in missing:
            waiting[net].append(name)
        if not missing:
            ready.append(name)
    while ready:
        name = ready.popleft()
        cell, pins = netlist.insts[name]
        for pin, (input_names, function) in compiled[cell][0].items():
            if pin not in pins:
                continue
            result = function([values.get(pins.get(input_name), 0) for input_name in input_names], mask)
            net = pins[pin]
            values[net] = result
            for waiter in waiting.pop(net, []):
                count[waiter] -= 1
                if count[waiter] == 0:
                    ready.append(waiter)
    stuck = [name for name, left in count.items() if left > 0]
    return values, stuck


def gate_enable(netlist, name, values, mask):
    enable = mask
    net = netlist.insts[name][1].get("CLK")
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PORT":
            break
        cell, pins = netlist.insts[driver[0]]
        if is_gate(cell):
            enable &= values.get(pins.get("ENA"), 0)
            net = pins["CLK"]
        elif re.match(r"(BUF|HB)", cell):
            net = pins["A"]
        else:
            break
    return enable


def clock_root(netlist, name):
    net = netlist.insts[name][1].get("CLK")
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return net
        if driver[0] == "PORT":
            return driver[1]
        cell = netlist.insts[driver[0]][0]
        if re.match(r"(BUF|INV|CKINV|HB)", cell):
            net = netlist.insts[driver[0]][1]["A"]
        elif is_gate(cell):
            net = netlist.insts[driver[0]][1]["CLK"]
        else:
            return driver[0]
    return None


def main():
    parser = argparse.ArgumentParser(description="Plans a functional ECO on a routed layout from two synthesized netlists.")
    parser.add_argument("--base", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-pairs", required=True, help="plain flop and scan twin, pairs separated by spaces")
    parser.add_argument("--changes", required=True, help="registers whose RTL logic differs, from rtl_changes.py")
    parser.add_argument("--scan-reach", type=float, default=60.0, help="um from a new flop to the links it may join")
    parser.add_argument("--gate-sinks", type=int, default=12, help="most registers behind one new clock gate")
    parser.add_argument("--leaf-sinks", type=int, default=3, help="most new sinks on one clock leaf net")
    parser.add_argument("--words", type=int, default=2048, help="random states in the cross-check")
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    libs = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    directions = read_directions(lefs)
    functions = read_functions(libs)
    base = Netlist(args.base, directions)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)
    places = read_places(args.def_path)
    words = args.scan_pairs.split()
    scan_twin = dict(zip(words[0::2], words[1::2]))
    report = []

    compiled = {}
    for netlist in (base, new, layout):
        for name, (cell, pins) in netlist.insts.items():
            if cell in compiled or is_source(cell):
                continue
            outputs = {}
            inputs = set()
            for pin, text in functions.get(cell, {}).items():
                names, function = compile_function(text)
                outputs[pin] = (names, function)
                inputs.update(names)
            if not outputs and any(direction == "OUTPUT" for direction in directions[cell].values()):
                sys.exit(f"cell {cell} of {name} has no function in Liberty")
            compiled[cell] = (outputs, inputs)

    # COMPARISON
    mask = (1 << args.words) - 1
    draws = {}

    def seeds(key):
        if key not in draws:
            draws[key] = random.Random(key).getrandbits(args.words)
        return draws[key]

    base_values, base_stuck = simulate(base, functions, compiled, seeds, mask)
    new_values, new_stuck = simulate(new, functions, compiled, seeds, mask)
    if base_stuck or new_stuck:
        sys.exit(f"cells never evaluated (a loop?): {(base_stuck + new_stuck)[:10]}")

    def next_state(netlist, values, name):
        pins = netlist.insts[name][1]
        data = values.get(pins.get("D"), 0)
        state = seeds("reg:" + name)
        enable = gate_enable(netlist, name, values, mask)
        return (enable & data) | (~enable & state & mask), enable

    base_flops = {name for name, (cell, _) in base.insts.items() if is_flop(cell)}
    new_flops = {name for name, (cell, _) in new.insts.items() if is_flop(cell)}
    # The RTL comparison names the registers whose logic changed; every other register must keep
    # its next state in the random states too, or the plan stops.
    listed = set()
    for line in open(args.changes):
        kind, what, name = line.split(None, 2)
        name = name.strip()
        if kind == "dropped" or what != "register":
            sys.exit(f"the RTL comparison reports '{line.strip()}', which this ECO does not plan for")
        listed.add(name)

    def rtl_name(name):
        stem = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
        while True:
            if stem in listed:
                return stem
            shorter = re.sub(r"\[\d+\]$", "", stem)
            if shorter == stem:
                return None
            stem = shorter

    changed = []
    differ = []
    for name in sorted(base_flops & new_flops):
        before, enable_before = next_state(base, base_values, name)
        after, enable_after = next_state(new, new_values, name)
        if rtl_name(name):
            changed.append(name)
        elif before != after:
            differ.append(name)
    if differ:
        sys.exit(f"{len(differ)} registers that the RTL comparison keeps change in the random states: {differ[:10]}")
    # A register that the new synthesis left out although its RTL is unchanged stays in the layout
    # as it is, with the logic around it.
    dropped = sorted(base_flops - new_flops)
    for name in dropped:
        if rtl_name(name):
            sys.exit(f"the patched netlist drops the changed register {name}")
    added_flops = sorted(new_flops - base_flops)
    for port, direction in new.ports.items():
        if direction == "output" and port in base.ports:
            if base_values.get(port) != new_values.get(port) and port.split("[")[0] not in ("scan_out",):
                sys.exit(f"output {port} changes function; an ECO of a port's logic is not planned for")
    for name, (cell, pins) in new.insts.items():
        if is_macro(cell):
            for pin, net in pins.items():
                if directions[cell].get(pin) != "OUTPUT" and pin != "clk":
                    if base_values.get(base.insts[name][1].get(pin)) != new_values.get(net):
                        sys.exit(f"macro input {name}/{pin} changes function; not planned for")
    report.append(f"registers of the base that the patched synthesis leaves out and the layout keeps: {', '.join(dropped) or 'none'}")
    report.append(f"compared {len(base_flops & new_flops)} registers over {args.words} random states: "
                  f"{len(changed)} change their next state, {len(added_flops)} are new")
    for name in changed:
        report.append(f"  changed {name}")

    # CONES TO BRING IN
    # Each changed or new register takes its next state from the patched netlist's own cone, back
    # to registers, ports and macros.
    copies = {}
    net_names = {}
    edits = []
    positions_wanted = []
    tie_count = 0

    def layout_net_of(kind, name, pin):
        if name not in layout.insts:
            sys.exit(f"{name} is not in the layout")
        net = layout.insts[name][1].get(pin)
        if net is None:
            sys.exit(f"{name}/{pin} has no net in the layout")
        return net

    def port_net(port):
        loads = layout.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "PORT" and is_buffer(layout.insts[loads[0][0]][0]):
            return layout.insts[loads[0][0]][1]["Y"]
        return port

    def bring(net):
        """The layout net that carries this net of the patched netlist, copying its cone if needed."""
        if net in net_names:
            return net_names[net]
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"net {net} of the patched netlist has no driver")
        if driver[0] == "PORT":
            result = ("net", port_net(driver[1]))
        else:
            name, pin = driver
            cell, pins = new.insts[name]
            if is_tie(cell):
                result = ("tie", "H" if pin == "H" else "L")
            elif is_flop(cell) or is_macro(cell) or is_latch(cell):
                if name in layout.insts:
                    result = ("net", layout_net_of("source", name, pin))
                else:
                    result = ("net", "eco_" + net)
            elif is_gate(cell):
                sys.exit(f"a data cone reaches the clock gate {name}")
            else:
                copy = "eco_" + name
                result = ("net", "eco_" + net)
                net_names[net] = result
                if copy not in copies:
                    copies[copy] = (cell, {})
                    for other_pin, other_net in pins.items():
                        if directions[cell].get(other_pin) == "OUTPUT":
                            copies[copy][1][other_pin] = ("net", "eco_" + other_net)
                            net_names.setdefault(other_net, ("net", "eco_" + other_net))
                    for other_pin, other_net in pins.items():
                        if directions[cell].get(other_pin) != "OUTPUT":
                            copies[copy][1][other_pin] = bring(other_net)
        net_names[net] = result
        return result

    def qn_net(name):
        if name in layout.insts:
            return layout.insts[name][1]["QN"]
        output = new.insts[name][1].get("QN")
        return "eco_" + output if output else f"eco_qn_{name}"

    register_edits = []
    for name in changed + added_flops:
        register_edits.append((name, bring(new.insts[name][1]["D"])))

    # CLOCKS OF THE CHANGED AND NEW REGISTERS
    # A register takes the clock gate of the patched netlist. A gate of the layout whose registers
    # all change to one new enable keeps its place in the tree and takes that enable. Where only some
    # of a gate's registers change, or a free register gains an enable, a new gate beside the old one
    # takes the same clock and the changed registers. New registers hang, behind a new gate where
    # they have one, on the nearest leaf of their domain.
    def direct_gate(netlist, name):
        driver = netlist.driver.get(netlist.insts[name][1].get("CLK"))
        if driver and driver[0] != "PORT" and is_gate(netlist.insts[driver[0]][0]):
            return driver[0]
        return None

    def group_of(gate):
        return re.sub(r"_copy\d+$", "", gate)

    gate_copies = collections.defaultdict(list)
    for name, (cell, pins) in layout.insts.items():
        if is_gate(cell):
            gate_copies[group_of(name)].append(name)
    rewired_gates = []        # (layout gate, enable source)
    new_gates = []            # (name, clock net or None, domain, enable source, registers)
    moves = []                # (register, clock net)
    by_group = collections.defaultdict(lambda: collections.defaultdict(list))
    free_changed = collections.defaultdict(list)
    for name in changed:
        gate = direct_gate(new, name)
        enable = new.insts[gate][1]["ENA"] if gate else None
        layout_gate = direct_gate(layout, name)
        if layout_gate:
            by_group[group_of(layout_gate)][enable].append(name)
        elif enable:
            free_changed[(layout.insts[name][1]["CLK"], enable)].append(name)
    for group, by_enable in sorted(by_group.items()):
        sinks = set()
        for gate in gate_copies[group]:
            sinks.update(load[0] for load in layout.loads.get(layout.insts[gate][1]["GCLK"], []))
        if len(by_enable) == 1 and None not in by_enable and sinks == set(next(iter(by_enable.values()))):
            enable = next(iter(by_enable))
            for gate in gate_copies[group]:
                rewired_gates.append((gate, bring(enable)))
            continue
        for enable, names in by_enable.items():
            for gate in sorted(set(direct_gate(layout, name) for name in names)):
                members = [name for name in names if direct_gate(layout, name) == gate]
                clock = layout.insts[gate][1]["CLK"]
                if enable is None:
                    moves.extend((name, clock) for name in members)
                else:
                    new_gates.append((f"eco_gate_{len(new_gates)}", clock, None, bring(enable), members))
    for (clock, enable), names in sorted(free_changed.items()):
        new_gates.append((f"eco_gate_{len(new_gates)}", None, clock_root(layout, names[0]), bring(enable), names))
    by_new_gate = collections.defaultdict(list)
    for name in added_flops:
        by_new_gate[direct_gate(new, name)].append(name)
    for gate, names in sorted(by_new_gate.items(), key=lambda item: str(item[0])):
        if gate is None:
            continue
        if gate in layout.insts:
            sys.exit(f"new registers {names[:3]} sit behind the kept gate {gate}; not planned for")
        new_gates.append((f"eco_gate_{len(new_gates)}", None, clock_root(new, names[0]),
                          bring(new.insts[gate][1]["ENA"]), names))
    leaf_wanted = [name for name in by_new_gate.get(None, [])]

    # Output nets of the copied cells and the new registers.
    new_nets = set()
    for copy, (cell, pins) in copies.items():
        for pin, source in pins.items():
            if source[0] == "net" and source[1].startswith("eco_"):
                new_nets.add(source[1])
    for name in added_flops:
        new_nets.add(qn_net(name))

    # CELLS OF THE LAYOUT LEFT WITHOUT LOADS
    # After the changed registers take their new cones, logic that fed only their old ones is
    # dead; it is removed, with the buffers and clock gate copies behind it.
    disconnected = set()
    for name, data in register_edits:
        if name in layout.insts:
            disconnected.add((name, "D"))
    for gate, source in rewired_gates:
        disconnected.add((gate, "ENA"))
    for name, clock in moves:
        disconnected.add((name, "CLK"))
    for gate, clock, domain, source, names in new_gates:
        disconnected.update((name, "CLK") for name in names if name in layout.insts)
    loads = {net: [load for load in members if (load[0], load[1]) not in disconnected]
             for net, members in layout.loads.items()}
    dead = set()
    work = collections.deque(set(net for name, pin in disconnected for net in [layout.insts[name][1][pin]]))
    while work:
        net = work.popleft()
        if loads.get(net):
            continue
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "PORT":
            continue
        name = driver[0]
        cell, pins = layout.insts[name]
        if name in dead or is_flop(cell) or is_macro(cell) or is_latch(cell):
            continue
        outputs = [other for pin, other in pins.items() if directions[cell].get(pin) == "OUTPUT"]
        if any(loads.get(other) for other in outputs):
            continue
        dead.add(name)
        for pin, other in pins.items():
            if directions[cell].get(pin) != "OUTPUT":
                loads[other] = [load for load in loads.get(other, []) if load[0] != name]
                work.append(other)

    # CLOCKS AND SCAN OF THE LAYOUT
    leaves = collections.defaultdict(list)
    gate_inputs = collections.defaultdict(list)
    enables = collections.defaultdict(list)
    domain_of = {}
    for name, (cell, pins) in layout.insts.items():
        if name in places and (is_flop(cell) or is_gate(cell)):
            enables[is_gate(cell)].append((places[name], pins.get("SE")))
        if is_gate(cell) and name in places:
            gate_inputs[clock_root(layout, name)].append((places[name], pins["CLK"]))
        if not is_flop(cell):
            continue
        domain_of[name] = clock_root(layout, name)
        driver = layout.driver.get(pins.get("CLK"))
        if driver and driver[0] != "PORT" and not is_gate(layout.insts[driver[0]][0]) and name in places:
            leaves[domain_of[name]].append((places[name], pins["CLK"]))

    previous = {}
    for name, (cell, pins) in layout.insts.items():
        if not (cell.startswith("SDF") or cell.startswith("DLL")):
            continue
        net = pins.get("SI") if cell.startswith("SDF") else pins.get("D")
        while True:
            driver = layout.driver.get(net)
            if driver is None:
                previous[name] = ("NONE", net)
                break
            if driver[0] == "PORT":
                previous[name] = ("PORT", driver[1])
                break
            driver_cell = layout.insts[driver[0]][0]
            if is_buffer(driver_cell) or driver_cell.startswith("INV"):
                net = layout.insts[driver[0]][1]["A"]
                continue
            if driver_cell.startswith("DLL"):
                previous[name] = ("LATCH", driver[0])
            elif driver_cell.startswith("SDF"):
                previous[name] = ("FLOP", driver[0])
            else:
                sys.exit(f"scan input of {name} comes from {driver[0]} ({driver_cell})")
            break
    following = {source: name for name, (kind, source) in previous.items() if kind in ("FLOP", "LATCH")}
    chain_of = {}
    lengths = {}
    for name, (kind, source) in previous.items():
        if kind != "PORT":
            continue
        chain = int(re.search(r"\[(\d+)\]", source).group(1))
        current, count = name, 0
        while current is not None:
            if layout.insts[current][0].startswith("SDF"):
                chain_of[current] = chain
                count += 1
            current = following.get(current)
        lengths[chain] = count
    if len(lengths) != args.chains or len(chain_of) != sum(1 for cell, _ in layout.insts.values() if cell.startswith("SDF")):
        sys.exit(f"traced {len(lengths)} chains holding {len(chain_of)} scan flops in the layout")
    before_lengths = dict(lengths)

    # PLACES OF THE NEW CELLS
    # Each new cell starts at the mean place of the kept cells it connects to and moves to the mean
    # of all its neighbours; clock, scan and wide nets do not pull.
    members = collections.defaultdict(set)
    new_cells = dict(copies)
    for name in added_flops:
        new_cells[name] = (scan_twin[new.insts[name][0]], {})
    def layout_members(net):
        result = [load[0] for load in layout.loads.get(net, []) if load[0] != "PORT"]
        driver = layout.driver.get(net)
        if driver and driver[0] != "PORT":
            result.append(driver[0])
        return result
    pull = collections.defaultdict(list)
    for copy, (cell, pins) in copies.items():
        for pin, source in pins.items():
            if source[0] == "net":
                pull[source[1]].append(copy)
    for name, data in register_edits:
        if data[0] == "net":
            pull[data[1]].append(name)
        if name in added_flops:
            pull[qn_net(name)].append(name)
            output = new.insts[name][1].get("QN")
            if output:
                for load in new.loads.get(output, []):
                    if load[0] != "PORT":
                        pull["eco_" + output].append("eco_" + load[0] if ("eco_" + load[0]) in copies else load[0])
    neighbours = collections.defaultdict(set)
    for net, cells in pull.items():
        group = set(cells)
        if not net.startswith("eco_"):
            group.update(layout_members(net))
        if len(group) > 24:
            continue
        for cell in group:
            neighbours[cell].update(group - {cell})
    position = {}
    def place_of(cell):
        if cell in position:
            return position[cell]
        if cell in places and cell not in new_cells:
            return places[cell]
        return None
    for _ in range(80):
        for cell in new_cells:
            points = [place_of(other) for other in neighbours[cell]]
            points = [point for point in points if point is not None]
            if points:
                position[cell] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    # A cell tied only to other unplaced new cells (a synchronizer's second stage, say) starts at
    # the mean of the placed new cells and is drawn to its own neighbours.
    if position:
        centre = (sum(x for x, _ in position.values()) / len(position), sum(y for _, y in position.values()) / len(position))
        for cell in new_cells:
            position.setdefault(cell, centre)
        for _ in range(40):
            for cell in new_cells:
                points = [place_of(other) for other in neighbours[cell]]
                points = [point for point in points if point is not None]
                if points:
                    position[cell] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    unplaced = [cell for cell in new_cells if cell not in position]
    if unplaced:
        sys.exit("new cells with no placed neighbour: " + ", ".join(unplaced[:10]))

    def nearest(entries, point):
        return min(entries, key=lambda entry: abs(entry[0][0] - point[0]) + abs(entry[0][1] - point[1]))[1]

    # EDIT LIST
    out = open(args.edits, "w")
    out.write("# Written by scripts/eco_plan.py from the base, patched and routed netlists.\n")
    for name in sorted(dead):
        out.write(f"eco_remove {{{name}}}\n")
    for net in sorted(new_nets):
        out.write(f"eco_net {{{net}}}\n")
    for cell_name in sorted(new_cells):
        cell = new_cells[cell_name][0]
        x, y = position[cell_name]
        out.write(f"eco_add {{{cell_name}}} {cell} {x / 1000:.3f} {y / 1000:.3f}\n")

    def emit(inst, pin, source):
        nonlocal tie_count
        if source[0] == "net":
            out.write(f"eco_connect {{{inst}}} {pin} {{{source[1]}}}\n")
        elif source[0] == "tie":
            tie_count += 1
            out.write(f"eco_tie {{{inst}}} {pin} {source[1]} eco_tie_{tie_count}\n")
        else:
            sys.exit(f"no source for {inst}/{pin}")

    for copy, (cell, pins) in sorted(copies.items()):
        for pin, source in sorted(pins.items()):
            emit(copy, pin, source)
    used = set()
    inserted = {}
    leaf_load = collections.Counter()

    # A new flop hangs on a leaf net beside flops, and a new gate on a net that feeds other gates,
    # so each sits at the depth of the tree that the builder balanced for its kind.
    def leaf_for(domain, point, kind=leaves):
        if not kind.get(domain):
            sys.exit(f"no free leaf of {domain}")
        # At most a few new sinks on one leaf net, so that its delay and its flops' skew hardly move.
        free = [entry for entry in kind[domain] if leaf_load[entry[1]] < args.leaf_sinks]
        if not free:
            sys.exit(f"every leaf of {domain} has {args.leaf_sinks} new sinks")
        leaf = nearest(free, point)
        leaf_load[leaf] += 1
        return leaf

    for name, data in register_edits:
        emit(name, "D", data)
        point = position.get(name) or places[name]
        if name in added_flops:
            output_net = qn_net(name)
            out.write(f"eco_connect {{{name}}} QN {{{output_net}}}\n")
            out.write(f"eco_connect {{{name}}} SE {{{nearest(enables[False], point)}}}\n")
            domain = clock_root(new, name)
            # New flops join a chain between two flops of their domain that follow each other.
            options = []
            for follower, (kind, source) in previous.items():
                if kind != "FLOP" or follower in used or follower not in places:
                    continue
                if domain_of.get(follower) != domain or domain_of.get(source) != domain:
                    continue
                fx, fy = places[follower]
                options.append((abs(fx - point[0]) + abs(fy - point[1]), follower))
            # Of the links within reach the shortest chain takes it, so the chains stay as even as
            # short hops allow; every scan input is bounded like a crossing in functional mode.
            if not options:
                sys.exit(f"no scan link of domain {domain} for {name}")
            nearest_distance = min(options)[0]
            reach = max(nearest_distance + 20000, args.scan_reach * 1000)
            distance, follower = min((option for option in options if option[0] <= reach),
                                     key=lambda option: (lengths[chain_of[option[1]]], option[0]))
            used.add(follower)
            inserted[follower] = name
            lengths[chain_of[follower]] += 1
            out.write(f"eco_connect {{{name}}} SI {{{layout.insts[follower][1]['SI']}}}\n")
            out.write(f"eco_connect {{{follower}}} SI {{{output_net}}}\n")

    # CHAIN BALANCE
    # The new flops lengthen the chains over the host interface. Chains lie side by side along the
    # strip in the order of their numbers, so each pair of neighbours exchanges a stretch of flops
    # at two places where they pass close by. At each place two flops of one domain swap their scan
    # inputs, which costs two short hops, and the chain from each scan input still ends at its own
    # scan output.
    sequences = {}
    for name, (kind, source) in previous.items():
        if kind != "PORT":
            continue
        chain = int(re.search(r"\[(\d+)\]", source).group(1))
        sequence, current = [], name
        while current is not None:
            if current in inserted:
                sequence.append(inserted[current])
            sequence.append(current)
            current = following.get(current)
        sequences[chain] = sequence
    target = sum(lengths.values()) // len(lengths)
    extra = sum(lengths.values()) - target * len(lengths)
    swaps = []
    swapped = set()
    for chain in sorted(sequences)[:-1]:
        wanted = target + (1 if chain < extra else 0)
        transfer = lengths[chain] - wanted
        if transfer == 0:
            continue
        left, right = sequences[chain], sequences[chain + 1]

        def places_of(sequence):
            result = []
            count = 0
            for index, name in enumerate(sequence):
                is_scan = layout.insts.get(name, new.insts.get(name, ("",)))[0].startswith("SDF") or name in added_flops
                if index > 0 and is_scan and name in places and name not in added_flops and name not in swapped \
                        and sequence[index - 1] in places and sequence[index - 1] not in added_flops \
                        and previous.get(name) == ("FLOP", sequence[index - 1]) \
                        and domain_of.get(name) == domain_of.get(sequence[index - 1]):
                    result.append((index, count, name))
                if is_scan:
                    count += 1
            return result

        grid = collections.defaultdict(list)
        for index, count, name in places_of(right):
            x, y = places[name]
            grid[(x // 15000, y // 15000)].append((index, count, name))
        pairs = []
        for index, count, name in places_of(left):
            x, y = places[name]
            for cell_x in (x // 15000 - 1, x // 15000, x // 15000 + 1):
                for cell_y in (y // 15000 - 1, y // 15000, y // 15000 + 1):
                    for other in grid.get((cell_x, cell_y), []):
                        ox, oy = places[other[2]]
                        if abs(ox - x) + abs(oy - y) <= 15000 and domain_of[other[2]] == domain_of[name]:
                            pairs.append(((index, count, name), other, abs(ox - x) + abs(oy - y)))
        by_offset = collections.defaultdict(list)
        for pair in pairs:
            by_offset[pair[0][1] - pair[1][1]].append(pair)
        best = None
        for first in pairs:
            for second in by_offset.get(first[0][1] - first[1][1] + transfer, []):
                if second[0][0] > first[0][0] and second[1][0] > first[1][0]:
                    size = second[0][0] - first[0][0] + second[1][0] - first[1][0]
                    if best is None or size < best[0]:
                        best = (size, first, second)
        if best is None:
            sys.exit(f"chains {chain} and {chain + 1} have no two places to exchange {transfer} flops")
        _, first, second = best
        (p1, _, a1), (q1, _, b1), _ = first
        (p2, _, a2), (q2, _, b2), _ = second
        sequences[chain] = left[:p1] + right[q1:q2] + left[p2:]
        sequences[chain + 1] = right[:q1] + left[p1:p2] + right[q2:]
        for a, b in ((a1, b1), (a2, b2)):
            swaps.append((a, b))
            swapped.update((a, b))
        for index in (chain, chain + 1):
            lengths[index] = sum(1 for name in sequences[index]
                                 if name in added_flops or layout.insts[name][0].startswith("SDF"))
    for a, b in swaps:
        net_a, net_b = layout.insts[a][1]["SI"], layout.insts[b][1]["SI"]
        out.write(f"eco_connect {{{a}}} SI {{{net_b}}}\n")
        out.write(f"eco_connect {{{b}}} SI {{{net_a}}}\n")
    report.append(f"chain balance: {len(swaps)} pairs of neighbouring flops swap their scan inputs")

    for name in leaf_wanted:
        out.write(f"eco_connect {{{name}}} CLK {{{leaf_for(clock_root(new, name), position[name])}}}\n")
    for gate, source in rewired_gates:
        emit(gate, "ENA", source)
    for name, clock in moves:
        out.write(f"eco_connect {{{name}}} CLK {{{clock}}}\n")
    # A new gate drives at most a dozen registers, the nearest together, like the gate copies that
    # the tree step makes; one gate on 32 spread registers came 12 ps later than any other sink.
    split = []
    for gate, clock, domain, source, names in new_gates:
        ordered = sorted(names, key=lambda name: (position.get(name) or places[name])[0])
        count = -(-len(ordered) // args.gate_sinks)
        for index in range(count):
            part = ordered[index * len(ordered) // count:(index + 1) * len(ordered) // count]
            split.append((f"eco_gate_{len(split)}", clock, domain, source, part))
    new_gates = split
    for gate, clock, domain, source, names in new_gates:
        points = [position.get(name) or places[name] for name in names]
        point = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        size = 1 if len(names) <= 3 else 2 if len(names) <= 8 else 3 if len(names) <= 12 else 4
        out.write(f"eco_add {{{gate}}} ICGx{size}_ASAP7_75t_SL {point[0] / 1000:.3f} {point[1] / 1000:.3f}\n")
        out.write(f"eco_net {{{gate}_clock}}\n")
        out.write(f"eco_connect {{{gate}}} GCLK {{{gate}_clock}}\n")
        emit(gate, "ENA", source)
        out.write(f"eco_connect {{{gate}}} SE {{{nearest(enables[True], point)}}}\n")
        if clock is None:
            clock = leaf_for(domain, point, gate_inputs)
        out.write(f"eco_connect {{{gate}}} CLK {{{clock}}}\n")
        for name in names:
            out.write(f"eco_connect {{{name}}} CLK {{{gate}_clock}}\n")
    out.close()

    removed_base = sum(1 for name in dead if name in base.insts)
    report.append(f"clock gates: {len(rewired_gates)} take a new enable, {len(new_gates)} new, "
                  f"{len(moves)} registers move to their gate's clock, {len(leaf_wanted)} new registers on free leaves")
    report.append(f"cells added {len(new_cells) + len(new_gates)} (registers {len(added_flops)}, cone copies {len(copies)}, gates {len(new_gates)}), "
                  f"ties {tie_count}, layout cells removed {len(dead)} ({removed_base} of the base netlist)")
    report.append("chain lengths before: " + " ".join(str(before_lengths[chain]) for chain in sorted(before_lengths)))
    report.append("chain lengths after:  " + " ".join(str(lengths[chain]) for chain in sorted(lengths)))
    report.append(f"chain spread before {max(before_lengths.values()) - min(before_lengths.values())}, "
                  f"after {max(lengths.values()) - min(lengths.values())}")
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
