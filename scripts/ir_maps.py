#!/usr/bin/env python3
"""Static IR drop maps of each supply net, drawn from sign-off's drop analysis.

Sign-off's ir check leaves ir/NET.voltage.csv with the voltage at each cell's
supply pin. This script draws one picture a net: the die, the pipe-B fence from
the DEF, and each cell's drop as a colour, worst cell per pixel. The scale runs
from no drop to the limit at 1.25 times peak power (3% of the supply), with the
drop at the workload's power multiplied by 1.25, since static drop is linear in
current. It prints each net's worst cell at both powers.

Sign-off runs the workload at the SDC's clock period, so the logic's power
follows the clock, but each SRAM's power is the specification's fixed figure
for the 1.19 GHz part. For a faster part, --clock-scale multiplies every drop
by the ratio of the clocks (0.84 / 0.80 = 1.05 for the 1.25 GHz speed grade):
the SRAMs' share then follows the clock, and the logic's, already at the new
clock, is counted 5% high, so the maps are an upper bound.

    scripts/ir_maps.py IR_FOLDER DEF OUT_FOLDER [--supply 0.7] [--nets VDD VDD_SW VSS] [--clock-scale 1.0]

It fails when a net's file is missing, has no voltage column or no cell rows,
or when a voltage is not a number.
"""
import argparse
import csv
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

import numpy as np

PEAK_FACTOR = 1.25      # the requirement's margin over peak power
LIMIT_PCT = 3.0         # static drop at 1.25 times peak, on each net
PIXELS_PER_UM = 3       # the picture's scale
BIN_UM = 1.0            # each bin shows its worst pin: rows are 0.27 um apart


def fail(message):
    print(f"ir_maps: FAIL {message}")
    sys.exit(1)


def read_def(path):
    """Die box and region boxes, in um."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    regions = {}
    block = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    if block:
        for name, boxes in re.findall(r"- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", block.group(1)):
            numbers = [int(value) / scale for value in re.findall(r"-?\d+", boxes)]
            regions[name] = [numbers[i:i + 4] for i in range(0, len(numbers), 4)]
    return die_box, regions


def read_voltages(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path) as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed)}")
        rows = []
        for row in reader:
            if not row["Instance"]:
                continue
            try:
                rows.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                             float(row["Y location"]), float(row["Voltage"])))
            except ValueError:
                fail(f"{path}: a row that is not numbers: {row}")
    if not rows:
        fail(f"{path} has no cell rows")
    return rows


def colour(values):
    """A dark-blue to yellow to red scale for values from 0 to 1."""
    stops = np.array([[0.0, 20, 30, 90], [0.35, 30, 130, 200], [0.6, 90, 200, 90],
                      [0.8, 250, 220, 40], [1.0, 220, 30, 30]])
    values = np.clip(values, 0.0, 1.0)
    return np.stack([np.interp(values, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)],
                    axis=-1).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw_box(image, box, die, shade):
    x0, y0, x1, y1 = [int(round((value - die[index % 2]) * PIXELS_PER_UM)) for index, value in enumerate(box)]
    height, width, _ = image.shape
    x0, x1 = max(0, min(x0, x1)), min(width - 1, max(x0, x1))
    y0, y1 = max(0, min(y0, y1)), min(height - 1, max(y0, y1))
    for x in (x0, x1):
        image[height - 1 - y1:height - y0, x] = shade
    for y in (y0, y1):
        image[height - 1 - y, x0:x1 + 1] = shade


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder")
    parser.add_argument("def_file")
    parser.add_argument("out_folder")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VDD_SW", "VSS"])
    parser.add_argument("--clock-scale", type=float, default=1.0)
    arguments = parser.parse_args()
    if not 1.0 <= arguments.clock_scale <= 2.0:
        fail(f"--clock-scale {arguments.clock_scale} is outside 1 to 2")
    factor = PEAK_FACTOR * arguments.clock_scale
    scaled = f", all currents x {arguments.clock_scale:g} for the clock" if arguments.clock_scale != 1.0 else ""

    die, regions = read_def(arguments.def_file)
    width = int(round((die[2] - die[0]) * PIXELS_PER_UM))
    height = int(round((die[3] - die[1]) * PIXELS_PER_UM))
    out = Path(arguments.out_folder)
    out.mkdir(parents=True, exist_ok=True)
    full_scale = LIMIT_PCT / 100 * arguments.supply
    for net in arguments.nets:
        rows = read_voltages(Path(arguments.ir_folder) / f"{net}.voltage.csv")
        ground = net.startswith("VSS")
        drops = np.array([voltage if ground else arguments.supply - voltage for _, _, _, voltage in rows])
        xs = np.array([x for _, x, _, _ in rows])
        ys = np.array([y for _, _, y, _ in rows])
        bins_x = int(np.ceil((die[2] - die[0]) / BIN_UM))
        bins_y = int(np.ceil((die[3] - die[1]) / BIN_UM))
        columns = np.clip(((xs - die[0]) / BIN_UM).astype(int), 0, bins_x - 1)
        lines = np.clip(((ys - die[1]) / BIN_UM).astype(int), 0, bins_y - 1)
        bins = np.full((bins_y, bins_x), -1.0)
        np.maximum.at(bins, (bins_y - 1 - lines, columns), drops * factor)
        scale = int(round(PIXELS_PER_UM * BIN_UM))
        grid = np.kron(bins, np.ones((scale, scale)))[:height, :width]
        if grid.shape != (height, width):
            grid = np.pad(grid, ((0, height - grid.shape[0]), (0, width - grid.shape[1])), constant_values=-1.0)
        image = np.full((height, width, 3), 235, dtype=np.uint8)
        filled = grid >= 0
        image[filled] = colour(grid[filled] / full_scale)
        draw_box(image, die, die, 0)
        for box in regions.get("PIPE_B", []):
            draw_box(image, box, die, (230, 0, 230))
        bar = colour(np.linspace(1, 0, height))[:, None, :].repeat(24, axis=1)
        picture = np.concatenate([image, np.full((height, 12, 3), 255, np.uint8), bar], axis=1)
        raw = out / f"ir_{net}.raw.png"
        write_png(raw, picture)
        worst = int(np.argmax(drops))
        text = (f"{net}: worst {drops[worst] * 1e3:.2f} mV ({100 * drops[worst] / arguments.supply:.2f}%) "
                f"at the workload's power, {factor * drops[worst] * 1e3:.2f} mV "
                f"({factor * 100 * drops[worst] / arguments.supply:.2f}%) at {PEAK_FACTOR} times{scaled}, "
                f"at {rows[worst][0]} ({rows[worst][1]:.1f}, {rows[worst][2]:.1f}); {len(rows)} pins")
        print(f"ir_maps: {text}")
        picture_path = out / f"ir_{net}.png"
        subprocess.run(["convert", str(raw), "-background", "white", "-gravity", "north", "-splice", "0x44",
                        "-gravity", "east", "-splice", "90x0",
                        "-font", "DejaVu-Sans", "-fill", "black", "-pointsize", "13",
                        "-gravity", "northwest", "-annotate", "+6+4",
                        f"Static drop on {net} at {PEAK_FACTOR} times the workload's power{scaled}, "
                        f"worst pin per um2; fence of pipe B in magenta",
                        "-annotate", "+6+22",
                        f"worst {factor * drops[worst] * 1e3:.2f} mV "
                        f"({factor * 100 * drops[worst] / arguments.supply:.2f}% of {arguments.supply} V)",
                        "-gravity", "northeast", "-annotate", "+4+44",
                        f"{full_scale * 1e3:.1f} mV\n(3%)",
                        "-gravity", "southeast", "-annotate", "+4+4", "0 mV",
                        str(picture_path)], check=True)
        raw.unlink()
    print("ir_maps: passed")


if __name__ == "__main__":
    main()
