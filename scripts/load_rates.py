#!/usr/bin/env python3
import argparse
import ast
import csv
import itertools
import os
import re
import sys

import numpy as np

# CLOCKS AND RESETS
# Each clock is read inside the design, beside the reset that its edges are counted after.
# Pipe B's flops run on the gated b_clk, so its groups count b_clk edges, not clk edges.
DOMAINS = {
    "clk": ("u_core_reset.clk", "u_core_reset.rst_out_n"),
    "b_clk": ("u_power.b_clk", "u_pipe_b.rst_n"),
    "hclk": ("u_ahb_reset.clk", "u_ahb_reset.rst_out_n"),
}

SRAM_WRAPPERS = ["u_pipe_{a,b}.u_flow.u_sram", "u_pipe_{a,b}.u_walker.u_sram", "u_pipe_{a,b}.u_bift.u_sram",
                 "u_pipe_{a,b}.g_lane[{0,1}].u_lane.u_sram"]

BANDS = [(">= 0.9", 0.9, 1.01), ("0.5 - 0.9", 0.5, 0.9), ("0.1 - 0.5", 0.1, 0.5), ("< 0.1", -1.0, 0.1)]
GATE_MIN_BITS = 8


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def expand(pattern):
    parts = re.split(r"\{([^}]*)\}", pattern)
    choices = [[part] if index % 2 == 0 else part.split(",") for index, part in enumerate(parts)]
    return ["".join(combination) for combination in itertools.product(*choices)]


# NAME LOOKUP
# Verilator names an unpacked element x.[k], a generate block g[k].
class Dump:

    def __init__(self, path, top):
        import pywellen

        self.waveform = pywellen.Waveform(path)
        self.top = top + "."
        self.vars = {var.full_name[len(self.top):]: var for var in self.waveform.all_vars()
                     if var.full_name.startswith(self.top)}
        if not self.vars:
            fail(f"{path} has no signal under {top}")
        self.changes = {}
        self.samples = {}

    def find(self, path):
        pattern = re.escape(path).replace(r"\[", r"\.?\[").replace(r"\*", r"\d+")
        names = [name for name in self.vars if re.fullmatch(pattern, name)]
        return sorted(names, key=lambda name: [int(text) if text.isdigit() else text
                                               for text in re.split(r"(\d+)", name)])

    def width(self, name):
        return self.vars[name].bitwidth

    def history(self, name):
        if name not in self.changes:
            pairs = list(self.vars[name].signal)
            times = np.array([time for time, _ in pairs], dtype=np.int64)
            values = [value for _, value in pairs]
            if any(not isinstance(value, int) for value in values):
                fail(f"{name} has values that are not plain bits")
            kind = np.int64 if self.width(name) < 63 else object
            self.changes[name] = (times, np.array(values, dtype=kind))
        return self.changes[name]

    def sample(self, name, edges, after=False):
        key = (name, id(edges), after)
        if key not in self.samples:
            times, values = self.history(name)
            index = np.searchsorted(times, edges, side="right" if after else "left") - 1
            if (index < 0).any():
                fail(f"{name} has no value before an edge")
            self.samples[key] = values[index]
        return self.samples[key]


def clock_edges(dump, domain):
    clock, reset = DOMAINS[domain]
    for name in (clock, reset):
        if name not in dump.vars:
            fail(f"clock or reset {name} is not in the dump")
    times, values = dump.history(clock)
    rising = times[1:][(values[1:] == 1) & (values[:-1] == 0)]
    active = dump.sample(reset, rising) == 1
    if not active.any():
        fail(f"{reset} never releases {domain}")
    return rising[active]


# ENABLE EXPRESSIONS
# Enables are Python over the instance's signals: and, or, not, comparisons,
# bit(x, i) and sig('path') for a name that is not an identifier.
class Logic(ast.NodeTransformer):

    def visit_BoolOp(self, node):
        self.generic_visit(node)
        function = "_and" if isinstance(node.op, ast.And) else "_or"
        return ast.Call(func=ast.Name(id=function, ctx=ast.Load()), args=node.values, keywords=[])

    def visit_UnaryOp(self, node):
        self.generic_visit(node)
        if isinstance(node.op, ast.Not):
            return ast.Call(func=ast.Name(id="_not", ctx=ast.Load()), args=[node.operand], keywords=[])
        return node


HELPERS = {
    "bit": lambda value, index: (value >> index) & 1,
    "_and": lambda *values: np.logical_and.reduce([np.asarray(value) != 0 for value in values]),
    "_or": lambda *values: np.logical_or.reduce([np.asarray(value) != 0 for value in values]),
    "_not": lambda value: np.asarray(value) == 0,
}


def signal_names(tree):
    names = []
    for node in ast.walk(tree):
        if isinstance(node, ast.Name) and node.id not in HELPERS and node.id != "sig":
            names.append(node.id)
        if isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id == "sig":
            names.append(node.args[0].value)
    return names


def evaluate(dump, expression, instance, edges, where):
    try:
        tree = ast.parse(expression, mode="eval")
    except SyntaxError as error:
        fail(f"{where}: enable '{expression}' is not an expression ({error.msg})")
    values = {}
    for name in signal_names(tree):
        full = f"{instance}.{name}"
        if full not in dump.vars:
            fail(f"{where}: enable names {full}, which is not in the dump")
        values[name] = dump.sample(full, edges)
    tree = ast.fix_missing_locations(Logic().visit(tree))
    scope = dict(HELPERS, sig=lambda name: values[name], **{name: value for name, value in values.items()})
    result = eval(compile(tree, where, "eval"), {"__builtins__": {}}, scope)
    return np.broadcast_to(np.asarray(result) != 0, edges.shape)


# REGISTERS
def registers(dump, instance, specs, where):
    found = []
    for spec in specs.split(", "):
        match = re.fullmatch(r"(.+?)(?:\[(\d+):(\d+)\])?", spec)
        path, high, low = match.group(1), match.group(2), match.group(3)
        names = dump.find(f"{instance}.{path}")
        if not names:
            fail(f"{where}: register {instance}.{spec} is not in the dump")
        for name in names:
            if high is None:
                found.append((name, dump.width(name) - 1, 0))
            elif int(high) >= dump.width(name):
                fail(f"{where}: {spec} is wider than {name} ({dump.width(name)} bits)")
            else:
                found.append((name, int(high), int(low)))
    return found


def changes(dump, found, edges):
    changed = np.zeros(edges.shape, dtype=bool)
    for name, high, low in found:
        mask = (1 << (high - low + 1)) - 1
        before = (dump.sample(name, edges) >> low) & mask
        after = (dump.sample(name, edges, after=True) >> low) & mask
        changed |= np.asarray(before != after, dtype=bool)
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("groups")
    parser.add_argument("table")
    parser.add_argument("--top", default="smilax_bie_activity_tb.bench.dut")
    parser.add_argument("--run", default=None, help="run named in the table's first line")
    parser.add_argument("--no-sram", action="store_true")
    args = parser.parse_args()

    try:
        import pywellen  # noqa: F401
    except ImportError:
        fail("pywellen is not installed (python3 -m pip install pywellen)")
    columns = ["instances", "group", "registers", "width", "copies", "clock", "enable_rtl", "enable", "ports", "pins"]
    try:
        with open(args.groups) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            rows = list(reader)
    except OSError as error:
        fail(f"cannot read {args.groups}: {error.strerror}")
    if reader.fieldnames != columns:
        fail(f"{args.groups} line 1: columns are not {', '.join(columns)}")
    if not rows:
        fail(f"{args.groups} lists no group")
    for number, row in enumerate(rows, start=2):
        if list(row) != columns or None in row.values() or not row["width"].isdigit() or not row["copies"].isdigit():
            fail(f"{args.groups} line {number}: unparsed line")
        if row["clock"] not in ("clk", "hclk"):
            fail(f"{args.groups} line {number}: clock {row['clock']} is neither clk nor hclk")
    if not os.path.isfile(args.dump):
        fail(f"dump {args.dump} does not exist")

    # The reader raises a panic, not an OSError, on a file it cannot read.
    try:
        dump = Dump(args.dump, args.top)
    except BaseException as error:
        if isinstance(error, SystemExit):
            raise
        fail(f"cannot read {args.dump}: {error}")

    # LOAD AND CHANGE RATES
    edges = {}
    results = []
    for number, row in enumerate(rows, start=2):
        for instance in expand(row["instances"]):
            where = f"{args.groups} line {number} ({instance})"
            domain = "b_clk" if instance.startswith("u_pipe_b.") and row["clock"] == "clk" else row["clock"]
            if domain not in edges:
                edges[domain] = clock_edges(dump, domain)
            window = edges[domain]
            found = registers(dump, instance, row["registers"], where)
            bits = int(row["width"]) * int(row["copies"])
            if sum(high - low + 1 for _, high, low in found) != bits:
                fail(f"{where}: {row['registers']} has {sum(high - low + 1 for _, high, low in found)} bits "
                     f"in the dump, the list gives {bits}")
            changed = changes(dump, found, window)
            if row["enable"] == "-":
                rate = 1.0
            else:
                enable = evaluate(dump, row["enable"], instance, window, where)
                missed = int((changed & ~enable).sum())
                if missed:
                    fail(f"{where}: {row['group']} changes at {missed} edges where its enable is low")
                rate = float(enable.mean())
            pipe = "b" if instance.startswith("u_pipe_b.") else "a"
            results.append({
                "kind": "registers", "unit": instance, "group": row["group"], "registers": row["registers"],
                "bits": bits, "clock": domain,
                "enable": "no enable" if row["enable"] == "-" else row["enable_rtl"],
                "ports": "" if row["ports"] == "-" else row["ports"].replace("{pipe}", pipe),
                "test_pins": "" if row["pins"] == "-" else row["pins"],
                "load_rate": rate, "change_rate": float(changed.mean()), "edges": len(window),
            })

    # SRAM ENABLES
    if not args.no_sram:
        for pattern in SRAM_WRAPPERS:
            for instance in expand(pattern):
                domain = "b_clk" if instance.startswith("u_pipe_b.") else "clk"
                if domain not in edges:
                    edges[domain] = clock_edges(dump, domain)
                rate = evaluate(dump, "enable", instance, edges[domain], f"SRAM wrapper {instance}").mean()
                results.append({
                    "kind": "sram wrapper", "unit": instance, "group": "SRAM clock gate", "registers": "", "bits": "",
                    "clock": domain, "enable": "enable", "ports": "", "test_pins": "",
                    "load_rate": float(rate), "change_rate": "", "edges": len(edges[domain]),
                })

    # TABLE
    with open(args.table, "w", newline="") as handle:
        handle.write(f"# generated by scripts/load_rates.py from {args.run or args.dump}\n")
        writer = csv.DictWriter(handle, fieldnames=list(results[0]), lineterminator="\n")
        writer.writeheader()
        for result in results:
            row = dict(result)
            for key in ("load_rate", "change_rate"):
                if row[key] != "":
                    row[key] = f"{row[key]:.4f}"
            writer.writerow(row)

    # SUMMARY
    groups = [result for result in results if result["kind"] == "registers"]
    print(f"{len(groups)} register groups, {sum(result['bits'] for result in groups)} bits; rising edges after reset: "
          + ", ".join(f"{domain} {len(times)}" for domain, times in sorted(edges.items())))
    print(f"{'load rate':<12} {'groups':>6} {'bits':>7}")
    enabled = [result for result in groups if result["enable"] != "no enable"]
    for name, low, high in BANDS:
        band = [result for result in enabled if low <= result["load_rate"] < high]
        print(f"{name:<12} {len(band):>6} {sum(result['bits'] for result in band):>7}")
    fixed = [result for result in groups if result["enable"] == "no enable"]
    print(f"{'no enable':<12} {len(fixed):>6} {sum(result['bits'] for result in fixed):>7}")

    gated = [result for result in enabled if result["bits"] >= GATE_MIN_BITS and not result["ports"]]
    saved = sum((1.0 - result["load_rate"]) * result["bits"] for result in gated)
    saved_run = sum((1.0 - result["load_rate"]) * result["bits"] * result["edges"] for result in gated)
    print(f"groups of {GATE_MIN_BITS} bits or more whose enable takes no input port in the same cycle: "
          f"{len(gated)} groups, {sum(result['bits'] for result in gated)} bits, "
          f"sum of (1 - rate) x bits {saved:.0f} flop clocks a cycle, {saved_run:.3g} over the run")
    pinned = [result for result in gated if result["test_pins"]]
    print(f"  of which {len(pinned)} groups, {sum(result['bits'] for result in pinned)} bits, "
          f"have a static test pin (mbist_mode, test_mode) in their enable")
    ported = [result for result in enabled if result["bits"] >= GATE_MIN_BITS and result["ports"]]
    print("left out for an input port in the enable: "
          + (", ".join(f"{result['unit']} {result['group']} ({result['bits']} bits, {result['ports']})"
                       for result in ported) or "none"))
    for result in results:
        if result["kind"] == "sram wrapper":
            print(f"SRAM {result['unit']}: enable high at {result['load_rate']:.4f} of {result['edges']} {result['clock']} edges")
    print(f"wrote {args.table}")


if __name__ == "__main__":
    main()
