#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import re
import sys

import numpy

sys.setrecursionlimit(1000000)

CLOCK_PINS = {"CLK", "clk"}
REUSE_FANOUT = 12
WORDS = 64
BIASES = [0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.05, 0.95, 0.02, 0.98, 0.5, 0.3, 0.7, 0.5]


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([^")\s]+)"?\s*\)', block).group(1)
            pins = {}
            functions = {}
            for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', block):
                rest = block[match.end():match.end() + 3000]
                rest = rest[:re.search(r"\n\s*(pin|bus)\s*\(|$", rest).start()]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                if direction:
                    pins.setdefault(match.group(2), direction.group(1))
                function = re.search(r'(?<![_a-z])function\s*:\s*"([^"]*)"', rest)
                if function and direction and direction.group(1) == "output":
                    functions[match.group(2)] = function.group(1)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", block))
            cells[name] = {"pins": pins, "functions": functions, "sequential": sequential}
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", expression))
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"ZERO", "ONE"})
    code = compile(expression, text, "eval")
    return names, code


def cell_class(cell):
    base = re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", cell)
    return re.sub(r"(x\d+(p\d+)?|xp\d+)(_.*)?$", "", base)


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def register_name(name):
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", clean(name).replace("\\", ""))


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        self.parse(open(path).read())
        self.index()

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def expression(self, tokens, position):
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                part, position = self.expression(tokens, position)
                bits.extend(part)
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            size, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))], position + 1
        name = clean(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            msb = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                lsb = int(tokens[position + 3])
                return [f"{name}[{bit}]" for bit in bit_range(msb, lsb)], position + 5
            return [f"{name}[{msb}]"], position + 3
        if name in self.widths:
            return [f"{name}[{bit}]" for bit in bit_range(*self.widths[name])], position
        return [name], position

    def parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(clean(tokens[position]))
                    position += 1
                position += 1
                for name in names:
                    if width:
                        self.widths[name] = width
                    bits = [f"{name}[{bit}]" for bit in bit_range(*width)] if width else [name]
                    if token == "input":
                        self.inputs.extend(bits)
                    elif token == "output":
                        self.outputs.extend(bits)
            elif token == "assign":
                left, position = self.expression(tokens, position + 1)
                right, position = self.expression(tokens, position + 1)
                for target, source in zip(left, right):
                    self.alias[target] = source
                position += 1
            elif token == "endmodule":
                position += 1
            else:
                cell = token
                name = clean(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        bits = []
                        if tokens[position] != ")":
                            bits, position = self.expression(tokens, position)
                        position += 1
                        pins[pin] = bits
                    else:
                        position += 1
                position += 2
                self.instances[name] = (cell, pins)

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = {}
        for name, (cell, pins) in self.instances.items():
            info = self.library.get(cell)
            if info is None:
                raise SystemExit(f"eco_patch: {self.path}: no Liberty cell {cell} for {name}")
            connected = {}
            for pin, bits in pins.items():
                direction = info["pins"].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_patch: {self.path}: cell {cell} has no pin {pin}")
                named = [(pin, bits[0])] if len(bits) == 1 else \
                    [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                for bit_pin, net in named:
                    net = self.find(net)
                    connected[bit_pin] = net
                    if direction == "output":
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads[net].append((name, bit_pin))
            self.pins[name] = connected
        for port in self.inputs:
            self.driver[self.find(port)] = ("port", port)

    def kind(self, name):
        cell = self.instances[name][0]
        if cell.startswith("fakeram"):
            return "macro"
        if self.library[cell]["sequential"]:
            return "sequential"
        return "gate"

    def input_pins(self, name):
        info = self.library[self.instances[name][0]]
        return sorted(pin for pin in self.pins[name] if info["pins"].get(pin.split("[")[0]) == "input")

    def order(self):
        """Gates in the order of evaluation."""
        order = []
        state = {}
        for root in self.instances:
            if root in state or self.kind(root) != "gate":
                continue
            stack = [(root, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                for pin in self.input_pins(name):
                    driver = self.driver.get(self.pins[name][pin])
                    if driver and driver[0] != "port" and self.kind(driver[0]) == "gate" \
                            and not state.get(driver[0]):
                        stack.append((driver[0], False))
        return order


# SIMULATION
class Simulator:
    def __init__(self, netlist, held):
        self.netlist = netlist
        self.held = held
        self.order = netlist.order()
        self.functions = {}
        for name in self.order:
            cell = netlist.instances[name][0]
            if cell not in self.functions:
                self.functions[cell] = {pin: compile_function(text)
                                        for pin, text in netlist.library[cell]["functions"].items()}
        self.signatures = collections.defaultdict(hashlib.sha1)
        self.ones = collections.Counter()

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if net in ("1'b0", "1'b1"):
            return None
        if driver is None:
            return f"undriven:{net}"
        name, pin = driver
        if name == "port":
            return f"port:{pin}"
        kind = self.netlist.kind(name)
        if kind == "sequential":
            return f"register:{register_name(name)}:{pin}"
        if kind == "macro":
            return f"macro:{name}:{pin}"
        return None

    def run(self, chunk):
        bias = BIASES[chunk % len(BIASES)]
        values = {}
        zero = numpy.zeros(WORDS, dtype=numpy.uint64)
        one = ~zero
        values["1'b0"], values["1'b1"] = zero, one
        for net in self.netlist.driver:
            key = self.leaf_key(net)
            if key is None:
                continue
            if key.startswith("port:") and key[5:] in self.held:
                values[net] = one if self.held[key[5:]] else zero
                continue
            seed = int.from_bytes(hashlib.sha1(f"{key}:{chunk}".encode()).digest()[:8], "little")
            bits = numpy.random.default_rng(seed).random((WORDS, 64)) < bias
            values[net] = numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(WORDS)
        for net in self.netlist.loads:
            if net not in values and self.netlist.driver.get(net) is None:
                values[net] = zero
        for name in self.order:
            cell = self.netlist.instances[name][0]
            pins = self.netlist.pins[name]
            for pin, (names, code) in self.functions[cell].items():
                if pin not in pins:
                    continue
                scope = {input_pin: values[pins[input_pin]] for input_pin in names}
                scope["ZERO"], scope["ONE"] = zero, one
                values[pins[pin]] = numpy.asarray(eval(code, {}, scope), dtype=numpy.uint64)
        for net, value in values.items():
            self.signatures[net].update(value.tobytes())
            self.ones[net] += int(numpy.bitwise_count(value).sum())
        return values

    def signature(self, net):
        return self.signatures[net].hexdigest()


# GROUPS OF THE START
def group_members(def_path, name):
    members = set()
    text = open(def_path).read()
    match = re.search(r"\nGROUPS\s+\d+\s*;(.*?)\nEND GROUPS", text, re.S)
    if not match:
        raise SystemExit(f"eco_patch: {def_path} has no GROUPS section")
    for group in match.group(1).split(";"):
        words = group.split()
        if len(words) >= 2 and words[0] == "-" and words[1] == name:
            members.update(word.replace("\\", "") for word in words[2:] if not word.startswith("+"))
    if not members:
        raise SystemExit(f"eco_patch: {def_path} has no member in group {name}")
    return members


# PATCH
class Patch:
    def __init__(self, new, start, new_simulator, start_simulator, pipe_b, clamps, prefix, vectors):
        self.new, self.start = new, start
        self.new_simulator, self.start_simulator = new_simulator, start_simulator
        self.prefix = prefix
        self.start_registers = {register_name(name): name for name in start.instances
                                if start.kind(name) in ("sequential", "macro")}
        self.cells = []
        self.connections = []
        self.memo = {}
        self.reused = 0
        # Nets of the start that new gates may load: not ports, clamps or port
        # buffers, and an always-on gate never loads a pipe-B net.
        self.twins = {"ao": collections.defaultdict(list), "b": collections.defaultdict(list)}
        self.fanout = {}
        self.depth = {}
        port_nets = {start.find(port) for port in start.inputs + start.outputs}
        for net, (name, pin) in start.driver.items():
            if name == "port" or net in port_nets or name in clamps:
                continue
            if any(load.startswith("port_") or load in clamps for load, _ in start.loads[net]):
                continue
            ones = start_simulator.ones[net]
            if ones == 0 or ones == vectors:
                continue
            domain = "b" if name.replace("\\", "") in pipe_b else "ao"
            signature = start_simulator.signature(net)
            source = ("inst", name, pin)
            self.fanout[source] = len(start.loads[net])
            self.depth[source] = self.repeater_depth(net)
            self.twins[domain][signature].append(source)
            if domain == "ao":
                self.twins["b"][signature].append(source)
        self.vectors = vectors

    def repeater_depth(self, net):
        """Buffers and inverters between a net and the gate that makes its value."""
        depth = 0
        while depth < 50:
            name, pin = self.start.driver.get(net, ("port", None))
            if name == "port" or cell_class(self.start.instances[name][0]) not in ("BUF", "INV", "HB1", "HB2",
                                                                                  "HB3", "HB4", "CKINVDC"):
                return depth
            net = self.start.pins[name][self.start.input_pins(name)[0]]
            depth += 1
        return depth

    def twin(self, signature, domain):
        """The start net with these values nearest the gate that makes them, so
        the earliest copy behind repair buffers, if it has room for another load."""
        candidates = [source for source in self.twins[domain].get(signature, [])
                      if self.fanout[source] < REUSE_FANOUT]
        if not candidates:
            return None
        source = min(candidates, key=lambda source: (self.depth[source], self.fanout[source]))
        self.fanout[source] += 1
        return source

    def port_source(self, port):
        """The nearest copy of an input port behind the start's buffers and
        inverter pairs, since the port's own net feeds its port buffer alone."""
        pending = [(self.start.find(port), False)]
        for _ in range(6):
            following = []
            for net, inverted in pending:
                for load, pin in self.start.loads[net]:
                    kind = cell_class(self.start.instances[load][0])
                    if kind not in ("BUF", "INV", "HB1", "HB2", "HB3", "HB4"):
                        continue
                    output = [bit_pin for bit_pin in self.start.pins[load]
                              if bit_pin not in self.start.input_pins(load)][0]
                    flipped = inverted != (kind == "INV")
                    if not flipped:
                        return ("inst", load, output)
                    following.append((self.start.pins[load][output], flipped))
            pending = following
        raise SystemExit(f"eco_patch: port {port} has no buffered copy in the start")

    def source(self, net, domain, exact=False):
        """A start net, new pin or constant with the values of a net of the new netlist.
        An exact cone reuses no start net by its values: it is copied down to
        registers, macros, port buffers and tie cells."""
        key = (net, domain, exact)
        if key in self.memo:
            return self.memo[key]
        ones = self.new_simulator.ones[net]
        driver = self.new.driver.get(net)
        if net in ("1'b0", "1'b1"):
            result = ("const", net[-1])
        elif driver and driver[0] != "port" and cell_class(self.new.instances[driver[0]][0]) in ("TIEHI", "TIELO"):
            result = ("const", "1" if cell_class(self.new.instances[driver[0]][0]) == "TIEHI" else "0")
        elif not exact and (ones == 0 or ones == self.vectors):
            result = ("const", "1" if ones == self.vectors else "0")
        elif not exact and (twin := self.twin(self.new_simulator.signature(net), domain)) is not None:
            result = twin
            self.reused += 1
        elif driver and driver[0] == "port":
            result = self.port_source(driver[1])
        else:
            name, pin = driver
            if self.new.kind(name) != "gate":
                register = register_name(name)
                if register in self.start_registers:
                    result = ("inst", self.start_registers[register], pin)
                else:
                    result = ("new", clean(name), pin)
            else:
                copy = f"{self.prefix}{domain}_{len(self.cells)}"
                self.memo[key] = ("new", copy, pin)
                self.cells.append((copy, self.new.instances[name][0], domain, name))
                for input_pin in self.new.input_pins(name):
                    self.connections.append((copy, input_pin,
                                             self.source(self.new.pins[name][input_pin], domain, exact)))
                return self.memo[key]
        self.memo[key] = result
        return result


# PATCHED NETLIST
def verilog_name(name, ports):
    if name in ("1'b0", "1'b1") or name in ports:
        return name
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match and match.group(1) in ports:
        return name
    return "\\" + name + " "


def write_netlist(path, start, new, patch, target_sources, registers):
    """The start with the patch applied: new cells and registers, the changed
    inputs moved to their new cones. New registers take the clock of a start
    register of their unit."""
    ports = {re.sub(r"\[\d+\]$", "", port) for port in start.inputs + start.outputs}
    instances = {name: (cell, dict(start.pins[name])) for name, (cell, _) in start.instances.items()}

    def net_of(source):
        kind, name, pin = source
        if kind == "const":
            return f"1'b{name}"
        if kind == "inst":
            net = instances[name][1].get(pin)
            if net is None:
                raise SystemExit(f"eco_patch: start pin {name}/{pin} has no net")
            return net
        return f"eco_{name}_{pin}"

    for copy, cell, domain, origin in patch.cells:
        pins = {pin: f"eco_{copy}_{pin}" for pin in new.pins[origin] if pin not in new.input_pins(origin)}
        instances[copy] = (cell, pins)
    clocks = {}
    for name in start.instances:
        match = re.match(r"^(u_pipe_[ab]\.u_[a-z]+)\.", register_name(name))
        if match and "CLK" in start.pins[name] and start.kind(name) == "sequential":
            clocks.setdefault(match.group(1), start.pins[name]["CLK"])
    for name in registers:
        unit = re.match(r"^(u_pipe_[ab]\.u_[a-z]+)\.", register_name(name)).group(1)
        pins = {pin: f"eco_{clean(name)}_{pin}" for pin in new.pins[name] if pin not in new.input_pins(name)}
        pins["CLK"] = clocks[unit]
        instances[clean(name)] = (new.instances[name][0], pins)
    for copy, pin, source in patch.connections:
        instances[copy][1][pin] = net_of(source)
    for name, pin, source in target_sources:
        instances[name][1][pin] = net_of(source)

    nets = set()
    for cell, pins in instances.values():
        nets.update(pins.values())
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/eco_patch.py: the start with the patch applied.\n")
        handle.write(f"module smilax_bie ({', '.join(sorted(ports))});\n")
        for kind, bits in (("input", start.inputs), ("output", start.outputs)):
            for port in sorted({re.sub(r"\[\d+\]$", "", bit) for bit in bits}):
                width = start.widths.get(port)
                handle.write(f"  {kind} {f'[{width[0]}:{width[1]}] ' if width else ''}{port};\n")
        for net in sorted(nets):
            if net not in ("1'b0", "1'b1") and verilog_name(net, ports).startswith("\\"):
                handle.write(f"  wire {verilog_name(net, ports)};\n")
        for target, source in start.alias.items():
            handle.write(f"  assign {verilog_name(target, ports)} = {verilog_name(start.find(source), ports)};\n")
        for name, (cell, pins) in instances.items():
            buses = collections.defaultdict(dict)
            connections = []
            for pin, net in pins.items():
                match = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if match:
                    buses[match.group(1)][int(match.group(2))] = net
                else:
                    connections.append(f".{pin}({verilog_name(net, ports)})")
            for bus, bits in buses.items():
                connections.append(f".{bus}({{{', '.join(verilog_name(bits[bit], ports) for bit in sorted(bits, reverse=True))}}})")
            handle.write(f"  {cell} \\{name} ({', '.join(connections)});\n")
        handle.write("endmodule\n")


def tcl_word(value):
    return "{" + str(value) + "}"


def tcl_list(items):
    return " ".join(tcl_word(" ".join(tcl_word(part) for part in item)) for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the laid-out start")
    parser.add_argument("--start-def", required=True, help="DEF of the start, for pipe B's members")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl lists for the layout script")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--chunks", type=int, default=16)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--exact", help="registers, one a line, whose cones are copied without reuse")
    parser.add_argument("--netlist", help="the start with the patch applied, for a proof")
    args = parser.parse_args()
    exact = set()
    if args.exact:
        exact = {line.strip() for line in open(args.exact) if line.strip() and not line.startswith("#")}

    library = read_liberty(args.liberty)
    new = Netlist(args.new, library)
    start = Netlist(args.start, library)
    pipe_b = group_members(args.start_def, "PIPE_B")
    clamps = group_members(args.start_def, "CLAMPS")
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}
    print(f"eco_patch: new {len(new.instances)} cells, start {len(start.instances)}, "
          f"{len(pipe_b)} of them in pipe B")

    # SIMULATION
    new_simulator = Simulator(new, held)
    start_simulator = Simulator(start, held)
    for chunk in range(args.chunks):
        new_simulator.run(chunk)
        start_simulator.run(chunk)
    vectors = args.chunks * WORDS * 64
    print(f"eco_patch: {vectors} random vectors in {args.chunks} chunks")

    def differs(new_net, start_net):
        return new_simulator.signature(new_net) != start_simulator.signature(start_net)

    # TARGETS
    patch = Patch(new, start, new_simulator, start_simulator, pipe_b, clamps, args.prefix, vectors)
    targets = []
    registers = []
    for name in sorted(new.instances):
        if new.kind(name) == "gate":
            continue
        register = register_name(name)
        if register not in patch.start_registers:
            registers.append(name)
            continue
        start_name = patch.start_registers[register]
        for pin in new.input_pins(name):
            if pin.split("[")[0] in CLOCK_PINS:
                continue
            if pin not in start.pins[start_name]:
                raise SystemExit(f"eco_patch: {start_name} has no pin {pin}")
            if register in exact or differs(new.pins[name][pin], start.pins[start_name][pin]):
                targets.append((start_name, pin, name))
    changed_outputs = [port for port in new.outputs if differs(new.find(port), start.find(port))]
    if changed_outputs:
        raise SystemExit(f"eco_patch: outputs differ: {changed_outputs[:10]}")

    # CONES
    target_sources = []
    for start_name, pin, name in targets:
        domain = "b" if register_name(name).startswith("u_pipe_b.") else "ao"
        source = patch.source(new.pins[name][pin], domain, register_name(name) in exact)
        target_sources.append((start_name, pin, source))
    register_cells = []
    for name in registers:
        domain = "b" if register_name(name).startswith("u_pipe_b.") else "ao"
        register_cells.append((clean(name), new.instances[name][0], domain, register_name(name)))
        for pin in new.input_pins(name):
            if pin.split("[")[0] not in CLOCK_PINS:
                source = patch.source(new.pins[name][pin], domain, register_name(name) in exact)
                patch.connections.append((clean(name), pin, source))
    unknown = exact - {register_name(name) for name in new.instances if new.kind(name) != "gate"}
    if unknown:
        raise SystemExit(f"eco_patch: exact registers not in the new netlist: {sorted(unknown)[:10]}")
    if args.netlist:
        write_netlist(args.netlist, start, new, patch, target_sources, registers)

    def flat(items):
        return [(first, second, " ".join(source)) for first, second, source in items]

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the new synthesized netlist and the start.\n")
        handle.write(f"set eco_registers [list {tcl_list(register_cells)}]\n")
        handle.write(f"set eco_cells [list {tcl_list(patch.cells)}]\n")
        handle.write(f"set eco_pins [list {tcl_list(flat(patch.connections))}]\n")
        handle.write(f"set eco_targets [list {tcl_list(flat(target_sources))}]\n")
    by_domain = collections.Counter(cell[2] for cell in patch.cells)
    print(f"eco_patch: {len(targets)} changed register and macro inputs, {len(registers)} new registers")
    print(f"eco_patch: {len(patch.cells)} gates copied (always-on {by_domain['ao']}, pipe B {by_domain['b']}), "
          f"{patch.reused} nets of the start reused")
    for start_name, pin, _ in targets:
        print(f"eco_patch: target {start_name} {pin}")


if __name__ == "__main__":
    main()
