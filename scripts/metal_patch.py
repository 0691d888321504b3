#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as base  # noqa: E402

ENDPOINT_LIMIT = 64
CONE_DEPTH = 12
CHAIN_LIMIT = 500
REPEATERS = ("BUF", "INV", "HB1", "HB2", "HB3", "HB4", "CKINVDC")

# Spare kinds of the mapper's generic gates, with the kit cell's pins in the generic pins' order.
SPARE_GATES = {
    "$_NOT_": ("inv", ["A"]),
    "$_BUF_": ("buf", ["A"]),
    "$_NAND_": ("nand2", ["A", "B"]),
    "$_NOR_": ("nor2", ["A", "B"]),
    "$_AOI3_": ("aoi21", ["A1", "A2", "B"]),
    "$_OAI3_": ("oai21", ["A1", "A2", "B"]),
}
GENERIC_PINS = {"$_NOT_": ["A"], "$_BUF_": ["A"], "$_NAND_": ["A", "B"], "$_NOR_": ["A", "B"],
                "$_AOI3_": ["A", "B", "C"], "$_OAI3_": ["A", "B", "C"]}


def fail(message):
    raise SystemExit(f"metal_patch: {message}")


# LAYOUT OF THE START
def read_def(path):
    text = open(path).read()
    match = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    places = {}
    for item in match.group(1).split(";"):
        words = item.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if place:
            places[name] = (int(place.group(1)), int(place.group(2)), words[2])
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return places, units


def read_chains(path):
    chains = collections.OrderedDict()
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            chains[fields[1]] = []
        elif fields[0] == "flop":
            chains[fields[1]].append(fields[3].replace("\\", ""))
        else:
            fail(f"{path}: unreadable line: {line.strip()}")
    return chains


# SIMULATION WITH STORED VALUES
# Random vectors miss decodes of wide buses, so the proof's counterexamples of
# earlier rounds come in as extra chunks: each leaf that a witness names keeps
# its value in most vectors of its chunk, and the other leaves are random.
WITNESS_KEEP = 0.85


def read_witnesses(paths):
    witnesses = []
    for path in paths:
        report = json.load(open(path))
        for point in (report.get("diagnosis") or {}).get("failing") or []:
            if point.get("leaves"):
                witnesses.append(point["leaves"])
    return witnesses


def witness_key(netlist, leaf):
    """The simulator's key of a witness leaf, and whether its net carries the complement."""
    if ":" not in leaf:
        return f"port:{leaf}", False
    name, pin = leaf.rsplit(":", 1)
    name = base.clean(name)
    if name in netlist.instances and netlist.kind(name) == "macro":
        return f"macro:{name}:{pin}", False
    outputs = [output for output in netlist.pins.get(name, {}) if output not in netlist.input_pins(name)] \
        if name in netlist.instances else ["QN"]
    output = "QN" if "QN" in outputs else (outputs[0] if outputs else "QN")
    # The proof gives the value of the register's output pin.
    return f"register:{base.register_name(name)}:{output}", False


class Values:
    def __init__(self, netlist, held, chunks, witnesses=()):
        self.simulator = base.Simulator(netlist, held)
        runs = [self.simulator.run(chunk) for chunk in range(chunks)]
        for index, witness in enumerate(witnesses):
            runs.append(self.run_witness(netlist, held, index, witness))
        self.values = {net: numpy.concatenate([run[net] for run in runs]) for net in runs[0]}
        self.ones = ~numpy.zeros_like(next(iter(self.values.values())))

    def run_witness(self, netlist, held, index, witness):
        simulator = self.simulator
        keys = {}
        for leaf, value in witness.items():
            key, inverted = witness_key(netlist, leaf)
            keys[key] = bool(value) != inverted
        zero = numpy.zeros(base.WORDS, dtype=numpy.uint64)
        one = ~zero
        values = {"1'b0": zero, "1'b1": one}
        for net in netlist.driver:
            key = simulator.leaf_key(net)
            if key is None:
                continue
            if key.startswith("port:") and key[5:] in held:
                values[net] = one if held[key[5:]] else zero
                continue
            seed = int.from_bytes(base.hashlib.sha1(f"{key}:witness:{index}".encode()).digest()[:8], "little")
            draw = numpy.random.default_rng(seed).random((base.WORDS, 64))
            bits = draw < 0.5
            if key in keys:
                bits = (draw < WITNESS_KEEP) == keys[key]
            values[net] = numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(base.WORDS)
        for net in netlist.loads:
            if net not in values and netlist.driver.get(net) is None:
                values[net] = zero
        for name in simulator.order:
            cell = netlist.instances[name][0]
            pins = netlist.pins[name]
            for pin, (names, code) in simulator.functions[cell].items():
                if pin not in pins:
                    continue
                scope = {input_pin: values[pins[input_pin]] for input_pin in names}
                scope["ZERO"], scope["ONE"] = zero, one
                values[pins[pin]] = numpy.asarray(eval(code, {}, scope), dtype=numpy.uint64)
        for net, value in values.items():
            simulator.signatures[net].update(value.tobytes())
            simulator.ones[net] += int(numpy.bitwise_count(value).sum())
        return values

    def __getitem__(self, net):
        return self.values[net]


class Start:
    """The start netlist with its gate order, cones and the values of every net."""

    def __init__(self, netlist, values):
        self.netlist = netlist
        self.values = values
        self.position = {name: index for index, name in enumerate(values.simulator.order)}
        self.output_nets = {netlist.find(port) for port in netlist.outputs}
        self.output = {}
        for name in netlist.instances:
            for pin, net in netlist.pins[name].items():
                if pin not in netlist.input_pins(name):
                    self.output[name] = (pin, net)

    def driver_gate(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "port" or self.netlist.kind(driver[0]) != "gate":
            return None
        return driver[0]

    def fanin(self, net, depth):
        nets = {net: 0}
        pending = [net]
        while pending:
            current = pending.pop()
            gate = self.driver_gate(current)
            if gate is None or nets[current] >= depth:
                continue
            for pin in self.netlist.input_pins(gate):
                source = self.netlist.pins[gate][pin]
                if source not in nets:
                    nets[source] = nets[current] + 1
                    pending.append(source)
        return nets

    def fanout(self, net):
        """Gates behind a net in evaluation order, and the endpoints they reach."""
        gates = set()
        endpoints = set()
        pending = [net]
        seen = {net}
        while pending:
            current = pending.pop()
            if current in self.output_nets:
                endpoints.add(("port", current))
            for load, pin in self.netlist.loads[current]:
                if self.netlist.kind(load) != "gate":
                    endpoints.add((load, pin))
                    continue
                if load in gates:
                    continue
                gates.add(load)
                output = self.output[load][1]
                if output not in seen:
                    seen.add(output)
                    pending.append(output)
        return sorted(gates, key=lambda name: self.position[name]), endpoints

    def propagate(self, gates, overrides):
        values = dict(overrides)
        simulator = self.values.simulator
        for name in gates:
            cell = self.netlist.instances[name][0]
            pins = self.netlist.pins[name]
            for pin, (names, code) in simulator.functions[cell].items():
                if pin not in pins:
                    continue
                scope = {input_pin: values.get(pins[input_pin], self.values.values.get(pins[input_pin]))
                         for input_pin in names}
                scope["ZERO"], scope["ONE"] = 0 * self.values.ones, self.values.ones
                values[pins[pin]] = numpy.asarray(eval(code, {}, scope), dtype=numpy.uint64)
        return values


# RECTIFICATION
# A changed register input is mended at one net of its start cone, which takes
# a gate of that net and a new register's output, or of those and one more
# start net. The net is chosen so that every endpoint behind it then has the
# values of the new netlist.
def literals(new_signals):
    for name, value in new_signals.items():
        yield (name, False), ~value
        yield (name, True), value


def find_net(matrix, names, must_one, must_zero, allowed):
    if not must_one.any() and not must_zero.any():
        return None
    hits = []
    for inverted in (False, True):
        ones = (matrix & must_one) == must_one if not inverted else (matrix & must_one) == 0
        zeros = (matrix & must_zero) == 0 if not inverted else (matrix & must_zero) == must_zero
        match = numpy.flatnonzero(ones.all(axis=1) & zeros.all(axis=1) & allowed)
        hits.extend((names[index], inverted) for index in match)
    return hits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the routed start")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--chains", required=True, help="scan chains of the start")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True, help="folder for the mapping of the patch")
    parser.add_argument("--out", required=True, help="Tcl lists for the layout script")
    parser.add_argument("--netlist", required=True, help="the start with the patch applied, for a proof")
    parser.add_argument("--report", required=True, help="spares used, for the run record")
    parser.add_argument("--chunks", type=int, default=16)
    parser.add_argument("--witness", nargs="*", default=[], help="proof reports of earlier rounds")
    parser.add_argument("--exact", help="registers, one a line, whose inputs are copied without reuse")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"])
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    library = base.read_liberty(args.liberty)
    new = base.Netlist(args.new, library)
    start = base.Netlist(args.start, library)
    places, units = read_def(args.start_def)
    pipe_b = base.group_members(args.start_def, "PIPE_B")
    clamps = base.group_members(args.start_def, "CLAMPS")
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}
    print(f"metal_patch: new {len(new.instances)} cells, start {len(start.instances)}")

    witnesses = read_witnesses(args.witness)
    new_values = Values(new, held, args.chunks, witnesses)
    start_values = Values(start, held, args.chunks, witnesses)
    top = Start(start, start_values)
    vectors = (args.chunks + len(witnesses)) * base.WORDS * 64
    exact = set()
    if args.exact:
        exact = {line.strip() for line in open(args.exact) if line.strip() and not line.startswith("#")}
    print(f"metal_patch: {vectors} vectors, {len(witnesses)} chunks of them around witnesses of earlier proofs")

    def domain_of(name):
        return "b" if name.replace("\\", "") in pipe_b else "ao"

    # TARGETS AND NEW REGISTERS
    start_registers = {base.register_name(name): name for name in start.instances
                       if start.kind(name) in ("sequential", "macro")}
    targets = []
    new_registers = []
    for name in sorted(new.instances):
        if new.kind(name) == "gate":
            continue
        register = base.register_name(name)
        if register not in start_registers:
            new_registers.append(name)
            continue
        start_name = start_registers[register]
        for pin in new.input_pins(name):
            if pin.split("[")[0] in base.CLOCK_PINS:
                continue
            new_net = new.pins[name][pin]
            start_net = start.pins[start_name][pin]
            if not numpy.array_equal(new_values[new_net], start_values[start_net]):
                targets.append((start_name, pin, new_net))
    changed = [port for port in new.outputs
               if not numpy.array_equal(new_values[new.find(port)], start_values[start.find(port)])]
    if changed:
        fail(f"outputs differ: {changed[:10]}")
    if any(new.kind(name) != "sequential" for name in new_registers):
        fail("a new macro cannot be built from spares")
    print(f"metal_patch: {len(targets)} changed register inputs, {len(new_registers)} new registers")

    # New registers are spare flops, whose only output is QN.
    new_signals = {}
    for name in new_registers:
        pins = new.pins[name]
        output = [pin for pin in pins if pin not in new.input_pins(name)]
        if output != ["QN"]:
            fail(f"new register {name} has outputs {output}, not QN alone")
        new_signals[name] = ~new_values[pins["QN"]]

    # All start nets as a matrix, for the search of a second input.
    net_names = [net for net in start_values.values if net not in ("1'b0", "1'b1")]
    matrix = numpy.stack([start_values[net] for net in net_names])
    net_domain = numpy.array([domain_of(start.driver.get(net, ("port", None))[0]) == "b"
                              for net in net_names])

    remaining = {(name, pin): net for name, pin, net in targets}
    fixes = []

    def care(net, gates, endpoints):
        """Values that the net must take at each endpoint behind it, or None."""
        forced = {level: top.propagate(gates, {net: start_values.ones * level}) for level in (0, 1)}
        need_one = numpy.zeros_like(start_values.ones)
        need_zero = numpy.zeros_like(start_values.ones)
        fixed = []
        for load, pin in endpoints:
            end_net = pin if load == "port" else start.pins[load][pin]
            wanted = new_values[remaining[(load, pin)]] if (load, pin) in remaining else start_values[end_net]
            low = forced[0].get(end_net, start_values[end_net])
            high = forced[1].get(end_net, start_values[end_net])
            low_differs = low ^ wanted
            high_differs = high ^ wanted
            if (low_differs & high_differs).any():
                return None
            need_one |= low_differs & ~high_differs
            need_zero |= high_differs & ~low_differs
            if (load, pin) in remaining:
                fixed.append((load, pin))
        if not fixed or (need_one & need_zero).any():
            return None
        return need_one, need_zero, fixed

    def single(value, need_one, need_zero):
        for literal, signal in literals(new_signals):
            for form, result in (("and", value & signal), ("or", value | signal)):
                if ((result & need_zero) == 0).all() and ((result & need_one) == need_one).all():
                    return form, literal
        return None

    def double(net, value, need_one, need_zero, domain, behind):
        allowed = ~net_domain if domain == "ao" else numpy.ones(len(net_names), dtype=bool)
        for literal, signal in literals(new_signals):
            if not (need_one & ~value & ~signal).any() and not (need_zero & value).any():
                hits = find_net(matrix, net_names, need_one & ~value, need_zero & signal, allowed)
                hits = [hit for hit in hits or [] if hit[0] not in behind and hit[0] != net]
                if hits:
                    return "or_and", literal, hits
            if not (need_one & ~value).any() and not (need_zero & value & signal).any():
                hits = find_net(matrix, net_names, need_one & ~signal, need_zero & value, allowed)
                hits = [hit for hit in hits or [] if hit[0] not in behind and hit[0] != net]
                if hits:
                    return "and_or", literal, hits
        return None

    while remaining:
        depth = {}
        for (name, pin) in remaining:
            for net, level in top.fanin(start.pins[name][pin], CONE_DEPTH).items():
                depth[net] = min(level, depth.get(net, level))
        options = []
        for net in sorted(depth, key=lambda net: (depth[net], net)):
            driver = start.driver.get(net, ("port", None))[0]
            if driver == "port" or net in ("1'b0", "1'b1") or start.kind(driver) == "macro" \
                    or driver in clamps:
                continue
            gates, endpoints = top.fanout(net)
            if len(endpoints) > ENDPOINT_LIMIT or any(load == "port" for load, _ in endpoints):
                continue
            needs = care(net, gates, endpoints)
            if needs is None:
                continue
            options.append((net, gates, endpoints) + needs)
        best = None
        for net, gates, endpoints, need_one, need_zero, fixed in options:
            found = single(start_values[net], need_one, need_zero)
            if found:
                score = (-len(fixed), len(endpoints) - len(fixed), depth[net], net)
                if best is None or score < best[0]:
                    best = (score, net, found[0], found[1], None, gates, fixed)
        if best is None:
            for net, gates, endpoints, need_one, need_zero, fixed in options:
                behind = {top.output[name][1] for name in gates}
                found = double(net, start_values[net], need_one, need_zero,
                               domain_of(start.driver[net][0]), behind)
                if found:
                    score = (-len(fixed), len(endpoints) - len(fixed), depth[net], net)
                    if best is None or score < best[0]:
                        best = (score, net, found[0], found[1], found[2], gates, fixed)
                    if len(fixed) == len(remaining):
                        break
        if best is None:
            # A third input: net | (literal & first & second), with both from
            # the cones of the unit's registers, where decodes are shared.
            unit_names = {base.register_name(name).rsplit(".", 1)[0] for name, _ in remaining}
            pool = {}
            for name in start.instances:
                if start.kind(name) == "sequential" and base.register_name(name).rsplit(".", 1)[0] in unit_names \
                        and "D" in start.pins[name]:
                    pool.update(top.fanin(start.pins[name]["D"], 6))
            pool = [net for net in pool if net in start_values.values and net not in ("1'b0", "1'b1")]
            pool_matrix = numpy.stack([start_values[net] for net in pool])
            for net, gates, endpoints, need_one, need_zero, fixed in options:
                value = start_values[net]
                behind = {top.output[name][1] for name in gates}
                for literal, signal in literals(new_signals):
                    if (need_one & ~value & ~signal).any() or (need_zero & value).any():
                        continue
                    must_one = need_one & ~value
                    must_zero = need_zero & signal
                    if not must_one.any():
                        continue
                    covering = []
                    for inverted in (False, True):
                        rows = pool_matrix if not inverted else ~pool_matrix
                        hits = numpy.flatnonzero(((rows & must_one) == must_one).all(axis=1))
                        covering.extend((pool[index], inverted, rows[index]) for index in hits
                                        if pool[index] not in behind and pool[index] != net)
                    pair = None
                    for first in range(len(covering)):
                        for second in range(first + 1, len(covering)):
                            if not (covering[first][2] & covering[second][2] & must_zero).any():
                                pair = (covering[first][:2], covering[second][:2])
                                break
                        if pair:
                            break
                    if pair:
                        score = (-len(fixed), len(endpoints) - len(fixed), depth[net], net)
                        if best is None or score < best[0]:
                            best = (score, net, "or_and2", literal, [pair], gates, fixed)
                        break
        if best is None:
            fail(f"no net mends {sorted(remaining)[:6]}")
        score, net, form, literal, hits, gates, fixed = best
        domain = domain_of(start.driver[net][0])
        other = None
        if form == "or_and2":
            other = hits[0]
        elif hits:
            # The second input nearest the mended net's driver.
            anchor = places.get(start.driver[net][0], (0, 0, None))

            def distance(hit):
                driver = start.driver.get(hit[0], ("port", None))[0]
                place = places.get(driver, anchor)
                return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]), len(start.loads[hit[0]])
            other = min(hits, key=distance)
        behind = {top.output[name][1] for name in gates}
        fixes.append({"net": net, "domain": domain, "form": form, "literal": literal, "other": other,
                      "fixed": fixed, "behind": behind})
        signal = new_signals[literal[0]] if literal[1] else ~new_signals[literal[0]]
        value = start_values[net]
        if form == "and":
            mended = value & signal
        elif form == "or":
            mended = value | signal
        elif form == "or_and2":
            first, second = [start_values[item[0]] if not item[1] else ~start_values[item[0]] for item in other]
            mended = value | (signal & first & second)
        else:
            second = start_values[other[0]] if not other[1] else ~start_values[other[0]]
            mended = value | (signal & second) if form == "or_and" else value & (signal | second)
        start_values.values.update(top.propagate(gates, {net: mended}))
        for key in fixed:
            del remaining[key]
        others = [] if other is None else (list(other) if form == "or_and2" else [other])
        print(f"metal_patch: {net} {form} {'' if literal[1] else '~'}{base.register_name(literal[0])}"
              f"{''.join(' with ' + ('~' if item[1] else '') + item[0] for item in others)}"
              f" mends {', '.join(base.register_name(name) + '/' + pin for name, pin in fixed)}")

    # NEW REGISTERS' INPUTS
    # Copied from the new netlist down to start nets of equal values, as for
    # the functional ECO, and mapped onto spare gates below.
    patch = base.Patch(new, start, new_values.simulator, start_values.simulator, pipe_b, clamps, "copy_", vectors)
    mended_nets = set().union(*[fix["behind"] | {fix["net"]} for fix in fixes]) if fixes else set()
    for domain in patch.twins:
        for signature in patch.twins[domain]:
            patch.twins[domain][signature] = [source for source in patch.twins[domain][signature]
                                              if start.pins[source[1]].get(source[2]) not in mended_nets]
    register_inputs = {}
    for name in new_registers:
        domain = "b" if base.register_name(name).startswith("u_pipe_b.") else "ao"
        register_inputs[name] = (domain, patch.source(new.pins[name]["D"], domain, base.register_name(name) in exact))

    # LOGIC FOR THE MAPPING
    # One module a domain: leaves are start nets and the new registers' QN, the
    # outputs are the mended nets and the new registers' D.
    leaves = {}
    modules = {"ao": {"assigns": [], "outputs": {}}, "b": {"assigns": [], "outputs": {}}}

    def leaf(kind, name, pin, domain):
        key = (kind, name, pin)
        label = leaves.setdefault(key, f"leaf_{len(leaves)}")
        return label

    def start_leaf(net, domain):
        driver = start.driver.get(net)
        if driver is None:
            fail(f"start net {net} has no driver")
        if driver[0] == "port":
            source = patch.port_source(driver[1])
            return leaf(*source, domain)
        return leaf("inst", driver[0], driver[1], domain)

    def signal_leaf(name, domain):
        return leaf("new", base.clean(name), "QN", domain)

    for index, fix in enumerate(fixes):
        module = modules[fix["domain"]]
        value = start_leaf(fix["net"], fix["domain"])
        register, positive = fix["literal"]
        signal = f"~{signal_leaf(register, fix['domain'])}" if positive else signal_leaf(register, fix["domain"])
        if fix["form"] == "or_and2":
            terms = [("~" if item[1] else "") + start_leaf(item[0], fix["domain"]) for item in fix["other"]]
            expression = f"{value} | ({signal} & {terms[0]} & {terms[1]})"
        elif fix["other"]:
            second = start_leaf(fix["other"][0], fix["domain"])
            second = f"~{second}" if fix["other"][1] else second
            expression = f"{value} | ({signal} & {second})" if fix["form"] == "or_and" \
                else f"{value} & ({signal} | {second})"
        else:
            expression = f"{value} & {signal}" if fix["form"] == "and" else f"{value} | {signal}"
        module["outputs"][f"mend_{index}"] = expression

    copies = {}
    for copy, cell, domain, origin in patch.cells:
        copies[copy] = (cell, domain, origin)
    connections = collections.defaultdict(dict)
    for copy, pin, source in patch.connections:
        connections[copy][pin] = source

    def source_expression(source, domain):
        if source[0] == "const":
            return f"1'b{source[1]}"
        kind, name, pin = source
        if kind == "inst":
            return leaf("inst", name, pin, domain)
        if name in copies:
            return f"w_{name}_{pin}"
        return signal_leaf(name, domain)

    for copy, (cell, domain, origin) in copies.items():
        functions = library[cell]["functions"]
        for pin, text in functions.items():
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            for input_pin in sorted(connections[copy], key=len, reverse=True):
                expression = re.sub(rf"\b{re.escape(input_pin)}\b",
                                    source_expression(connections[copy][input_pin], domain), expression)
            modules[domain]["assigns"].append((f"w_{copy}_{pin}", expression))
    for name, (domain, source) in register_inputs.items():
        modules[domain]["outputs"][f"d_{base.clean(name)}"] = source_expression(source, domain)

    # MAPPING ONTO SPARE KINDS
    mapped = {}
    for domain, module in modules.items():
        if not module["outputs"]:
            continue
        used = sorted(set(re.findall(r"leaf_\d+", " ".join(
            [expression for _, expression in module["assigns"]] + list(module["outputs"].values())))))
        outputs = {name: f"out_{index}" for index, name in enumerate(module["outputs"])}
        path = os.path.join(args.work, f"patch_{domain}.v")
        with open(path, "w") as handle:
            handle.write(f"module patch_{domain} ({', '.join(used + list(outputs.values()))});\n")
            for name in used:
                handle.write(f"  input {name};\n")
            for name in outputs.values():
                handle.write(f"  output {name};\n")
            for wire, expression in module["assigns"]:
                handle.write(f"  wire {wire} = {expression};\n")
            for name, expression in module["outputs"].items():
                handle.write(f"  assign {outputs[name]} = {expression};\n")
            handle.write("endmodule\n")
        result = os.path.join(args.work, f"patch_{domain}.json")
        script = (f"read_verilog {path}; synth -flatten -top patch_{domain}; "
                  f"abc -g NAND,NOR,AOI3,OAI3; opt_clean -purge; write_json {result}")
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0:
            fail(f"mapping of domain {domain} failed: {run.stderr[-2000:]}")
        mapped[domain] = (json.load(open(result))["modules"][f"patch_{domain}"], outputs)

    # SPARE CELLS
    spares = collections.defaultdict(list)
    for name, (x, y, cell) in places.items():
        match = re.match(r"^spare_(ao|b)_(\d+)_([a-z0-9]+)$", name)
        if match and match.group(3) != "tie":
            spares[(match.group(1), match.group(3))].append(name)
    if not spares:
        fail(f"{args.start_def} has no spare cells")
    spare_inputs = {}
    for name in start.instances:
        if name.startswith("spare_"):
            spare_inputs[name] = {pin: net for pin, net in start.pins[name].items()
                                  if pin in start.input_pins(name)}
    for name, pins in spare_inputs.items():
        for pin, net in pins.items():
            driver = start.driver.get(net, ("port", None))[0]
            if not driver.startswith("spare_") or not driver.endswith("_tie"):
                fail(f"spare {name} pin {pin} is on {net}, not on its group's tie")
            if top.output.get(name, (None, None))[1] in start.loads and start.loads[top.output[name][1]]:
                fail(f"spare {name} already drives a load")

    def point(name):
        x, y, _ = places[name.replace("\\", "")]
        return x, y

    leaf_key = {label: key for key, label in leaves.items()}

    def leaves_kind(source):
        return leaf_key[source[1]][0] if source and source[0] == "leaf" else None

    # Cells of the mapped logic: generic gates, leaves and outputs by bit.
    cells = []
    bit_source = {}
    for domain, (module, outputs) in mapped.items():
        for port, info in module["ports"].items():
            if info["direction"] == "input":
                bit_source[(domain, info["bits"][0])] = ("leaf", port)
        for cell_name, info in module["cells"].items():
            if info["type"] not in SPARE_GATES:
                fail(f"mapping left a {info['type']} in domain {domain}")
            output_bit = info["connections"]["Y"][0]
            index = len(cells)
            cells.append({"domain": domain, "type": info["type"],
                          "inputs": [info["connections"][pin][0] for pin in GENERIC_PINS[info["type"]]]})
            bit_source[(domain, output_bit)] = ("cell", index)

    # A spare flop drives weakly, so each new register's loads read it through
    # an always-on spare buffer next to it. Pipe-B gates read that buffer
    # through a pipe-B spare buffer, which splits the long way into the fence.
    for name in new_registers:
        label = leaves.get(("new", base.clean(name), "QN"))
        if label is None:
            continue
        buffer = len(cells)
        cells.append({"domain": "ao", "type": "$_BUF_", "inputs": [("leaf", label)]})
        for domain, (module, outputs) in mapped.items():
            for port, info in module["ports"].items():
                if info["direction"] != "input" or bit_source.get((domain, info["bits"][0])) != ("leaf", label):
                    continue
                if domain == "ao":
                    bit_source[(domain, info["bits"][0])] = ("cell", buffer)
                else:
                    cells.append({"domain": "b", "type": "$_BUF_", "inputs": [("cell", buffer)]})
                    bit_source[(domain, info["bits"][0])] = ("cell", len(cells) - 1)

    outputs_of = {}
    for domain, (module, outputs) in mapped.items():
        for name, port in outputs.items():
            bit = module["ports"][port]["bits"][0]
            outputs_of[(domain, name)] = bit_source.get((domain, bit), ("const", bit))

    def leaf_point(label):
        kind, name, pin = leaf_key[label]
        if kind == "inst":
            return point(name)
        return None

    # Fixed points of each cell: start cells it reads, and the loads of the mended nets.
    anchors = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for bit in cell["inputs"]:
            source = bit if isinstance(bit, tuple) else bit_source.get((cell["domain"], bit))
            if source and source[0] == "leaf" and leaf_point(source[1]):
                anchors[index].append(leaf_point(source[1]))
    for index, fix in enumerate(fixes):
        source = outputs_of[(fix["domain"], f"mend_{index}")]
        if source[0] == "cell":
            for load, pin in start.loads[fix["net"]]:
                anchors[source[1]].append(point(load))

    # Spare flops first: each takes the free spare flop nearest its logic.
    assigned = {}
    taken = set()
    flops = {}
    for name in new_registers:
        domain = register_inputs[name][0]
        source = outputs_of[(domain, f"d_{base.clean(name)}")]
        # The register sits at the mean of the fixed points of the patch cells
        # within three steps of its input and output.
        label = leaves.get(("new", base.clean(name), "QN"))
        links = collections.defaultdict(set)
        for index, cell in enumerate(cells):
            for bit in cell["inputs"]:
                other = bit if isinstance(bit, tuple) else bit_source.get((cell["domain"], bit))
                if other and other[0] == "cell":
                    links[index].add(other[1])
                    links[other[1]].add(index)
        reached = {index for index, cell in enumerate(cells) if ("leaf", label) in
                   [bit if isinstance(bit, tuple) else bit_source.get((cell["domain"], bit))
                    for bit in cell["inputs"]]}
        if source[0] == "cell":
            reached.add(source[1])
        for _ in range(3):
            reached |= {other for index in reached for other in links[index]}
        points = [place for index in sorted(reached) for place in anchors[index]]
        if not points:
            fail(f"new register {name} has no logic to place it by")
        center = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        free = [spare for spare in spares[(domain, "sdff")] if spare not in taken]
        spare = min(free, key=lambda spare: abs(point(spare)[0] - center[0]) + abs(point(spare)[1] - center[1]))
        taken.add(spare)
        flops[name] = spare

    # Gates in rounds: a cell's place is the mean of its fixed points and of its
    # assigned neighbours; the cell with the most fixed points is placed first.
    neighbours = collections.defaultdict(set)
    for index, cell in enumerate(cells):
        for bit in cell["inputs"]:
            source = bit if isinstance(bit, tuple) else bit_source.get((cell["domain"], bit))
            if source and source[0] == "cell":
                neighbours[index].add(source[1])
                neighbours[source[1]].add(index)
            elif source and source[0] == "leaf":
                kind, name, pin = leaf_key[source[1]]
                if kind == "new":
                    register = [r for r in new_registers if base.clean(r) == name][0]
                    anchors[index].append(point(flops[register]))
    for name in new_registers:
        domain = register_inputs[name][0]
        source = outputs_of[(domain, f"d_{base.clean(name)}")]
        if source[0] == "cell":
            anchors[source[1]].append(point(flops[name]))
    while len(assigned) < len(cells):
        def known(index):
            points = list(anchors[index]) + [point(assigned[other]) for other in neighbours[index]
                                             if other in assigned]
            return points
        index = max((index for index in range(len(cells)) if index not in assigned),
                    key=lambda index: (len(known(index)), -index))
        points = known(index)
        if not points:
            fail(f"mapped cell {index} has no place")
        center = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        kind = SPARE_GATES[cells[index]["type"]][0]
        kinds = ["inv", "inv2"] if kind == "inv" else [kind]
        free = [spare for option in kinds for spare in spares[(cells[index]["domain"], option)]
                if spare not in taken]
        if not free:
            fail(f"no free spare {kind} in domain {cells[index]['domain']}")
        spare = min(free, key=lambda spare: abs(point(spare)[0] - center[0]) + abs(point(spare)[1] - center[1]))
        taken.add(spare)
        assigned[index] = spare

    # REFINEMENT
    # Moves and swaps of spares of the same kind while they shorten the patch's
    # wire, as the sum of its nets' half perimeters.
    def kinds_of(item):
        if item[0] == "flop":
            return ("sdff",), register_inputs[item[1]][0]
        kind = SPARE_GATES[cells[item[1]]["type"]][0]
        return (("inv", "inv2") if kind == "inv" else (kind,)), cells[item[1]]["domain"]

    place_of = {("cell", index): spare for index, spare in assigned.items()}
    place_of.update({("flop", name): spare for name, spare in flops.items()})
    nets = collections.defaultdict(lambda: ([], set()))
    for index, cell in enumerate(cells):
        for bit in cell["inputs"]:
            source = bit if isinstance(bit, tuple) else bit_source.get((cell["domain"], bit))
            if source is None:
                continue
            if source[0] == "cell":
                nets[("cell", source[1])][1].update({("cell", source[1]), ("cell", index)})
            elif leaf_key[source[1]][0] == "new":
                register = [r for r in new_registers if base.clean(r) == leaf_key[source[1]][1]][0]
                nets[("flop", register)][1].update({("flop", register), ("cell", index)})
            elif leaf_point(source[1]):
                nets[("leaf", source[1])][0].append(leaf_point(source[1]))
                nets[("leaf", source[1])][1].add(("cell", index))
    for index, fix in enumerate(fixes):
        source = outputs_of[(fix["domain"], f"mend_{index}")]
        if source[0] == "cell":
            nets[("cell", source[1])][0].extend(point(load) for load, _ in start.loads[fix["net"]])
            nets[("cell", source[1])][1].add(("cell", source[1]))
    for name in new_registers:
        source = outputs_of[(register_inputs[name][0], f"d_{base.clean(name)}")]
        if source[0] == "cell":
            nets[("cell", source[1])][1].update({("cell", source[1]), ("flop", name)})
        elif source[0] == "leaf" and leaf_point(source[1]):
            nets[("leaf", source[1])][0].append(leaf_point(source[1]))
            nets[("leaf", source[1])][1].add(("flop", name))
    nets_of = collections.defaultdict(list)
    for key, (fixed_points, movers) in nets.items():
        for mover in movers:
            nets_of[mover].append(key)

    # The next-state logic of a new register starts at the end of the write
    # decode, the patch's least slack, so its nets weigh four times.
    weight = collections.defaultdict(lambda: 1)
    pending = [key for key, (fixed_points, movers) in nets.items()
               if any(mover[0] == "flop" for mover in movers) and key[0] != "flop"]
    while pending:
        key = pending.pop()
        if weight[key] == 4:
            continue
        weight[key] = 4
        if key[0] == "cell":
            for bit in cells[key[1]]["inputs"]:
                source = bit if isinstance(bit, tuple) else bit_source.get((cells[key[1]]["domain"], bit))
                if source and source[0] == "cell":
                    pending.append(("cell", source[1]))
                elif source and source[0] == "leaf" and leaf_key[source[1]][0] != "new":
                    weight[("leaf", source[1])] = 4

    def net_cost(key):
        fixed_points, movers = nets[key]
        points = list(fixed_points) + [point(place_of[mover]) for mover in movers]
        if len(points) < 2:
            return 0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return weight[key] * (max(xs) - min(xs) + max(ys) - min(ys))

    def cost_of(movers):
        return sum(net_cost(key) for key in {key for mover in movers for key in nets_of[mover]})

    owner = {spare: mover for mover, spare in place_of.items()}
    for _ in range(30):
        improved = False
        for mover in sorted(place_of, key=str):
            if mover[0] == "cell" and cells[mover[1]]["type"] == "$_BUF_":
                continue
            kinds, domain = kinds_of(mover)
            best_move = None
            for kind in kinds:
                for candidate in spares[(domain, kind)]:
                    current = place_of[mover]
                    if candidate == current:
                        continue
                    other = owner.get(candidate)
                    if other is not None and kinds_of(other) != (kinds, domain):
                        continue
                    involved = [mover] + ([other] if other else [])
                    before = cost_of(involved)
                    place_of[mover] = candidate
                    if other:
                        place_of[other] = current
                    gain = before - cost_of(involved)
                    place_of[mover] = current
                    if other:
                        place_of[other] = candidate
                    if gain > 0 and (best_move is None or gain > best_move[0]):
                        best_move = (gain, candidate, other)
            if best_move:
                gain, candidate, other = best_move
                current = place_of[mover]
                place_of[mover] = candidate
                owner[candidate] = mover
                if other:
                    place_of[other] = current
                    owner[current] = other
                else:
                    del owner[current]
                improved = True
        if not improved:
            break
    # Each buffer then takes the free spare buffer of its domain nearest its driver.
    for mover in sorted(place_of, key=lambda mover: (cells[mover[1]]["domain"] != "ao", str(mover))
                        if mover[0] == "cell" else (True, str(mover))):
        if mover[0] != "cell" or cells[mover[1]]["type"] != "$_BUF_":
            continue
        kind, name = cells[mover[1]]["inputs"][0]
        if kind == "leaf":
            register = [r for r in new_registers if base.clean(r) == leaf_key[name][1]][0]
            here = point(place_of[("flop", register)])
        else:
            here = point(place_of[("cell", name)])
        domain = cells[mover[1]]["domain"]
        free = [spare for spare in spares[(domain, "buf")] if owner.get(spare) in (None, mover)]
        loads = [point(place_of[other]) for other in nets[("cell", mover[1])][1] if other != mover]

        def reach(spare):
            # The pipe-B buffer splits the way to its loads; the always-on one sits at its register.
            x, y = point(spare)
            driver = abs(x - here[0]) + abs(y - here[1])
            if domain == "ao":
                return driver
            return max([driver] + [abs(x - load[0]) + abs(y - load[1]) for load in loads])
        chosen = min(free, key=reach)
        del owner[place_of[mover]]
        place_of[mover] = chosen
        owner[chosen] = mover
    for mover, spare in place_of.items():
        if mover[0] == "cell":
            assigned[mover[1]] = spare
        else:
            flops[mover[1]] = spare
    taken = set(place_of.values())
    print(f"metal_patch: patch wire {sum(net_cost(key) for key in nets) / units:.1f} um as half perimeters")

    # CONNECTIONS
    def source_of(domain, bit):
        source = bit if isinstance(bit, tuple) else bit_source.get((domain, bit))
        if source is None:
            if bit in ("0", "1"):
                return ("const", bit)
            fail(f"bit {bit} of domain {domain} has no source")
        if source[0] == "cell":
            return ("inst", assigned[source[1]], "Y")
        kind, name, pin = leaf_key[source[1]]
        if kind == "new":
            register = [r for r in new_registers if base.clean(r) == name][0]
            return ("inst", flops[register], "QN")
        return (kind, name, pin)

    pin_connections = []
    for index, cell in enumerate(cells):
        kind, pins = SPARE_GATES[cell["type"]]
        for pin, bit in zip(pins, cell["inputs"]):
            pin_connections.append((assigned[index], pin, source_of(cell["domain"], bit)))
    target_connections = []
    for index, fix in enumerate(fixes):
        source = outputs_of[(fix["domain"], f"mend_{index}")]
        if source[0] == "const":
            fail(f"mended net {fix['net']} maps to a constant")
        if source[0] == "cell":
            driver = ("inst", assigned[source[1]], "Y")
        else:
            driver = source_of(fix["domain"], mapped[fix["domain"]][0]["ports"][
                mapped[fix["domain"]][1][f"mend_{index}"]]["bits"][0])
        for load, pin in start.loads[fix["net"]]:
            target_connections.append((load, pin, driver))
    for name in new_registers:
        domain = register_inputs[name][0]
        module, outputs = mapped[domain]
        bit = module["ports"][outputs[f"d_{base.clean(name)}"]]["bits"][0]
        pin_connections.append((flops[name], "D", source_of(domain, bit)))

    # CLOCK, SCAN ENABLE AND CHAIN OF EACH SPARE FLOP
    # The clock comes from the leaf of the nearest register whose clock path
    # matches that of the new register's unit, so behind the same gates.
    def clock_path(name):
        """The gates between a register's clock pin and the clock port, repeaters aside."""
        net = start.pins[name]["CLK"]
        path = []
        for _ in range(64):
            driver = start.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return tuple(path + [driver[1]])
            kind = base.cell_class(start.instances[driver[0]][0])
            if kind.startswith("ICG"):
                path.append(driver[0])
                net = start.pins[driver[0]]["CLK"]
            elif kind in REPEATERS or kind.startswith("BUF") or kind.startswith("CKINV"):
                net = start.pins[driver[0]][start.input_pins(driver[0])[0]]
            else:
                path.append(driver[0])
                net = start.pins[driver[0]][start.input_pins(driver[0])[0]]
        return None

    chains = read_chains(args.chains)
    chain_of = {}
    for chain, members in chains.items():
        for position, member in enumerate(members):
            chain_of[member] = (chain, position)
    scan_flops = [name for name in start.instances if "SI" in start.pins[name] and "CLK" in start.pins[name]
                  and not name.startswith("spare_")]
    flop_lines = []
    chain_edits = []
    for name, spare in flops.items():
        unit = base.register_name(name).split(".")[0]
        unit_paths = collections.Counter(clock_path(other) for other in scan_flops
                                         if base.register_name(other).split(".")[0] == unit)
        if not unit_paths:
            fail(f"unit {unit} of {name} has no registers")
        wanted = unit_paths.most_common(1)[0][0]
        domain = register_inputs[name][0]
        here = point(spare)
        same = [other for other in scan_flops if domain_of(other) == domain and clock_path(other) == wanted]
        beside = min(same, key=lambda other: abs(point(other)[0] - here[0]) + abs(point(other)[1] - here[1]))
        scan_source = min((other for other in scan_flops if domain_of(other) == domain and other in chain_of),
                          key=lambda other: abs(point(other)[0] - here[0]) + abs(point(other)[1] - here[1]))
        pin_connections.append((spare, "CLK", ("net", start.pins[beside]["CLK"], "")))
        pin_connections.append((spare, "SE", ("net", start.pins[scan_source]["SE"], "")))
        island = "scan_b" if domain == "b" else "scan_ao"
        best = None
        for chain, members in chains.items():
            if not chain.startswith(island + "[") or len(members) >= CHAIN_LIMIT:
                continue
            for position in range(1, len(members)):
                a, b = point(members[position - 1]), point(members[position])
                cost = abs(a[0] - here[0]) + abs(a[1] - here[1]) + abs(here[0] - b[0]) + abs(here[1] - b[1]) \
                    - abs(a[0] - b[0]) - abs(a[1] - b[1])
                if best is None or cost < best[0]:
                    best = (cost, chain, position)
        if best is None:
            fail(f"no chain of {island} has room for {spare}")
        cost, chain, position = best
        following = chains[chain][position]
        link = start.pins[following]["SI"]
        pin_connections.append((spare, "SI", ("net", link, "")))
        target_connections.append((following, "SI", ("inst", spare, "QN")))
        chains[chain].insert(position, spare)
        chain_edits.append((spare, chain, position + 1, cost / units))
        flop_lines.append((spare, base.register_name(name), beside, scan_source, chain, position + 1))

    # OUTPUTS
    def tcl(items):
        return base.tcl_list(items)

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/metal_patch.py from the new synthesized netlist and the start.\n")
        handle.write(f"set metal_pins [list {tcl([(a, b, ' '.join(c).strip()) for a, b, c in pin_connections])}]\n")
        handle.write(f"set metal_targets [list {tcl([(a, b, ' '.join(c).strip()) for a, b, c in target_connections])}]\n")
        handle.write(f"set metal_flops [list {tcl(flop_lines)}]\n")
    with open(os.path.join(os.path.dirname(args.out), "scan_chains_order.txt"), "w") as handle:
        for chain, members in chains.items():
            for position, member in enumerate(members, 1):
                handle.write(f"flop {chain} {position} {member}\n")

    # PATCHED NETLIST FOR THE PROOF
    # The used spare flops take their registers' names, so that the proof pairs them.
    instances = {name: (cell, dict(start.pins[name])) for name, (cell, _) in start.instances.items()}
    renamed = {spare: base.clean(name) for name, spare in flops.items()}

    def net_of(source):
        kind, name, pin = source
        if kind == "const":
            return f"1'b{name}"
        if kind == "net":
            return name
        net = instances[name][1].get(pin)
        if net is None:
            net = f"metal_{name}_{pin}"
            instances[name][1][pin] = net
        return net

    for name, pin, source in pin_connections + target_connections:
        instances[name][1][pin] = net_of(source)
    ports = {re.sub(r"\[\d+\]$", "", port) for port in start.inputs + start.outputs}
    nets = set()
    for cell, pins in instances.values():
        nets.update(pins.values())
    with open(args.netlist, "w") as handle:
        handle.write("// Generated by scripts/metal_patch.py: the start with the metal patch applied.\n")
        handle.write(f"module smilax_bie ({', '.join(sorted(ports))});\n")
        for kind, bits in (("input", start.inputs), ("output", start.outputs)):
            for port in sorted({re.sub(r"\[\d+\]$", "", bit) for bit in bits}):
                width = start.widths.get(port)
                handle.write(f"  {kind} {f'[{width[0]}:{width[1]}] ' if width else ''}{port};\n")
        for net in sorted(nets):
            if net not in ("1'b0", "1'b1") and base.verilog_name(net, ports).startswith("\\"):
                handle.write(f"  wire {base.verilog_name(net, ports)};\n")
        for target, source in start.alias.items():
            handle.write(f"  assign {base.verilog_name(target, ports)} = "
                         f"{base.verilog_name(start.find(source), ports)};\n")
        for name, (cell, pins) in instances.items():
            buses = collections.defaultdict(dict)
            connections = []
            for pin, net in pins.items():
                match = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if match:
                    buses[match.group(1)][int(match.group(2))] = net
                else:
                    connections.append(f".{pin}({base.verilog_name(net, ports)})")
            for bus, bits in buses.items():
                connections.append(f".{bus}({{{', '.join(base.verilog_name(bits[bit], ports) for bit in sorted(bits, reverse=True))}}})")
            handle.write(f"  {cell} \\{renamed.get(name, name)} ({', '.join(connections)});\n")
        handle.write("endmodule\n")

    # REPORT
    # Each spare with its group's supply, its role and the farthest cell that it connects to.
    partners = collections.defaultdict(set)
    for name, pin, source in pin_connections + target_connections:
        if source[0] == "inst":
            partners[name].add(source[1])
            partners[source[1]].add(name)
    with open(args.report, "w") as handle:
        handle.write("# spare, kind, domain, supply, x and y in um, farthest connection in um, role\n")
        for spare in sorted(taken):
            x, y = point(spare)
            role = next((f"register {base.register_name(name)}" for name, flop in flops.items() if flop == spare),
                        "gate")
            kind = re.match(r"^spare_(?:ao|b)_\d+_(\w+)$", spare).group(1)
            reach = max((abs(point(other)[0] - x) + abs(point(other)[1] - y) for other in partners[spare]),
                        default=0)
            supply = "VDD_SW" if domain_of(spare) == "b" else "VDD"
            handle.write(f"{spare} {kind} {domain_of(spare)} {supply} {x / units:.2f} {y / units:.2f} "
                         f"{reach / units:.1f} {role}\n")
    by_domain = collections.Counter(domain_of(spare) for spare in taken)
    print(f"metal_patch: {len(fixes)} nets mended, {len(cells)} spare gates and {len(flops)} spare flops used "
          f"(always-on {by_domain['ao']}, pipe B {by_domain['b']})")
    for spare, chain, position, cost in chain_edits:
        print(f"metal_patch: {spare} joins {chain} at {position}, {cost:.1f} um more wire")


if __name__ == "__main__":
    main()
