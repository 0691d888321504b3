#!/usr/bin/env python3
"""Endpoints of a setup slack table (flow/sta_endpoints.tcl) grouped by path class.

A class is the unit that launches and the unit that captures: the register's
hierarchy without its own name, pipes A and B and the lanes folded together,
bit indices dropped, and ports by their bus. Prints per class the endpoints
short of 0, within 40 and within 100 ps, the worst slack and its endpoint.
A table without its header, a line that does not parse, or an empty table
fails."""
import re
import sys
from collections import defaultdict

HEADER = "slack_ps\tendpoint\tstartpoint\tlaunch\tcapture\tlevels\tpath"


def fold(name):
    name = re.sub(r"u_pipe_[ab]", "u_pipe_*", name)
    name = re.sub(r"g_lane\[\d+\]", "g_lane[*]", name)
    name = re.sub(r"\[\d+\]", "", name)
    return name


def unit(point):
    """The unit of a pin (instance/PIN) or a port (no slash)."""
    if "/" not in point:
        return "port " + fold(point)
    instance = point.rsplit("/", 1)[0]
    parts = instance.replace("\\", "").split(".")
    if len(parts) == 1:
        return "top"
    return fold(".".join(parts[:-1]))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sta_classes.py ENDPOINTS.tsv")
    with open(sys.argv[1]) as table:
        lines = table.read().splitlines()
    if not lines or lines[0] != HEADER:
        print(f"FAIL {sys.argv[1]}: no header line")
        sys.exit(1)
    classes = defaultdict(list)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7:
            print(f"FAIL line {number}: {len(fields)} fields, not 7")
            sys.exit(1)
        try:
            slack = float(fields[0])
        except ValueError:
            print(f"FAIL line {number}: slack {fields[0]!r} is not a number")
            sys.exit(1)
        endpoint, startpoint = fields[1], fields[2]
        classes[(unit(startpoint), unit(endpoint))].append((slack, endpoint, startpoint))
    if not classes:
        print(f"FAIL {sys.argv[1]}: no endpoint")
        sys.exit(1)
    total = sum(len(ends) for ends in classes.values())
    short = sum(1 for ends in classes.values() for end in ends if end[0] < 0)
    print(f"{total} endpoints in the table, {short} short of 0 ps, in {len(classes)} classes")
    print("worst_ps\tshort\twithin_40\twithin_100\tfrom\tto\tworst endpoint (from)")
    for (start, end), ends in sorted(classes.items(), key=lambda item: min(item[1])[0]):
        ends.sort()
        worst = ends[0]
        print(f"{worst[0]:.1f}\t{sum(1 for e in ends if e[0] < 0)}\t{sum(1 for e in ends if e[0] < 40)}\t"
              f"{len(ends)}\t{start}\t{end}\t{worst[1]} ({worst[2]})")


if __name__ == "__main__":
    main()
