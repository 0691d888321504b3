#!/usr/bin/env python3
"""Hold buffers in front of the SRAM inputs of a final netlist."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
NET = re.compile(r"\\\S+\s|[^{},\s]+")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}


def main():
    if len(sys.argv) != 2:
        print("usage: sram_hold_padding.py NETLIST")
        return 1
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    body = text[text.index(");", text.index("module ")) + 2:]
    driver, inputs, macros = {}, collections.defaultdict(list), []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        name = name.strip().lstrip("\\")
        for pin, nets in PIN.findall(pins):
            for net in NET.findall(nets):
                net = net.strip()
                if pin in OUTPUTS:
                    driver[net] = (name, cell)
                else:
                    inputs[name].append((pin, net))
        if cell.startswith("fakeram"):
            macros.append(name)
    if len(macros) != 10:
        print(f"FAIL {len(macros)} SRAMs found, not 10")
        return 1

    depths = collections.Counter()
    total = 0
    for macro in macros:
        for pin, net in inputs[macro]:
            if pin == "clk" or net.startswith("1'b"):
                continue
            depth = 0
            while net in driver and driver[net][0].startswith("hold"):
                depth += 1
                name = driver[net][0]
                net = next(net for pin, net in inputs[name] if pin == "A")
            depths[depth] += 1
            total += depth
    pins = sum(depths.values())
    print(f"{pins} SRAM input pins, {total} hold buffers in front of them, {total / pins:.2f} a pin")
    for depth in sorted(depths):
        print(f"  {depth} buffers: {depths[depth]} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
