#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def figure(name):
    try:
        return float(os.environ[name])
    except KeyError:
        sys.exit(f"outline: {name} is not set (flow/floorplan.mk)")


def read_liberty(paths):
    cells = {}
    for path in paths:
        name = None
        depth = 0
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match and depth == 1:
                    name = match.group(1)
                    cells[name] = {"area": 0.0, "flop": False}
                elif name and depth == 2:
                    area = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                    if area:
                        cells[name]["area"] = float(area.group(1))
                    if re.match(r"\s*ff\s*\(", line):
                        cells[name]["flop"] = True
                depth += line.count("{") - line.count("}")
                if depth < 2:
                    name = None
    return cells


def count_cells(netlist, cells):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) in cells:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        sys.exit(f"outline: no library cells found in {netlist}")
    return counts


def snap(value, step):
    return round(round(value / step) * step, 3)


def read_die(outline):
    with open(outline) as text:
        for line in text:
            match = re.match(r"\s*export\s+DIE_AREA\s*=\s*(.*)", line)
            if match:
                return [float(word) for word in match.group(1).split()]
    sys.exit(f"outline: no DIE_AREA in {outline}")


def partition(args):
    cells = read_liberty(args.liberty)
    counts = count_cells(args.netlist, cells)
    scan_area = cells[os.environ.get("SCAN_FLOP_MASTER", "sg13g2_sdfrbpq_1")]["area"]
    macro_masters = set(args.macro)

    flops = sum(n for cell, n in counts.items() if cells[cell]["flop"])
    macros = sum(n for cell, n in counts.items() if cell in macro_masters)
    macro_area = sum(n * cells[cell]["area"] for cell, n in counts.items() if cell in macro_masters)
    logic_area = sum(n * cells[cell]["area"] for cell, n in counts.items()
                     if not cells[cell]["flop"] and cell not in macro_masters)
    flop_area = flops * scan_area
    utilization = figure("PARTITION_UTILIZATION")
    core_area = (logic_area + flop_area + macro_area) / utilization

    aspect = figure("TOP_ASPECT")
    margin_x = figure("PARTITION_MARGIN_X")
    margin_y = figure("PARTITION_MARGIN_Y")
    across = figure("WEST_COLUMN") + figure("PARTITION_CHANNEL") + figure("EAST_COLUMN")
    down = 2 * figure("BUS_STRIP") + figure("PARTITION_CHANNEL")
    offset = (aspect * (down + 4 * margin_y) - across - 4 * margin_x) / 2
    height = (-offset + math.sqrt(offset * offset + 4 * aspect * core_area)) / (2 * aspect)
    height = snap(height, ROW_HEIGHT)
    width = snap(aspect * height + offset, SITE_WIDTH)
    die_width = round(width + 2 * margin_x, 3)
    die_height = round(height + 2 * margin_y, 3)
    reached = (logic_area + flop_area + macro_area) / (width * height)

    lines = [
        f"# cells {sum(counts.values())}, flops {flops} at {scan_area} um2, macros {macros}",
        f"# logic {logic_area:.0f} um2, flops {flop_area:.0f} um2, macros {macro_area:.0f} um2",
        f"# core {width} x {height} um at {100 * reached:.2f}% utilization",
        f"export DIE_AREA = 0 0 {die_width} {die_height}",
        f"export CORE_AREA = {margin_x} {margin_y} {round(margin_x + width, 3)} {round(margin_y + height, 3)}",
    ]
    return lines


def top(args):
    _, _, part_width, part_height = read_die(args.partition)
    channel = figure("PARTITION_CHANNEL")
    margin = figure("TOP_MARGIN")
    width = round(figure("WEST_COLUMN") + 2 * part_width + channel + figure("EAST_COLUMN"), 2)
    height = round(figure("BUS_STRIP") + figure("SOUTH_STRIP") + 2 * part_height + channel, 2)
    core_x = snap(margin, SITE_WIDTH)
    core_y = snap(margin, ROW_HEIGHT)
    core_width = snap(width - 2 * core_x, SITE_WIDTH)
    core_height = math.floor((height - 2 * core_y) / ROW_HEIGHT) * ROW_HEIGHT
    lines = [
        f"# partition die {part_width} x {part_height} um, aspect {width / height:.3f}",
        f"export DIE_AREA = 0 0 {width} {height}",
        f"export CORE_AREA = {core_x} {core_y} {round(core_x + core_width, 3)} {round(core_y + core_height, 3)}",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Derive the die and core of a level from its synthesized netlist.")
    levels = parser.add_subparsers(dest="level", required=True)
    part = levels.add_parser("partition")
    part.add_argument("--netlist", required=True)
    part.add_argument("--liberty", nargs="+", required=True)
    part.add_argument("--macro", nargs="+", required=True)
    part.add_argument("--output", required=True)
    whole = levels.add_parser("top")
    whole.add_argument("--partition", required=True)
    whole.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = partition(args) if args.level == "partition" else top(args)
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
