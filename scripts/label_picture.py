#!/usr/bin/env python3
import argparse
import os
import re
import struct
import subprocess
import sys
from pathlib import Path

from pin_map import family

FONT = "DejaVu-Sans"
MARGINS = {"west": 70, "east": 110, "north": 26, "south": 46}
PIN_BAR = 6

MACRO_NAMES = {"u_flow": "flow table", "u_walker": "set list", "u_bift": "BIFT"}
GROUP_NAMES = {"desc_a": "desc A", "desc_b": "desc B", "scan_ao": "scan AO", "scan_b": "scan B",
               "AHB": "AHB, hclk, scan_h", "clock, reset, test": "clk, rst_n, test pins"}
COLOURS = {"pipe_a": "#1f5fa8", "pipe_b": "#1a8a4a", "fence": "#c000c0", "clamps": "#e07000", "other": "#303030"}
TEXT_COLOURS = {"pipe_a": "#174a84", "pipe_b": "#0f5a2f", "clamps": "#a04000"}


def fail(message):
    print(f"label_picture: FAIL {message}")
    sys.exit(1)


# DEF READING
def read_outline(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    regions = {}
    block = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    for name, x0, y0, x1, y1 in re.findall(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                          block.group(1) if block else ""):
        regions[name] = [int(value) / scale for value in (x0, y0, x1, y1)]
    return text, scale, die, regions


def read_def(path, lef_folder, sram_count):
    text, scale, die, regions = read_outline(path)
    for name in ("PIPE_B", "CLAMPS"):
        if name not in regions:
            fail(f"{path} has no region {name}")

    sizes = {}
    macros = []
    pattern = r"^\s*- (\S+) (fakeram\S*) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;"
    for name, master, x, y, orientation in re.findall(pattern, text, re.M):
        if master not in sizes:
            lef = Path(lef_folder) / f"{master}.lef"
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read_text()) if lef.is_file() else None
            if not size:
                fail(f"no SIZE for {master} in {lef}")
            sizes[master] = (float(size.group(1)), float(size.group(2)))
        width, height = sizes[master]
        if orientation.lstrip("F") in ("E", "W"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        macros.append((name.replace("\\", ""), [x0, y0, x0 + width, y0 + height]))
    if len(macros) != sram_count:
        fail(f"{path} has {len(macros)} SRAMs, not {sram_count}")

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no PINS section")
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ USE SIGNAL" not in entry:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            fail(f"pin {name} has no location")
        pins.append((name, int(place.group(1)) / scale, int(place.group(2)) / scale))
    if not pins:
        fail(f"{path} has no signal pins")
    return die, regions, macros, pins


# The lane clamp regions steer placement only and are gone from the final DEF,
# so they are read from the placed DEF of the same floorplan.
def lane_clamp_regions(path, die, regions):
    _, _, placed_die, placed_regions = read_outline(path)
    if placed_die != die or any(placed_regions.get(name) != regions[name] for name in ("PIPE_B", "CLAMPS")):
        fail(f"{path} is not of the final DEF's floorplan (die or PIPE_B or CLAMPS differ)")
    lanes = {int(name.split("_")[1]): box for name, box in placed_regions.items()
             if re.fullmatch(r"CLAMPS_\d+", name)}
    if not lanes:
        fail(f"{path} has no lane clamp region CLAMPS_0 and up")
    return lanes


def macro_path(name):
    match = re.match(r"(u_pipe_[ab])\.(?:g_lane\[(\d+)\]|(u_flow|u_walker|u_bift))\.", name)
    if not match:
        fail(f"no place in the hierarchy for SRAM {name}")
    pipe, lane, unit = match.groups()
    return pipe, unit or f"g_lane_{lane}"


def macro_label(name):
    pipe = "A" if name.startswith("u_pipe_a") else "B"
    lane = re.search(r"g_lane\[(\d+)\]", name)
    if lane:
        return f"bitmap {pipe}{lane.group(1)}", pipe
    for unit, label in MACRO_NAMES.items():
        if f".{unit}." in name:
            return f"{label} {pipe}", pipe
    fail(f"no table name for SRAM {name}")


# A name goes on one line if it fits, else on two, at the largest size that fits.
def path_label(name, width, height, vertical):
    pipe, unit = macro_path(name)
    for points in (11, 10, 9):
        for text in (f"{pipe}/{unit}", f"{pipe}/\n{unit}"):
            text_width, text_height = text_size(text, points)
            if vertical:
                text_width, text_height = text_height, text_width
            if text_width <= width - 4 and text_height <= height - 4:
                return text, points
    fail(f"no room for the name of SRAM {name}")


# PIN GROUPS
# Runs of one interface along each edge, as scripts/pin_map.py groups them.
def pin_groups(die, pins):
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, x, y in pins:
        if abs(x - die[0]) < 1.0:
            edges["west"].append((y, name))
        elif abs(x - die[2]) < 1.0:
            edges["east"].append((y, name))
        elif abs(y - die[1]) < 1.0:
            edges["south"].append((x, name))
        elif abs(y - die[3]) < 1.0:
            edges["north"].append((x, name))
        else:
            fail(f"pin {name} at ({x}, {y}) is on no edge")
    groups = []
    for edge, members in edges.items():
        members.sort()
        run = []
        for position, name in members + [(None, None)]:
            if run and (name is None or family(name) != family(run[-1][1])):
                kind = family(run[0][1])
                label = GROUP_NAMES.get(kind, kind)
                if kind.startswith("copy"):
                    lanes = {re.search(r"\[(\d+)\]", pin).group(1) for _, pin in run if "_valid[" in pin}
                    label = f"copy {kind[-1].upper()} lane {lanes.pop()}" if len(lanes) == 1 else kind
                colour = {"a": COLOURS["pipe_a"], "b": COLOURS["pipe_b"]}.get(kind[-1], COLOURS["other"])
                groups.append((edge, run[0][0], run[-1][0], label, colour))
                run = []
            if name is not None:
                run.append((position, name))
    return groups


# TEXT
def text_size(text, points):
    result = subprocess.run(["convert", "-font", FONT, "-pointsize", str(points), f"label:{text}",
                             "-format", "%w %h", "info:"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"convert cannot draw text in {FONT}: {result.stderr.strip()}")
    width, height = result.stdout.split()
    return int(width), int(height)


def png_size(path):
    with open(path, "rb") as stream:
        header = stream.read(24)
    if header[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG")
    return struct.unpack(">II", header[16:24])


def main():
    parser = argparse.ArgumentParser(description="Labels the outline picture of the layout.")
    parser.add_argument("raw_png")
    parser.add_argument("def_file")
    parser.add_argument("out_png")
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel of the raw picture")
    parser.add_argument("--lef-folder", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--title", default="")
    parser.add_argument("--lanes", type=int, default=2, help="copy lanes a pipe")
    parser.add_argument("--sram-names", choices=("tables", "paths"), default="tables")
    parser.add_argument("--placed-def", help="placed DEF with the lane clamp regions CLAMPS_0 and up")
    arguments = parser.parse_args()

    die, regions, macros, pins = read_def(arguments.def_file, arguments.lef_folder, 2 * (arguments.lanes + 3))
    lane_clamps = lane_clamp_regions(arguments.placed_def, die, regions) if arguments.placed_def else {}
    if not Path(arguments.raw_png).is_file():
        fail(f"{arguments.raw_png} is missing")
    width, height = png_size(arguments.raw_png)
    expected = (round((die[2] - die[0]) / arguments.resolution), round((die[3] - die[1]) / arguments.resolution))
    if abs(width - expected[0]) > 1 or abs(height - expected[1]) > 1:
        fail(f"{arguments.raw_png} is {width} x {height} px, not the die at {arguments.resolution} um a pixel")

    def pixel(x, y):
        return (MARGINS["west"] + (x - die[0]) / arguments.resolution,
                MARGINS["north"] + (die[3] - y) / arguments.resolution)

    def box(coordinates):
        left, top = pixel(coordinates[0], coordinates[3])
        right, bottom = pixel(coordinates[2], coordinates[1])
        return left, top, right, bottom

    # The outline view is light on black; negated it is dark on white.
    command = ["convert", arguments.raw_png, "-alpha", "off", "-negate", "-background", "white",
               "-gravity", "northwest", "-splice", f"{MARGINS['west']}x{MARGINS['north']}",
               "-gravity", "southeast", "-splice", f"{MARGINS['east']}x{MARGINS['south']}",
               "-gravity", "northwest"]
    labels = []

    def label(text, centre_x, centre_y, colour, points=11, vertical=False):
        text_width, text_height = text_size(text, points)
        if vertical:
            text_width, text_height = text_height, text_width
        left = round(centre_x - text_width / 2)
        top = round(centre_y - text_height / 2)
        labels.append((text, left, top, left + text_width, top + text_height))
        command.extend(["(", "-background", "none", "-fill", colour, "-font", FONT,
                        "-pointsize", str(points)])
        if "\n" in text:
            command.extend(["-gravity", "center", f"label:{text}", "-gravity", "northwest"])
        else:
            command.append(f"label:{text}")
        if vertical:
            command.extend(["-rotate", "270"])
        command.extend([")", "-geometry", f"+{left}+{top}", "-composite"])

    # SRAMS
    draw = []
    macro_labels = []
    for name, coordinates in macros:
        text, pipe = macro_label(name)
        left, top, right, bottom = box(coordinates)
        colour = COLOURS["pipe_a" if pipe == "A" else "pipe_b"]
        draw.append(f"fill {colour}33 stroke {colour} rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}")
        text_colour = TEXT_COLOURS["pipe_a" if pipe == "A" else "pipe_b"]
        vertical = right - left < 60
        points = 11
        if arguments.sram_names == "paths":
            text, points = path_label(name, right - left, bottom - top, vertical)
        macro_labels.append((text, (left + right) / 2, (top + bottom) / 2, text_colour, vertical, points))

    # FENCE AND CLAMPS
    left, top, right, bottom = box(regions["PIPE_B"])
    draw.append(f"fill none stroke {COLOURS['fence']} stroke-width 2 rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}")
    left, top, right, bottom = box(regions["CLAMPS"])
    draw.append(f"fill {COLOURS['clamps']}55 stroke {COLOURS['clamps']} rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}")
    clamps_centre = ((left + right) / 2, (top + bottom) / 2)

    # The free clamps' label goes in the longest stretch of the column that no
    # lane region takes.
    lane_clamp_labels = []
    if lane_clamps:
        free = [top]
        for lane, coordinates in sorted(lane_clamps.items(), key=lambda item: -item[1][3]):
            lane_left, lane_top, lane_right, lane_bottom = box(coordinates)
            draw.append(f"fill {COLOURS['clamps']}c0 stroke {COLOURS['clamps']} "
                        f"rectangle {lane_left:.0f},{lane_top:.0f} {lane_right:.0f},{lane_bottom:.0f}")
            lane_clamp_labels.append((f"lane {lane}", (lane_left + lane_right) / 2, (lane_top + lane_bottom) / 2))
            free.extend([lane_top, lane_bottom])
        free.append(bottom)
        stretches = [(low - high, (high + low) / 2) for high, low in zip(free[0::2], free[1::2])]
        clamps_centre = ((left + right) / 2, max(stretches)[1])

    # PIN BARS
    die_left, die_top, die_right, die_bottom = box(die)
    pin_labels = []
    groups = pin_groups(die, pins)
    copy_groups = [group for group in groups if group[3].startswith("copy")]
    if len(copy_groups) != 2 * arguments.lanes or any("lane" not in group[3] for group in copy_groups):
        fail(f"{arguments.def_file} has copy pin groups {[group[3] for group in copy_groups]}, "
             f"not one for each of {arguments.lanes} lanes of both pipes")
    for edge, start, end, text, colour in groups:
        if edge in ("west", "east"):
            x0 = die_left - PIN_BAR if edge == "west" else die_right
            _, y_top = pixel(0, end)
            _, y_bottom = pixel(0, start)
            draw.append(f"fill {colour} stroke none rectangle {x0:.0f},{y_top - 1:.0f} {x0 + PIN_BAR:.0f},{y_bottom + 1:.0f}")
            pin_labels.append((edge, text, (y_top + y_bottom) / 2, colour))
        else:
            y0 = die_bottom if edge == "south" else die_top - PIN_BAR
            x_left, _ = pixel(start, 0)
            x_right, _ = pixel(end, 0)
            draw.append(f"fill {colour} stroke none rectangle {x_left - 1:.0f},{y0:.0f} {x_right + 1:.0f},{y0 + PIN_BAR:.0f}")
            pin_labels.append((edge, text, (x_left + x_right) / 2, colour))
    command.extend(["-stroke", "none"])
    for item in draw:
        command.extend(["-draw", item])

    for text, centre_x, centre_y, colour, vertical, points in macro_labels:
        label(text, centre_x, centre_y, colour, points=points, vertical=vertical)
    label("clamps", *clamps_centre, TEXT_COLOURS["clamps"], vertical=True)
    for text, centre_x, centre_y in lane_clamp_labels:
        label(text, centre_x, centre_y, "white", points=9, vertical=True)

    # PIPE LABELS
    # Each goes in the gap between its pipe's flow table and its bitmap banks.
    # With three lanes, lane 2's bank fills that gap, and the label goes
    # between the banks of lanes 0 and 1 and the pipe's east edge.
    fence = regions["PIPE_B"]
    _, middle = pixel(0, (fence[1] + fence[3]) / 3)
    for pipe, lines, colour in (("a", ("pipe A", "(VDD)"), TEXT_COLOURS["pipe_a"]),
                                ("b", ("pipe B fence", "(VDD_SW)"), COLOURS["fence"])):
        flow = [coordinates for name, coordinates in macros if name.startswith(f"u_pipe_{pipe}.u_flow")]
        banks = [coordinates[0] for name, coordinates in macros if name.startswith(f"u_pipe_{pipe}.g_lane")]
        if len(flow) != 1 or not banks:
            fail(f"pipe {pipe.upper()} has no flow table or no bitmap bank")
        gap_left, _ = pixel(flow[0][2], 0)
        gap_right, _ = pixel(min(banks), 0)
        centre_x, centre_y = (gap_left + gap_right) / 2, middle
        if arguments.lanes > 2:
            lane_banks = {macro_path(name)[1]: coordinates for name, coordinates in macros
                          if name.startswith(f"u_pipe_{pipe}.g_lane")}
            east = fence[2] if pipe == "b" else die[2]
            centre_x = (pixel(lane_banks["g_lane_0"][0], 0)[0] + pixel(east, 0)[0]) / 2
            centre_y = (pixel(0, lane_banks["g_lane_0"][3])[1] + pixel(0, lane_banks["g_lane_1"][1])[1]) / 2
        label(lines[0], centre_x, centre_y - 8, colour, points=12)
        label(lines[1], centre_x, centre_y + 8, colour, points=12)

    # PIN LABELS
    for edge, text, position, colour in pin_labels:
        text_width, text_height = text_size(text, 11)
        if edge == "west":
            label(text, die_left - PIN_BAR - 4 - text_width / 2, position, colour)
        elif edge == "east":
            label(text, die_right + PIN_BAR + 4 + text_width / 2, position, colour)
        elif edge == "south":
            # The clock and test pins sit between the two scan groups, so their
            # label goes a row lower, with a leader up to its bar.
            row = 1 if text.startswith("clk") else 0
            top = die_bottom + PIN_BAR + 4 + row * (text_height + 4)
            label(text, position, top + text_height / 2, colour)
            if row:
                command.extend(["-stroke", colour, "-draw",
                                f"line {position:.0f},{die_bottom + PIN_BAR:.0f} {position:.0f},{top:.0f}",
                                "-stroke", "none"])
        else:
            label(text, position, die_top - PIN_BAR - 4 - text_height / 2, colour)

    if arguments.title:
        label(arguments.title, MARGINS["west"] + width / 2, MARGINS["north"] / 2, "black", points=12)

    # OVERLAPS
    for index, first in enumerate(labels):
        for second in labels[index + 1:]:
            if first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]:
                fail(f"labels '{first[0]}' and '{second[0]}' overlap")

    command.extend(["-set", "comment", f"Generated by scripts/label_picture.py from {arguments.def_file}",
                    arguments.out_png])
    subprocess.run(command, check=True)
    print(f"label_picture: {arguments.out_png}, {len(labels)} labels, {len(pin_labels)} pin groups")


if __name__ == "__main__":
    main()
