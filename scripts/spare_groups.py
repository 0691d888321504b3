#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

KINDS = ["tie", "nand2", "nor2", "inv", "inv2", "aoi21", "oai21", "ao22", "buf", "sdff"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not components:
        sys.exit(f"spare_groups: {args.def_file} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    groups = collections.defaultdict(dict)
    for line in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(spare_(ao|b)_(\d+)_(\w+))\s+(\S+)\s+\+\s+(PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)",
                         line)
        if not match and "spare_" in line:
            sys.exit(f"spare_groups: unparsed spare cell: {line.strip()[:120]}")
        if match:
            name, domain, number, kind, cell, _, x, y = match.groups()
            groups[(domain, int(number))][kind] = (cell, int(x) / scale, int(y) / scale)
    if not groups:
        sys.exit("spare_groups: no spare cells")

    # A spare is used once its output is on a net.
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not nets:
        sys.exit(f"spare_groups: {args.def_file} has no NETS section")
    used = set(re.findall(r"\(\s*(spare_(?:ao|b)_\d+_\w+)\s+(?:Y|QN)\s*\)", nets.group(1)))

    failed = 0
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["group", "domain", "cells", "x (um)", "y (um)", "spread (um)", "used", "free"])
        for (domain, number), cells in sorted(groups.items()):
            missing = [kind for kind in KINDS if kind not in cells]
            if missing:
                print(f"spare_groups: FAIL spare_{domain}_{number:02d} lacks {', '.join(missing)}")
                failed += 1
            xs = [place[1] for place in cells.values()]
            ys = [place[2] for place in cells.values()]
            spread = max(xs) - min(xs) + max(ys) - min(ys)
            taken = [kind for kind in KINDS if f"spare_{domain}_{number:02d}_{kind}" in used]
            free = [kind for kind in KINDS if kind != "tie" and kind in cells and kind not in taken]
            writer.writerow([f"spare_{domain}_{number:02d}", "pipe B" if domain == "b" else "always-on",
                             len(cells), f"{sum(xs) / len(xs):.1f}", f"{sum(ys) / len(ys):.1f}", f"{spread:.1f}",
                             " ".join(taken) or "none", " ".join(free) or "none"])
    count = collections.Counter(domain for domain, _ in groups)
    print(f"spare_groups: {len(groups)} groups, {count['ao']} always-on and {count['b']} pipe B, "
          f"{sum(len(cells) for cells in groups.values())} cells, {len(used)} of them used")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
