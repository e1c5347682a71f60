#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
import tomllib

from outline import count_cells, read_liberty

# spare flops of a metal-only change, tied off and on no chain
SPARE_FLOP = re.compile(r"spare_\d+_flop")

ROW_HEIGHT = 3.78
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# side that the bottom edge of a macro faces in each DEF orientation
BOTTOM_FACES = {"N": "south", "FN": "south", "S": "north", "FS": "north",
                "W": "east", "FE": "east", "E": "west", "FW": "west"}


class Layout:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.rows = []
        self.nets = {}
        with open(path) as text:
            content = text.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
        self.die = [int(v) / self.units for v in die.groups()]
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", content, re.M):
            x, y, sites, step = (int(v) for v in row.groups())
            self.rows.append((x / self.units, y / self.units, (x + sites * step) / self.units, y / self.units + ROW_HEIGHT))
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.M | re.S).group(1)
        for item in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name.replace("\\", "")] = (master, int(x) / self.units, int(y) / self.units, orient)
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", content, re.M | re.S).group(1)
        for item in section.split(";"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", item)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            if name:
                self.pins[name.group(1)] = {
                    "layer": layer.group(1) if layer else None,
                    "xy": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
                    "supply": "USE POWER" in item or "USE GROUND" in item,
                }
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", content, re.M | re.S)
        for item in (section.group(1).split(";\n") if section else []):
            name = re.search(r"-\s+(\S+)", item)
            if name:
                self.nets[name.group(1)] = [(c.replace("\\", ""), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)]


def read_lef(paths):
    sizes = {}
    for path in paths:
        with open(path) as text:
            for macro, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text.read(), re.M | re.S):
                sizes[macro] = (float(width), float(height))
    return sizes


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def box(layout, sizes, name):
    master, x, y, orient = layout.components[name]
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


class Check:
    def __init__(self):
        self.failed = False

    def rule(self, level, name, ok, detail):
        verdict = "PASS" if ok else "FAIL"
        self.failed |= not ok
        print(f"{verdict} {level} {name}: {detail}")

    def skip(self, level, name, detail):
        print(f"SKIP {level} {name}: {detail}")


def macros(layout, sizes):
    return [name for name, (master, *_) in layout.components.items()
            if master in sizes and sizes[master][0] * sizes[master][1] > 1000]


def core(layout, sizes):
    boxes = list(layout.rows) + [box(layout, sizes, name) for name in macros(layout, sizes)]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def find(layout, master, pattern):
    return [name for name, (cell, *_) in layout.components.items() if cell == master and fnmatch.fnmatchcase(name, pattern)]


def check_keepouts(check, level, layout, sizes, settings):
    keep_x = float(settings["MACRO_KEEPOUT_X"])
    keep_y = float(settings["MACRO_KEEPOUT_Y"])
    blocks = macros(layout, sizes)
    zones = []
    for name in blocks:
        x0, y0, x1, y1 = box(layout, sizes, name)
        zones.append((name, (x0 - keep_x, y0 - keep_y, x1 + keep_x, y1 + keep_y)))
    intruders = []
    for name, (master, x, y, orient) in layout.components.items():
        if name in blocks or master not in sizes:
            continue
        width, height = sizes[master]
        cell = (x, y, x + width, y + height)
        intruders += [f"{name} in the keep-out of {macro}" for macro, zone in zones if overlaps(cell, zone)]
    rows = [row for row in layout.rows if any(overlaps(row, zone) for _, zone in zones)]
    check.rule(level, "keep-outs", not intruders and not rows,
               f"{len(intruders)} cells and {len(rows)} rows within {keep_x} x {keep_y} um of {len(blocks)} macros"
               + (f", first {intruders[0]}" if intruders else ""))


def check_pin_sides(check, level, layout, expected):
    x0, y0, x1, y1 = layout.die
    wrong = []
    for name, pin in layout.pins.items():
        if pin["supply"]:
            continue
        side = next((side for pattern, side in expected if fnmatch.fnmatchcase(name, pattern)), None)
        if pin["xy"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["xy"]
        found = min(((abs(y - y1), "north"), (abs(y - y0), "south"), (abs(x - x1), "east"), (abs(x - x0), "west")))
        if found[0] > 1.0 or found[1] != side:
            wrong.append(f"{name} on the {found[1]} edge, not the {side}")
    check.rule(level, "pin sides", not wrong,
               f"{len(layout.pins) - len(wrong)} of {len(layout.pins)} pins on their edge" + (f", first {wrong[0]}" if wrong else ""))


def check_layers(check, level, layout, settings, limits):
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    flow_top = settings.get("MAX_ROUTING_LAYER")
    high = [name for name, pin in layout.pins.items()
            if not pin["supply"] and pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(top)]
    supplies = sorted({pin["layer"] for pin in layout.pins.values() if pin["supply"]})
    check.rule(level, "routing layers", flow_top == top and not high and supplies == [supply],
               f"flow routes up to {flow_top}, limit {top}; {len(high)} signal pins above it; supply pins on {supplies}, limit {supply}")


def check_chains(check, level, layout, chains, ends):
    pin_net = {}
    for net, pins in layout.nets.items():
        for component, pin in pins:
            pin_net[(component, pin)] = net
    flops = {component for component, pin in pin_net if pin == "SCD" and not SPARE_FLOP.fullmatch(component)}
    if not flops:
        check.rule(level, "chains", False, "no scan flop found")
        return

    # scan data passes through the buffers and inverter pairs that repair puts on long nets and
    # through the lockup latches between clock branches
    def passed(master, pin):
        if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
            return "X"
        if pin == "A" and master.startswith("sg13g2_inv"):
            return "Y"
        if pin == "D" and master.startswith("sg13g2_dllrq"):
            return "Q"
        return None

    def next_flops(net):
        found = []
        todo = [net]
        while todo:
            for component, pin in layout.nets.get(todo.pop(), []):
                master = layout.components.get(component, ("",))[0]
                if pin == "SCD":
                    found.append(component)
                elif passed(master, pin):
                    todo.append(pin_net.get((component, passed(master, pin))))
        return found

    # the pins that a flop's output reaches, past buffers and lockup latches
    def reached(net):
        pins = []
        todo = [net]
        while todo:
            for component, pin in layout.nets.get(todo.pop(), []):
                master = layout.components.get(component, ("",))[0]
                if passed(master, pin):
                    todo.append(pin_net.get((component, passed(master, pin))))
                else:
                    pins.append((component, pin))
        return pins

    starts = [next_flops(pin_net.get(("PIN", f"scan_in[{index}]"), f"scan_in[{index}]")) for index in range(chains)]
    if not any(starts):
        check.skip(level, "chains", f"not stitched yet, no scan input reaches any of {len(flops)} scan flops")
        return
    lengths = []
    open_ends = []
    for index, first in enumerate(starts):
        length = 0
        seen = set()
        flop = first[0] if first else None
        last = None
        while flop and flop not in seen:
            seen.add(flop)
            length += 1
            last = flop
            flop = next((f for f in next_flops(pin_net.get((flop, "Q"))) if f not in seen), None)
        lengths.append(length)
        if last is None or ends(index) not in reached(pin_net.get((last, "Q"))):
            open_ends.append(index)
    longest = max(lengths)
    balanced = longest > 0 and (longest - min(lengths)) <= 0.1 * longest
    check.rule(level, "chains", balanced and sum(lengths) == len(flops) and not open_ends,
               f"{chains} chains of {min(lengths)} to {longest} flops, {sum(lengths)} of {len(flops)} scan flops on them, "
               f"{len(open_ends)} not ending where they should")


def partition(check, args, sizes, settings, limits):
    level = "search_partition"
    layout = Layout(args.partition)
    left, bottom, right, top = core(layout, sizes)
    core_area = (right - left) * (top - bottom)

    cells = read_liberty(args.liberty)
    counts = count_cells(args.partition_netlist, cells)
    scan_area = cells[settings["SCAN_FLOP_MASTER"]]["area"]
    counted = sum(n * (scan_area if cells[cell]["flop"] else cells[cell]["area"]) for cell, n in counts.items())
    utilization = counted / core_area
    target = float(settings["PARTITION_UTILIZATION"])
    check.rule(level, "utilization", abs(utilization - target) <= 0.005,
               f"{100 * utilization:.2f}% of a {right - left:.1f} x {top - bottom:.1f} um core, target {100 * target:.0f}%, "
               f"every flop at {scan_area} um2")

    window = "RM_IHPSG13_1P_256x64_c2_bm_bist"
    store = "RM_IHPSG13_1P_256x32_c2_bm_bist"
    expected = [(window, settings["REFERENCE_WINDOW"], "south", "north"),
                (window, settings["BACKGROUND_WINDOW"], "north", "south"),
                (store, settings["CURRENT_STORE"], "north", "south")]
    faults = []
    for master, pattern, faces, edge in expected:
        found = find(layout, master, pattern)
        if len(found) != 1:
            faults.append(f"{len(found)} instances of {master} match {pattern}")
            continue
        x0, y0, x1, y1 = box(layout, sizes, found[0])
        orient = layout.components[found[0]][3]
        if BOTTOM_FACES[orient] != faces:
            faults.append(f"{found[0]} is {orient}, its pins face {BOTTOM_FACES[orient]}, not {faces}")
        if (edge == "north" and abs(y1 - top) > 0.01) or (edge == "south" and abs(y0 - bottom) > 0.01):
            faults.append(f"{found[0]} is not on the {edge} edge of the core")
    check.rule(level, "macro orientation", not faults, faults[0] if faults else "pair facing across the channel, store facing north")

    check_keepouts(check, level, layout, sizes, settings)
    references = find(layout, window, settings["REFERENCE_WINDOW"])
    bus_start = box(layout, sizes, references[0])[2] if references else layout.die[2]
    outside = [name for name, pin in layout.pins.items() if not pin["supply"] and pin["xy"] and pin["xy"][0] < bus_start]
    check.rule(level, "bus pins", not outside,
               f"{len(outside)} pins over the reference window, which ends at x = {bus_start:.1f} um")
    check_pin_sides(check, level, layout, [("*", "north")])
    check_layers(check, level, layout, settings, limits)
    check_chains(check, level, layout, 4, lambda index: ("PIN", f"scan_out[{index}]"))


def top(check, args, sizes, settings, limits):
    level = "motion_search"
    layout = Layout(args.top)
    x0, y0, x1, y1 = layout.die
    aspect = (x1 - x0) / (y1 - y0)
    target = float(settings["TOP_ASPECT"])
    check.rule(level, "aspect", abs(aspect / target - 1) <= 0.02, f"die {x1 - x0:.1f} x {y1 - y0:.1f} um, {aspect:.3f} to 1, target {target}")

    parts = {}
    for name, (master, *_) in layout.components.items():
        index = re.search(r"(\d+)\D*$", name)
        if master == "search_partition" and index:
            parts[int(index.group(1))] = name
    if sorted(parts) != [0, 1, 2, 3]:
        check.rule(level, "partitions", False, f"found partitions {sorted(parts)}")
        return
    boxes = {index: box(layout, sizes, name) for index, name in parts.items()}
    orients = {index: layout.components[name][3] for index, name in parts.items()}
    limit = float(settings["CHANNEL_LIMIT"])
    across = boxes[1][0] - boxes[0][2]
    down = boxes[0][1] - boxes[2][3]
    placed = orients == {0: "N", 1: "N", 2: "FS", 3: "FS"} and boxes[0][1] > boxes[2][1] and boxes[1][0] > boxes[0][0]
    check.rule(level, "partitions", placed and 0 < across <= limit and 0 < down <= limit,
               f"P0 to P3 {[orients[i] for i in range(4)]}, channels {across:.1f} and {down:.1f} um, limit {limit}")

    faults = []
    west_column = float(settings["WEST_COLUMN"])
    for master, pattern, faces in [("RM_IHPSG13_1P_256x64_c2_bm_bist", "*", "east"), ("RM_IHPSG13_1P_256x32_c2_bm_bist", "*", "west")]:
        for name in find(layout, master, pattern):
            orient = layout.components[name][3]
            if BOTTOM_FACES[orient] != faces:
                faults.append(f"{name} is {orient}, its pins face {BOTTOM_FACES[orient]}, not {faces}")
            if box(layout, sizes, name)[2] > west_column:
                faults.append(f"{name} leaves the west column")
    check.rule(level, "macro orientation", not faults, faults[0] if faults else "strip buffers face the cluster, block stagings the ingress")

    check_keepouts(check, level, layout, sizes, settings)
    check_pin_sides(check, level, layout, [("s_cur_*", "west"), ("s_ref_*", "west"), ("m_out_*", "east"), ("*", "south")])
    check_layers(check, level, layout, settings, limits)
    check_chains(check, level, layout, 16, lambda index: (parts[index // 4], f"scan_in[{index % 4}]"))


def main():
    parser = argparse.ArgumentParser(description="Hold the placed layouts and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--partition")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--partition-settings", nargs="+", default=[])
    parser.add_argument("--top-settings", nargs="+", default=[])
    parser.add_argument("--partition-limits", default="signoff/search_partition.limits.toml")
    parser.add_argument("--top-limits", default="signoff/motion_search.limits.toml")
    args = parser.parse_args()

    check = Check()
    try:
        sizes = read_lef(args.lef)
        if args.partition:
            settings = read_settings(args.partition_settings)
            with open(args.partition_limits, "rb") as limits:
                partition(check, args, sizes, settings, tomllib.load(limits))
        if args.top:
            settings = read_settings(args.top_settings)
            with open(args.top_limits, "rb") as limits:
                top(check, args, sizes, settings, tomllib.load(limits))
    except (OSError, KeyError, AttributeError, IndexError, ValueError) as error:
        print(f"FAIL check could not run: {type(error).__name__} {error}")
        return 1
    if not args.partition and not args.top:
        print("FAIL check could not run: no layout given")
        return 1
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
