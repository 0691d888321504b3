#!/usr/bin/env python3
import collections
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: metal_nets.py FINAL.def NETS.txt OUTPUT.csv")
    def_path, nets_path, output = sys.argv[1:]
    wanted = [line.strip() for line in open(nets_path) if line.strip()]
    if not wanted:
        sys.exit(f"metal_nets: {nets_path} names no net")
    text = open(def_path).read()
    match = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    if not match:
        sys.exit(f"metal_nets: {def_path} has no NETS section")
    layers = {}
    for item in match.group(1).split(";"):
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        used = collections.Counter()
        for segment in re.finditer(r"\b(?:ROUTED|NEW)\s+(\S+)", item):
            used[segment.group(1)] += 1
        layers[name] = used

    # NETS AND LAYERS
    totals = collections.Counter()
    failures = []
    with open(output, "w") as handle:
        handle.write("net,layers,segments\n")
        for name in wanted:
            key = name.replace("\\", "")
            if key not in layers:
                failures.append(f"net {name} is not in {def_path}")
                continue
            if not layers[key]:
                failures.append(f"net {name} has no routing")
                continue
            order = sorted(layers[key], key=lambda layer: (len(layer), layer))
            handle.write(f"{name},{' '.join(order)},{sum(layers[key].values())}\n")
            for layer in order:
                totals[layer] += 1
    for failure in failures:
        print(f"metal_nets: FAIL {failure}")
    print(f"metal_nets: {len(wanted) - len(failures)} of {len(wanted)} nets routed; nets by layer: "
          + ", ".join(f"{layer} {totals[layer]}" for layer in sorted(totals, key=lambda layer: (len(layer), layer))))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
