#!/usr/bin/env python3
"""Clock gates of a synthesized netlist by unit, with the flops behind each."""
import argparse
import collections
import csv
import json
import re
import sys

PIPES = ("u_pipe_a", "u_pipe_b")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
STOPS = SEQUENTIAL + ("ICG", "fakeram")
TOP = "smilax_bie"
INFERRED = re.compile(r"clockgate\$_(\d+)")
RENAMED = re.compile(r"(.*\.)?clock_gate_\d+")

# Static mode pins, which no function cycle changes.
STATIC_INPUTS = {"mbist_mode", "test_mode", "scan_en"}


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


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("verilog")
    parser.add_argument("table")
    parser.add_argument("--rename", action="store_true", help="name inferred gates after their unit")
    parser.add_argument("--min-bits", type=int, default=8)
    args = parser.parse_args()

    try:
        module = json.load(open(args.json))["modules"][TOP]
        text = open(args.verilog).read()
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the netlist: {error}")

    cells = module["cells"]
    inputs = {bit: name for name, port in module["ports"].items() if port["direction"] == "input"
              for bit in port["bits"]}
    driver, loads = {}, collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"].get(pin)
            if direction is None:
                fail(f"{name} pin {pin} has no direction")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    driver[bit] = name
                else:
                    loads[bit].append((name, pin))

    # Input ports that reach a net through logic alone, within one cycle.
    def same_cycle_inputs(bit):
        found, seen, waiting = set(), set(), [bit]
        while waiting:
            bit = waiting.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if bit in inputs:
                found.add(inputs[bit])
                continue
            name = driver.get(bit)
            if name is None or cells[name]["type"].startswith(STOPS):
                continue
            cell = cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    waiting.extend(bits)
        return found

    gates = sorted(name for name, cell in cells.items() if cell["type"].startswith("ICG"))
    if not gates:
        fail("the netlist has no clock gate")
    rows, renames, status = [], {}, 0
    for name in gates:
        cell = cells[name]
        (gated,) = cell["connections"]["GCLK"]
        flops = sorted(load for load, pin in loads[gated] if cells[load]["type"].startswith(SEQUENTIAL))
        macros = sorted(load for load, pin in loads[gated] if cells[load]["type"].startswith("fakeram"))
        others = sorted(load for load, pin in loads[gated]
                        if not cells[load]["type"].startswith(SEQUENTIAL + ("fakeram", "ICG")))
        units = sorted({unit_of(flop) for flop in flops + macros})
        unit = units[0] if len(units) == 1 else ("several" if INFERRED.fullmatch(name) else unit_of(name))
        enable_inputs = sorted(same_cycle_inputs(cell["connections"]["ENA"][0]) - STATIC_INPUTS)
        test_enable = [inputs.get(bit, "logic") for bit in cell["connections"]["SE"]]
        inferred = bool(INFERRED.fullmatch(name) or RENAMED.fullmatch(name))
        if INFERRED.fullmatch(name) and args.rename:
            number = INFERRED.fullmatch(name).group(1)
            prefix = unit if unit not in ("several", TOP) else TOP
            renames[name] = f"{prefix}.clock_gate_{number}" if prefix != TOP else f"clock_gate_{number}"
        problems = []
        if inferred and enable_inputs:
            problems.append(f"enable follows input {' '.join(enable_inputs)} in the same cycle")
        if inferred and len(flops) < args.min_bits:
            problems.append(f"{len(flops)} flops, under {args.min_bits}")
        if others:
            problems.append(f"drives {len(others)} other cells, such as {others[0]}")
        if not flops and not macros:
            problems.append("drives no flop or macro")
        for problem in problems:
            print(f"FAIL {name}: {problem}")
            status = 1
        rows.append([renames.get(name, name), "inferred" if inferred else "instantiated", unit, len(flops), len(macros),
                     " ".join(test_enable), " ".join(enable_inputs) or "-"])

    # Inferred gates take their unit's name, so that layout finds each one's domain by name.
    if not (args.rename and status == 0):
        renames = {}
    if renames:
        for old, new in renames.items():
            if new in cells:
                fail(f"{new} already names a cell")
            cells[new] = cells.pop(old)
            escaped = re.escape(old)
            text, count = re.subn(rf"(?<=\s){escaped}(?=\s*\()", lambda match: f"\\{new} ", text)
            if count != 1:
                fail(f"{old} found {count} times in {args.verilog}")
        json_data = json.load(open(args.json))
        json_data["modules"][TOP]["cells"] = cells
        json.dump(json_data, open(args.json, "w"))
        open(args.verilog, "w").write(text)

    # Gates count in their own unit, flops in theirs. Pipe B's power gate is release 1.2's,
    # so the flops behind it alone count as not gated.
    flops_by_unit = collections.Counter(unit_of(name) for name, cell in cells.items()
                                        if cell["type"].startswith(SEQUENTIAL))
    gates_by_unit = collections.Counter(row[2] for row in rows if row[1] == "inferred" or "u_sram" in row[0])
    gated_by_unit = collections.Counter()
    gated_flops = set()
    for name in gates:
        final = renames.get(name, name)
        if final.startswith("u_power."):
            continue
        (gated,) = cells[final]["connections"]["GCLK"]
        for load, pin in loads[gated]:
            if cells[load]["type"].startswith(SEQUENTIAL):
                gated_flops.add(load)
                gated_by_unit[unit_of(load)] += 1

    with open(args.table, "w", newline="") as file:
        file.write(f"# generated by scripts/clock_gates.py from {args.json}\n")
        table = csv.writer(file, lineterminator="\n")
        table.writerow(["gate", "kind", "unit", "flops", "macros", "test_enable", "same_cycle_inputs"])
        table.writerows(rows)

    print(f"{'unit':36} {'gates':>6} {'gated':>7} {'flops':>7} {'share':>6}")
    for unit in sorted(set(flops_by_unit) | set(gates_by_unit)):
        total = flops_by_unit[unit]
        share = f"{100.0 * gated_by_unit[unit] / total:5.1f}%" if total else "     -"
        print(f"{unit:36} {gates_by_unit[unit]:6} {gated_by_unit[unit]:7} {total:7} {share}")
    total_flops = sum(flops_by_unit.values())
    inferred = sum(1 for row in rows if row[1] == "inferred")
    sram_gates = sum(1 for row in rows if row[4] > 0)
    print(f"{inferred} inferred register gates and {sram_gates} SRAM gates; {len(gated_flops)} of {total_flops} flops "
          f"behind a new gate ({100.0 * len(gated_flops) / total_flops:.1f}%), {sum(row[4] for row in rows)} SRAMs gated")
    return status


if __name__ == "__main__":
    sys.exit(main())
