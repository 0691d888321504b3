#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.05
CLOCK_PORTS = ("clk", "hclk")
TOP = "smilax_bie"
PIPES = ("u_pipe_a", "u_pipe_b")

# CELL CLASSES
# ASAP7 masters by prefix. Latches (DHL, DLL) count with the flip-flops.
SEQUENTIAL = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
CLOCK_GATE = ("ICG",)
BUFFER = ("BUF", "INV", "CKINV", "HB")
PHYSICAL = ("DECAP", "FILLER", "TAPCELL", "TIE")
BUFFER_IN, BUFFER_OUT = "A", "Y"
GATE_IN, GATE_OUT = "CLK", "GCLK"
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

CLASSES = [
    ("sram_spec", "SRAM figures of the specification"),
    ("sram_clock", "SRAM clock pins"),
    ("sram_other", "other SRAM pins and leakage"),
    ("flops", "flip-flops and latches"),
    ("clock_gates", "clock gates"),
    ("clock_buffers", "clock buffers"),
    ("data_buffers", "data buffers"),
    ("logic", "logic"),
    ("leakage", "leakage of the logic"),
]

# LAYOUT-ADDED CELLS
# Flat names that the layout gives its own cells, by kind. Synthesized gates (_123_)
# take the unit of the registers around them instead.
LAYOUT_KINDS = [
    (r"clkbuf_.*|clkload\d+|sram_clock_\d+_buffer", "layout: clock tree"),
    (r"hold\d+", "layout: hold buffers"),
    (r"(rebuffer|load_slew|split|wire|max_length|fanout|place|remap|clone)\d+", "layout: timing repair"),
    (r"(input|output)\d+|port_\w+_buffer", "layout: port buffers"),
    (r"scan_\w+", "layout: scan"),
    (r"spare_\w+", "layout: spare cells"),
]
ADDED = "added by the layout"


class Failure(Exception):
    pass


def unit_of(name):
    parts = name.split(".")[:-1]
    if not parts or not parts[0].startswith("u_"):
        return TOP
    if parts[0] not in PIPES:
        return parts[0]
    for depth, part in enumerate(parts[1:], start=2):
        if part.startswith("u_"):
            return ".".join(parts[:depth])
    return parts[0]


def plain(name):
    return name.replace("\\", "")


def existing(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{what} {path} is missing")
    return path


# CONFIGURATION
# Includes are read from the working directory, as the sign-off command does.
def read_config(path, seen=()):
    path = existing(path, "configuration" if not seen else "included file")
    if path.resolve() in seen:
        raise Failure(f"{path} includes itself")
    try:
        own = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}") from None
    included = own.pop("include", [])
    merged = {}
    for other in [included] if isinstance(included, str) else included:
        merge(merged, read_config(other, (*seen, path.resolve())), other)
    return merge(merged, own, path)


def merge(into, other, source, prefix=""):
    for key, value in other.items():
        if key not in into:
            into[key] = value
        elif isinstance(value, dict) and isinstance(into[key], dict):
            merge(into[key], value, source, f"{prefix}{key}.")
        elif isinstance(value, list) and isinstance(into[key], list):
            into[key] = into[key] + value
        elif value != into[key]:
            raise Failure(f"{source}: {prefix}{key} is set twice in the include chain")
    return into


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    try:
        return parse_netlist(path, tokens)
    except (IndexError, ValueError):
        raise Failure(f"{path}: the netlist ends early or holds a statement that is not understood") from None


def parse_netlist(path, tokens):
    cells, pins, ports, aliases = {}, {}, {}, collections.defaultdict(list)
    modules = 0
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index] != token:
            found = tokens[index] if index < len(tokens) else "the end"
            raise Failure(f"{path}: expected '{token}' but found '{found}' after {' '.join(tokens[max(0, index - 6):index])}")
        index += 1

    def bits():
        nonlocal index
        token = tokens[index]
        if token == "{":
            index += 1
            found = bits()
            while tokens[index] == ",":
                index += 1
                found += bits()
            expect("}")
            return found
        if token in (")", ",", "}", ";"):
            return []
        index += 1
        if token[0].isdigit() or token[0] == "'":
            return []
        if tokens[index] == "[":
            high = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                low = int(tokens[index + 3])
                index += 5
                step = 1 if low >= high else -1
                return [f"{plain(token)}[{bit}]" for bit in range(high, low + step, step)]
            index += 3
            return [f"{plain(token)}[{high}]"]
        return [plain(token)]

    def skip_statement():
        nonlocal index
        while tokens[index] != ";":
            index += 1
        index += 1

    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            modules += 1
            skip_statement()
        elif token == "endmodule":
            index += 1
        elif token in ("input", "output", "inout"):
            index += 1
            while tokens[index] != ";":
                if tokens[index] == "[":
                    index = tokens.index("]", index) + 1
                    continue
                if tokens[index] not in (",", "wire", "reg"):
                    ports[plain(tokens[index])] = token
                index += 1
            index += 1
        elif token in ("wire", "reg", "supply0", "supply1", "tri"):
            skip_statement()
        elif token == "assign":
            index += 1
            target = bits()
            expect("=")
            source = bits()
            expect(";")
            for to, of in zip(target, source):
                aliases[of].append(to)
        else:
            cell = token
            name = plain(tokens[index + 1])
            index += 2
            expect("(")
            connected = {}
            while tokens[index] != ")":
                expect(".")
                pin = tokens[index]
                index += 1
                expect("(")
                connected[pin] = bits()
                expect(")")
                if tokens[index] == ",":
                    index += 1
            index += 1
            expect(";")
            if name in cells:
                raise Failure(f"{path}: instance {name} appears twice")
            cells[name], pins[name] = cell, connected
    if modules != 1:
        raise Failure(f"{path}: {modules} modules, but a flat netlist of one module is expected")
    return cells, pins, ports, aliases


def read_components(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
        else:
            raise Failure(f"{path} has no COMPONENTS section")
        for line in handle:
            if line.startswith("END COMPONENTS"):
                return found
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                found[plain(words[1])] = words[2]
    raise Failure(f"{path}: COMPONENTS has no end")


# POWER ROWS
def read_rows(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path} line 1: the head line is not {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Failure(f"{path} line {number}: unparsed line, {len(fields)} fields, not {len(HEADER)}")
        try:
            figures = [float(field) for field in fields[2:]]
        except ValueError:
            figures = []
        if len(figures) != 4 or not all(math.isfinite(figure) for figure in figures):
            raise Failure(f"{path} line {number}: unparsed line, a figure is not a number: {' '.join(fields)[:160]}")
        name = plain(fields[0])
        if name in rows:
            raise Failure(f"{path} line {number}: instance {name} appears twice")
        rows[name] = (fields[1], *figures, number)
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def power_mw(path):
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise Failure(f"{path} is not JSON: {error}") from None
    figure = report.get("figures", {}).get("power_mw") if isinstance(report, dict) else None
    if figure is None:
        raise Failure(f"{path} has no figure power_mw")
    if not isinstance(figure, (int, float)) or not math.isfinite(figure):
        raise Failure(f"{path}: power_mw is {figure!r}, not a number")
    return float(figure)


# CLOCK NETWORK
# Buffers, inverters and clock gates passed from the clock ports, and the pins where
# the clock ends.
def clock_network(cells, pins, ports, aliases):
    loads = collections.defaultdict(list)
    for name, connected in pins.items():
        for pin, nets in connected.items():
            for net in nets:
                loads[net].append((name, pin))
    missing = [port for port in CLOCK_PORTS if ports.get(port) != "input"]
    if missing:
        raise Failure(f"the netlist has no clock input {' '.join(missing)}")
    buffers, gates, sinks = set(), set(), collections.Counter()
    waiting = collections.deque(CLOCK_PORTS)
    seen = set(waiting)
    while waiting:
        net = waiting.popleft()
        onward = list(aliases.get(net, []))
        for name, pin in loads[net]:
            cell = cells[name]
            if cell.startswith(BUFFER) and pin == BUFFER_IN:
                buffers.add(name)
                onward += pins[name].get(BUFFER_OUT, [])
            elif cell.startswith(CLOCK_GATE) and pin == GATE_IN:
                gates.add(name)
                onward += pins[name].get(GATE_OUT, [])
            elif pin in OUTPUT_PINS:
                continue
            elif cell.startswith(SEQUENTIAL) and pin == "CLK":
                sinks["flip-flop CLK"] += 1
            elif pin == "clk":
                sinks[f"{cell} clk"] += 1
            else:
                sinks[f"{cell} {pin}"] += 1
        if net in ports and ports[net] == "output":
            sinks[f"port {net}"] += 1
        for other in onward:
            if other not in seen:
                seen.add(other)
                waiting.append(other)
    return buffers, gates, sinks


# UNITS
# Named cells take the unit of their name, as in the cell table of synthesis.
# Synthesized gates take the unit of the nearest register, clock gate or SRAM
# that they drive, else of the nearest that drives them, and the search passes
# through the layout's own buffers.
def units(cells, pins, macros):
    unit, layout, free = {}, set(), set()
    for name in cells:
        if "." in name:
            unit[name] = unit_of(name)
        elif re.fullmatch(r"_\d+_", name):
            free.add(name)
        else:
            unit[name] = next((kind for pattern, kind in LAYOUT_KINDS if re.fullmatch(pattern, name)), ADDED)
            layout.add(name)

    driver, loads = {}, collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for name, connected in pins.items():
        for pin, nets in connected.items():
            side = outputs if pin in OUTPUT_PINS else inputs
            side[name].extend(nets)
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    loads[net].append(name)

    seeds = sorted(name for name in unit if name not in layout
                   and (cells[name].startswith(SEQUENTIAL + CLOCK_GATE) or cells[name] in macros))
    for side, onward in ((inputs, lambda net: [driver[net]] if net in driver else []), (outputs, lambda net: loads[net])):
        waiting = collections.deque((name, unit[name]) for name in seeds)
        passed = set(seeds)
        while waiting:
            name, carried = waiting.popleft()
            for net in side[name]:
                for other in onward(net):
                    if other in passed:
                        continue
                    if other in free and other not in unit:
                        unit[other] = carried
                    elif other not in layout:
                        continue
                    passed.add(other)
                    waiting.append((other, carried))
        seeds = sorted(name for name in unit if name not in layout)
    return {name: unit.get(name, TOP) for name in cells}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--signoff-dir")
    parser.add_argument("--out")
    args = parser.parse_args()
    stem = Path(args.config).stem
    folder = Path(args.signoff_dir or f"build/signoff/{stem}")
    out = Path(args.out or f"build/power_report/{stem}")
    written = [Path(f"{out}_classes.csv"), Path(f"{out}_units.csv")]
    for path in written:
        path.unlink(missing_ok=True)

    # INPUTS
    config = read_config(args.config)
    layout = config.get("files", {}).get("def")
    if not layout:
        raise Failure(f"{args.config} names no final layout under [files] def")
    layout = existing(layout, "final layout")
    netlist = existing(layout.with_name("6_final.v"), "final netlist")
    table = existing(folder / "power" / "instances.tsv", "power report")
    report = existing(folder / "report.json", "sign-off report")
    macro_mw = config.get("power", {}).get("macro_mw", {})
    macros = set(macro_mw) | {macro["name"] for macro in config.get("macro", [])}
    expected = power_mw(report)
    rows = read_rows(table)
    cells, pins, ports, aliases = read_netlist(netlist)

    # MATCH ROWS TO THE NETLIST
    # The netlist leaves out fill, decap and tap cells, so these are looked up in the
    # layout, and skipped, only while all their figures are zero.
    components = None
    skipped = collections.Counter()
    for name, (cell, internal, switching, leakage, total, number) in rows.items():
        if name in cells:
            if cells[name] != cell:
                raise Failure(f"{table} line {number}: {name} is a {cell}, but a {cells[name]} in {netlist}")
            continue
        if not cell.startswith(PHYSICAL) or any((internal, switching, leakage, total)):
            raise Failure(f"{table} line {number}: instance {name} is not in {netlist}")
        if components is None:
            components = read_components(layout)
        if components.get(name) != cell:
            raise Failure(f"{table} line {number}: physical cell {name} ({cell}) is in neither {netlist} nor {layout}")
        skipped[next(kind for kind in PHYSICAL if cell.startswith(kind))] += 1
    if unlisted := sorted(set(cells) - rows.keys()):
        raise Failure(f"{len(unlisted)} instances of {netlist} have no row in {table}, such as {unlisted[0]}")

    # CLASSES
    clock_buffers, clock_gates, sinks = clock_network(cells, pins, ports, aliases)
    unit = units(cells, pins, macros)
    classes = {key: 0.0 for key, _ in CLASSES}
    counts = collections.Counter()
    by_unit = collections.defaultdict(lambda: {key: 0.0 for key, _ in CLASSES})
    unit_cells = collections.Counter()
    counted_physical = 0
    for name, (cell, internal, switching, leakage, total, number) in rows.items():
        if name not in cells:
            continue
        share = {}
        if cell not in macros and "_ASAP7_" not in cell:
            raise Failure(f"{table} line {number}: {cell} ({name}) is neither an ASAP7 cell nor a macro of {args.config}")
        if cell in macros:
            if cell not in macro_mw:
                raise Failure(f"{args.config}: no [power] macro_mw for the macro {cell} ({name})")
            share = {"sram_spec": macro_mw[cell], "sram_clock": internal * 1e3,
                     "sram_other": (switching + leakage) * 1e3}
            counts.update(share.keys())
        else:
            dynamic = (internal + switching) * 1e3
            if cell.startswith(SEQUENTIAL):
                kind = "flops"
            elif cell.startswith(CLOCK_GATE):
                kind = "clock_gates"
            elif name in clock_buffers:
                kind = "clock_buffers"
            elif cell.startswith(BUFFER):
                kind = "data_buffers"
            else:
                kind = "logic"
                counted_physical += cell.startswith(PHYSICAL)
            share = {kind: dynamic, "leakage": leakage * 1e3}
            counts.update(share.keys())
        for key, milliwatts in share.items():
            classes[key] += milliwatts
            by_unit[unit[name]][key] += milliwatts
        unit_cells[unit[name]] += 1
    summed = sum(classes.values())

    # TABLES
    print(f"power_report: {table}, {len(rows)} rows; netlist {netlist}")
    unclocked = sum(1 for name, cell in cells.items() if cell.startswith(SEQUENTIAL)) - sinks["flip-flop CLK"]
    print(f"clock network from {' and '.join(CLOCK_PORTS)}: buffers and inverters {len(clock_buffers)}, "
          f"clock gates {len(clock_gates)}; sinks " + ", ".join(f"{kind} {count}" for kind, count in sinks.most_common())
          + f"; flip-flops off the clock network {unclocked}")
    print(f"fill, decap and tap cells with zero rows, not counted: {sum(skipped.values())} ("
          + ", ".join(f"{kind} {count}" for kind, count in sorted(skipped.items())) + "); "
          f"physical cells of the netlist, counted under logic: {counted_physical}")
    print()
    print(f"{'class':36s} {'cells':>7s} {'mW':>10s}")
    for key, label in CLASSES:
        print(f"{label:36s} {counts[key]:7d} {classes[key]:10.4f}")
    print(f"{'total':36s} {'':7s} {summed:10.4f}")
    print(f"{'report.json power_mw':36s} {'':7s} {expected:10.4f}")
    print()
    widths = max(len(name) for name in by_unit)
    print(f"{'unit':{widths}s} {'cells':>6s} " + " ".join(f"{key:>13s}" for key, _ in CLASSES) + f" {'total':>9s}")
    order = sorted(by_unit, key=lambda name: -sum(by_unit[name].values()))
    for name in order:
        print(f"{name:{widths}s} {unit_cells[name]:6d} " + " ".join(f"{by_unit[name][key]:13.4f}" for key, _ in CLASSES)
              + f" {sum(by_unit[name].values()):9.4f}")

    # TOTAL AGAINST SIGN-OFF
    if abs(summed - expected) > TOLERANCE_MW:
        raise Failure(f"total {summed:.4f} mW differs from power_mw {expected:.4f} mW in {report} by more than {TOLERANCE_MW} mW")
    print(f"PASS total {summed:.4f} mW matches power_mw {expected:.4f} mW within {TOLERANCE_MW} mW")

    # CSV FILES
    out.parent.mkdir(parents=True, exist_ok=True)
    origin = f"# generated by scripts/power_report.py from {table}\n"
    with open(written[0], "w") as handle:
        handle.write(origin)
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["class", "description", "cells", "mw"])
        for key, label in CLASSES:
            writer.writerow([key, label, counts[key], f"{classes[key]:.4f}"])
        writer.writerow(["total", "sum of the classes", "", f"{summed:.4f}"])
        writer.writerow(["power_mw", "report.json", "", f"{expected:.4f}"])
    with open(written[1], "w") as handle:
        handle.write(origin)
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["unit", "cells", *(f"{key}_mw" for key, _ in CLASSES), "total_mw"])
        for name in sorted(by_unit):
            writer.writerow([name, unit_cells[name], *(f"{by_unit[name][key]:.4f}" for key, _ in CLASSES),
                             f"{sum(by_unit[name].values()):.4f}"])
        writer.writerow(["total", sum(unit_cells.values()), *(f"{classes[key]:.4f}" for key, _ in CLASSES), f"{summed:.4f}"])
    print(f"wrote {written[0]} and {written[1]}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
