#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# outline_study.py  Placement and global route of candidate outlines
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")

SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP)")
TAP_MASTERS     = re.compile(r"^TAPCELL")
BBOX            = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
SLACK           = re.compile(r"^worst slack (max|min) (-?[\d.]+)$")


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# Cell sizes from the LEF files that the flow reads
def lef_sizes():
    script = "source flow/settings.tcl; puts [join [concat $cell_lefs $macro_lefs]]"
    try:
        paths = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True,
                               cwd=ROOT).stdout.split()
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"cannot read the LEF list from the flow settings: {error}")
    sizes = {}
    for path in paths:
        macro = None
        for line in read_lines(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                macro = None
    if not sizes:
        raise InputError("no LEF macro read")
    return sizes


# Die, core rows and placed components of a DEF
def read_def(path, sizes):
    lines = read_lines(path)
    units = None
    die = None
    rows = []
    cells = []
    section = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if section == "COMPONENTS":
            if words[0] == "END":
                section = None
                continue
            if words[0] != "-":
                continue
            master = words[2]
            match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not match:
                raise InputError(f"{path} line {number}: placement of {words[1]} unparsed")
            if master not in sizes:
                raise InputError(f"{path} line {number}: no LEF size for {master}")
            width, height = sizes[master]
            if match.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(match.group(2)) / units
            y = int(match.group(3)) / units
            cells.append((master, x, y, width, height))
        elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            die = [value / units for value in numbers]
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x / units, y / units, (x + count * step) / units))
        elif words[0] == "COMPONENTS":
            section = "COMPONENTS"
    if units is None or die is None or not rows or not cells:
        raise InputError(f"{path}: no units, die, rows or components")
    return die, rows, cells


# Congested gcells of a congestion report; the router writes none when no
# gcell is over its adjusted capacity
def read_congestion(path):
    if not os.path.exists(path):
        return []
    boxes = []
    for number, line in enumerate(read_lines(path), 1):
        if line.strip().startswith("bbox"):
            match = BBOX.search(line)
            if not match:
                raise InputError(f"{path} line {number} unparsed: {line.strip()}")
            boxes.append(tuple(float(value) for value in match.groups()))
    return boxes


def read_slack(path, kinds):
    slack = {}
    for line in read_lines(path):
        match = SLACK.match(line.strip())
        if match:
            slack[match.group(1)] = float(match.group(2))
    missing = [kind for kind in kinds if kind not in slack]
    if missing:
        raise InputError(f"{path}: no worst slack {' or '.join(missing)}")
    return slack


# Cell area per bin, over the bin's area outside the macros
def densest_bins(die, cells, bin_um):
    columns = int(die[2] // bin_um) + 1
    rows = int(die[3] // bin_um) + 1
    used = [[0.0] * columns for _ in range(rows)]
    blocked = [[0.0] * columns for _ in range(rows)]
    for master, x, y, width, height in cells:
        if SKIPPED_MASTERS.match(master):
            continue
        grid = blocked if (width > 5 and height > 5) else used
        column0, column1 = int(x // bin_um), int((x + width) // bin_um)
        row0, row1 = int(y // bin_um), int((y + height) // bin_um)
        for row in range(row0, min(row1, rows - 1) + 1):
            for column in range(column0, min(column1, columns - 1) + 1):
                overlap_x = min(x + width, (column + 1) * bin_um) - max(x, column * bin_um)
                overlap_y = min(y + height, (row + 1) * bin_um) - max(y, row * bin_um)
                if overlap_x > 0 and overlap_y > 0:
                    grid[row][column] += overlap_x * overlap_y
    bins = []
    for row in range(rows):
        for column in range(columns):
            free = bin_um * bin_um - blocked[row][column]
            if free >= 0.5 * bin_um * bin_um:
                bins.append((used[row][column] / free, column * bin_um, row * bin_um))
    return sorted(bins, reverse=True)


def overflow_map(die, boxes, cell_um):
    columns = int(die[2] // cell_um) + 1
    rows = int(die[3] // cell_um) + 1
    counts = [[0] * columns for _ in range(rows)]
    for x0, y0, x1, y1 in boxes:
        counts[min(int(((y0 + y1) / 2) // cell_um), rows - 1)][min(int(((x0 + x1) / 2) // cell_um), columns - 1)] += 1
    lines = []
    for row in reversed(range(rows)):
        lines.append("".join("." if not count else str(min(count, 9)) for count in counts[row]))
    return lines


def study(name, folder, sizes, bin_um, map_um):
    stop = os.path.join(folder, "study_stop.txt")
    if os.path.exists(stop):
        lines = [line.strip() for line in read_lines(stop) if line.strip()]
        if not lines:
            raise InputError(f"{stop} is empty")
        return {"name": name, "stopped": lines[-1]}
    die, core_rows, cells = read_def(os.path.join(folder, "6_placed.def"), sizes)
    floorplan = os.path.join(folder, "study_floorplan.txt")
    failed_items = []
    if os.path.exists(floorplan):
        lines = read_lines(floorplan)
        if not any(line.startswith(("PASS", "FAIL")) for line in lines):
            raise InputError(f"{floorplan} holds no verdict")
        failed_items = [line.split()[1] for line in lines if line.startswith("FAIL")]
    core_x0 = min(row[0] for row in core_rows)
    core_x1 = max(row[2] for row in core_rows)
    core_y0 = min(row[1] for row in core_rows)
    core_y1 = max(row[1] for row in core_rows) + 0.27
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    placed = sum(width * height for master, _, _, width, height in cells if not SKIPPED_MASTERS.match(master))
    logic = sum(width * height for master, _, _, width, height in cells
                if not SKIPPED_MASTERS.match(master) and not TAP_MASTERS.match(master) and width <= 5)
    bins = densest_bins(die, cells, bin_um)
    if not os.path.exists(os.path.join(folder, "8_global_route.odb")):
        raise InputError(f"{folder}: no global route database")
    boxes = read_congestion(os.path.join(folder, "reports", "congestion.rpt"))
    repaired = read_congestion(os.path.join(folder, "reports", "congestion_repaired.rpt"))
    placed_slack = read_slack(os.path.join(folder, "logs", "place_repair.log"), ["max"])
    routed_slack = read_slack(os.path.join(folder, "logs", "global_route.log"), ["max", "min"])
    return {
        "name": name, "die": die[2] * die[3], "core": (die[2] - 2 * core_x0, die[3] - 2 * core_y0),
        "utilization": placed / core_area, "logic": logic, "cells": len(cells),
        "bins": bins, "over85": sum(1 for density, _, _ in bins if density > 0.85),
        "congested": len(boxes), "congested_repaired": len(repaired),
        "map": overflow_map(die, boxes + repaired, map_um),
        "placed_setup": placed_slack["max"], "routed_setup": routed_slack["max"], "routed_hold": routed_slack["min"],
        "floorplan": failed_items if os.path.exists(floorplan) else None,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", action="append", required=True, metavar="NAME=FOLDER")
    parser.add_argument("--bin-um", type=float, default=10.8)
    parser.add_argument("--map-um", type=float, default=10.8)
    arguments = parser.parse_args()
    try:
        sizes = lef_sizes()
        results = []
        for entry in arguments.outline:
            name, _, folder = entry.partition("=")
            if not folder:
                raise InputError(f"outline {entry} is not NAME=FOLDER")
            results.append(study(name, folder, sizes, arguments.bin_um, arguments.map_um))
    except InputError as error:
        print(f"FAIL outline_study: {error}")
        return 1

    print(f"{'outline':8} {'core um':>16} {'die um2':>8} {'util':>6} {'bins>85%':>8} {'densest':>8} "
          f"{'gcells':>6} {'after':>6} {'placed':>7} {'routed':>7} {'hold':>6}")
    for result in results:
        if "stopped" in result:
            print(f"{result['name']:8} stopped: {result['stopped']}")
            continue
        print(f"{result['name']:8} {result['core'][0]:7.2f} x {result['core'][1]:6.2f} {result['die']:8.0f} "
              f"{100 * result['utilization']:5.1f}% {result['over85']:8d} {100 * result['bins'][0][0]:7.1f}% "
              f"{result['congested']:6d} {result['congested_repaired']:6d} {result['placed_setup']:7.1f} "
              f"{result['routed_setup']:7.1f} {result['routed_hold']:6.1f}")
    for result in results:
        if "stopped" in result:
            continue
        if result["floorplan"] is None:
            print(f"\noutline {result['name']}: floorplan check not run")
        else:
            print(f"\noutline {result['name']}: floorplan check failed on {', '.join(result['floorplan']) or 'nothing'}")
        print(f"outline {result['name']}: densest {arguments.bin_um} um bins (density, x, y)")
        for density, x, y in result["bins"][:5]:
            print(f"  {100 * density:5.1f}%  {x:6.1f} {y:6.1f}")
        print(f"outline {result['name']}: gcells over adjusted capacity by {arguments.map_um} um square, "
              f"north up, before and after repair")
        for line in result["map"]:
            print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
