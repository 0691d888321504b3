#!/usr/bin/env python3
"""Summary of the SRAM clock arrivals of one layout at SS, TT and FF."""
import csv
import sys

folder = sys.argv[1]
for corner in ("ss", "tt", "ff"):
    try:
        rows = list(csv.DictReader(open(f"{folder}/{corner}.tsv"), delimiter="\t"))
    except OSError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    if len(rows) != 10:
        print(f"FAIL {folder}/{corner}.tsv has {len(rows)} SRAM rows, not 10")
        sys.exit(1)
    later = [float(row["later_ps"]) for row in rows]
    print(f"{corner.upper()}: registers' mean {float(rows[0]['register_mean_ps']):.1f} ps, SRAMs later by "
          f"{min(later):.1f} to {max(later):.1f} ps, mean {sum(later) / len(later):.1f} ps")
