#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import textwrap
import tomllib
from decimal import ROUND_HALF_UP, Decimal

import scan_chains

PARTITION = "search_partition"
TOP = "motion_search"
CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
WIDTH = 79


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def rounded(text, places):
    try:
        value = Decimal(str(text))
    except ArithmeticError:
        raise Missing(f"'{text}' is not a number")
    value = value.quantize(Decimal(1).scaleb(-places), rounding=ROUND_HALF_UP)
    if value == 0:
        value = abs(value)
    return f"{value:,.{places}f}"


def signed(text, places):
    figure = rounded(text, places)
    return figure if figure.startswith("-") else "+" + figure


def literal(name):
    return f"``{name}``"


# rst list table

def list_table(caption, header, rows):
    lines = [".. written by scripts/doc_tables.py from the build with make doc-tables, not to be edited by hand",
             "",
             f".. list-table:: {caption}" if caption else ".. list-table::",
             "   :header-rows: 1",
             ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lead = "   * - " if column == 0 else "     - "
            if not cell:
                lines.append(lead.rstrip())
                continue
            wrapped = textwrap.wrap(cell, WIDTH - len(lead), break_long_words=False, break_on_hyphens=False)
            lines.append(lead + wrapped[0])
            lines.extend(" " * len(lead) + part for part in wrapped[1:])
    return "\n".join(lines) + "\n"


# sign-off reports

class Report:
    def __init__(self, build, level):
        self.path = os.path.join(build, level, "signoff", "report.json")
        try:
            self.data = json.loads(read(self.path))
        except json.JSONDecodeError as error:
            raise Missing(f"{self.path} is not JSON: {error}")

    def figure(self, name):
        value = self.data.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            raise Missing(f"{self.path} holds no figure {name}")
        return value

    def item(self, check, name, pattern):
        for item in self.data.get("checks", {}).get(check, {}).get("items", []):
            if item.get("name") == name:
                found = re.match(pattern, item.get("text", ""))
                if not found:
                    raise Missing(f"{self.path}: {check} {name} reads '{item.get('text')}'")
                return found
        raise Missing(f"{self.path} holds no item {name} in check {check}")


# def files

class Layout:
    def __init__(self, path):
        self.path = path
        text = read(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
        if not units or not die:
            raise Missing(f"{path} has no units or no die area from the origin")
        self.units = int(units.group(1))
        self.width, self.height = (int(value) / self.units for value in die.groups())
        self.text = text

    def section(self, name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", self.text, re.M | re.S)
        if not found:
            raise Missing(f"{self.path} has no {name} section")
        return found.group(1)

    def pins(self):
        pins = {}
        for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", self.section("PINS"), re.M | re.S):
            if "+ SPECIAL" in body:
                continue
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", body)
            if not shape or not place:
                raise Missing(f"{self.path}: pin {name} has no shape or is not placed N")
            left, bottom, right, top = (int(value) for value in shape.groups()[1:])
            x = (int(place.group(1)) + (left + right) / 2) / self.units
            y = (int(place.group(2)) + (bottom + top) / 2) / self.units
            pins[name] = (shape.group(1), x, y)
        return pins

    def components(self, cells):
        placed = {}
        pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;"
        for name, cell, x, y, orient in re.findall(pattern, self.section("COMPONENTS"), re.M):
            if cell in cells:
                placed[name.replace("\\", "")] = (cell, int(x) / self.units, int(y) / self.units, orient)
        return placed

    def stripes(self, layer):
        stripes = {}
        for net, body in re.findall(r"^\s*- (\S+) \(.*?\n(.*?);\s*$", self.section("SPECIALNETS"), re.M | re.S):
            pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
            for width, x0, y0, x1, y1 in re.findall(pattern, body):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                stripes.setdefault(net, []).append(tuple(int(value) / self.units for value in (width, x0, y0, x1, y1)))
        return stripes


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for macro, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE (\S+) BY (\S+) ;", read(path), re.M | re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def um(value, places=2):
    return rounded(f"{value:.6f}", places)


def pitch(values, where):
    steps = {round(abs(b - a), 3) for a, b in zip(values, values[1:])}
    if len(steps) != 1:
        raise Missing(f"{where}: the spacing is not uniform ({sorted(steps)})")
    return steps.pop()


# partition budgets

def view_correlation(build, commit):
    path = os.path.join(build, "checks_timing", "views", "table.txt")
    text = read(path)
    if not re.search(r"^view-correlation: \S+", text, re.M):
        raise Missing(f"{path} has no verdict line")
    worst = {}
    for corner, port, check, optimism, name in re.findall(
            r"^(slow|fast)\s+(input|output)\s+(hold|setup)\s+\d+\s+(-?\d+\.\d+)\s+(\S+)$", text, re.M):
        worst[(corner, port, check)] = f"{rounded(optimism, 3)} ({literal(name)})"
    rows = []
    for port, check in [("output", "hold"), ("output", "setup"), ("input", "hold"), ("input", "setup")]:
        row = [f"{port}s, {check}"]
        for corner in ("slow", "fast"):
            if (corner, port, check) not in worst:
                raise Missing(f"{path} has no {corner} {port} {check} line")
            row.append(worst[(corner, port, check)])
        rows.append(row)
    caption = f"Optimism of the views against flat timing, ns (view-correlation check in make signoff at {commit})"
    return list_table(caption, ["ports, check", "slow, worst port", "fast, worst port"], rows)


# liberty views

def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)?|(\w+)\s*:\s*([^;]*);|(\}))')
    root = {"type": "", "name": "", "attrs": {}, "complex": [], "groups": []}
    stack = [root]
    position = 0
    while True:
        found = token.match(text, position)
        if not found:
            if text[position:].strip():
                raise Missing(f"{path}: unparsed text at '{text[position:position + 40].strip()}'")
            break
        position = found.end()
        kind, arguments, brace, attribute, value, close = found.groups()
        if close:
            stack.pop()
            if not stack:
                raise Missing(f"{path}: unbalanced braces")
        elif attribute:
            stack[-1]["attrs"][attribute] = value.strip().strip('"')
        elif brace == "{":
            group = {"type": kind, "name": arguments.strip().strip('"'), "attrs": {}, "complex": [], "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        else:
            stack[-1]["complex"].append((kind, arguments))
    cells = [group for library in root["groups"] for group in library["groups"] if group["type"] == "cell"]
    if len(stack) != 1 or len(cells) != 1:
        raise Missing(f"{path} does not hold exactly one cell")
    pins = {}
    for group in cells[0]["groups"]:
        members = [group] if group["type"] == "pin" else group["groups"] if group["type"] == "bus" else []
        pins.update({pin["name"]: pin for pin in members if pin["type"] == "pin"})
    return pins


class View:
    def __init__(self, path):
        self.path = path
        self.pins = parse_liberty(path)

    def ports(self, names):
        ports = [pin for pin in self.pins if re.sub(r"\[\d+\]$", "", pin) in names]
        if not ports:
            raise Missing(f"{self.path} has none of the ports {', '.join(sorted(names))}")
        return ports

    # the first entry of every table of the arcs: zero slew, and no load beyond the pin's own
    def arcs(self, port, types, related=None, tables=None):
        values = []
        for arc in self.pins[port]["groups"]:
            if arc["type"] != "timing" or arc["attrs"].get("timing_type") not in types:
                continue
            if related and arc["attrs"].get("related_pin") != related:
                continue
            for table in arc["groups"]:
                if tables and table["type"] not in tables:
                    continue
                entries = [arguments for kind, arguments in table["complex"] if kind == "values"]
                first = re.match(r'\s*"\s*(-?\d+\.?\d*(?:[eE]-?\d+)?)', entries[0]) if entries else None
                if not first:
                    raise Missing(f"{self.path}: no values in a {table['type']} table of {port}")
                values.append(float(first.group(1)))
        if not values:
            raise Missing(f"{self.path}: {port} has no {' or '.join(types)} arc"
                          + (f" to {related}" if related else ""))
        return values

    def worst_by_port(self, names, types, related=None):
        return sorted((max(self.arcs(port, types, related)), port) for port in self.ports(names))

    def clock_to_output(self, names):
        return sorted((value, port) for port in self.ports(names)
                      for value in self.arcs(port, ("rising_edge",), tables=("cell_rise", "cell_fall")))

    def insertion(self, clock):
        return [self.arcs(clock, (kind,), tables=("cell_rise",))[0]
                for kind in ("min_clock_tree_path", "max_clock_tree_path")]

    def capacitance(self, port):
        try:
            return float(self.pins[port]["attrs"]["capacitance"])
        except (KeyError, ValueError):
            raise Missing(f"{self.path}: {port} has no capacitance")


BUS_INPUTS = {"bc_data", "bc_slot", "bc_valid", "blk_data", "blk_addr", "blk_valid", "cmd_row", "cmd_width",
              "cmd_lambda", "cmd_picture", "cmd_valid", "out_credit"}
BUS_OUTPUTS = {"sts_slot_release", "sts_buffer_release", "sts_cmd_taken", "sts_searching", "out_data", "out_kind",
               "out_valid"}
TEST_OUTPUTS = {"scan_out", "bist_done", "bist_fail"}
RING_INPUTS = {"ring_rst_n", "ring_si", "ring_shift", "ring_capture"}
PARTITION_SHARE = Decimal("0.4")


def uncertainty(sdc, kind):
    found = re.search(rf"^set_clock_uncertainty -{kind} (\d+\.?\d*) \[all_clocks\]", read(sdc), re.M)
    if not found:
        raise Missing(f"{sdc} sets no {kind} uncertainty for all clocks")
    return Decimal(found.group(1))


def timing_views(build, sdc, commit):
    report = Report(build, PARTITION)
    setup, hold = uncertainty(sdc, "setup"), uncertainty(sdc, "hold")
    inside = {clock: Decimal(str(report.figure(f"period_{clock}_ns"))) * PARTITION_SHARE - setup
              for clock in ("core_clk", "ring_clk")}
    views = {corner: View(os.path.join(build, TOP, "partition_views", f"{PARTITION}_{corner}.lib"))
             for corner in ("slow", "fast")}

    def figure(value):
        return rounded(f"{value:.6f}", 3)

    def named(entry):
        return f"{figure(entry[0])} ({literal(entry[1])})"

    def span(entries, name=True):
        text = f"{figure(entries[0][0])} to {figure(entries[-1][0])}"
        return f"{text} ({literal(entries[-1][1])})" if name else text

    rows = {}
    for corner, view in views.items():
        insertion = {clock: [Decimal(f"{value:.6f}") for value in view.insertion(clock)]
                     for clock in ("core_clk", "ring_clk")}

        def bounds(clock):
            early, late = insertion[clock]
            return {"late": figure(early + inside[clock]), "early": figure(late + hold),
                    "setup": figure(inside[clock] - late), "hold": figure(early - hold)}

        core, ring = bounds("core_clk"), bounds("ring_clk")
        bus_out = view.clock_to_output(BUS_OUTPUTS)
        test_out = view.clock_to_output(TEST_OUTPUTS)
        ring_out = view.clock_to_output({"ring_so"})
        capacitances = sorted((view.capacitance(port), port) for port in view.ports(BUS_INPUTS))
        rst_core = view.worst_by_port({"core_rst_n"}, ("setup_rising",), "core_clk")
        rst_ring = view.worst_by_port({"core_rst_n"}, ("setup_rising",), "ring_clk")
        periods = [view.arcs(clock, ("minimum_period",), tables=("rise_constraint",))[0]
                   for clock in ("core_clk", "ring_clk")]
        rows[corner] = [
            (", ".join(figure(value) for value in insertion["core_clk"]), ""),
            (", ".join(figure(value) for value in insertion["ring_clk"]), ""),
            (named(bus_out[-1]), core["late"]),
            (named(bus_out[0]), core["early"]),
            (span(view.worst_by_port(BUS_INPUTS, ("setup_rising",))), core["setup"]),
            (span(view.worst_by_port(BUS_INPUTS, ("hold_rising",))), core["hold"]),
            (span(test_out, False), f"{core['early']}, {core['late']}"),
            (span(view.worst_by_port({"scan_in", "bist_start"}, ("setup_rising",)), False), core["setup"]),
            (span(view.worst_by_port({"scan_in", "scan_en", "bist_en", "bist_start"}, ("hold_rising",), "core_clk")),
             core["hold"]),
            (span(ring_out, False), f"{ring['early']}, {ring['late']}"),
            (span(view.worst_by_port(RING_INPUTS, ("setup_rising",))), ring["setup"]),
            (span(view.worst_by_port(RING_INPUTS, ("hold_rising",))), ring["hold"]),
            (f"{figure(rst_core[0][0])}, {figure(rst_ring[0][0])}", ""),
            (", ".join(figure(value) for value in periods), ""),
            (f"{capacitances[0][0]:.4f} to {capacitances[-1][0]:.4f} ({literal(capacitances[-1][1])})", ""),
            (", ".join(f"{view.capacitance(clock):.4f}" for clock in ("core_clk", "ring_clk")), ""),
        ]
    labels = [
        ("insertion delay *L*, early and late arc", "``core_clk``"),
        ("insertion delay *L*, early and late arc", "``ring_clk``"),
        ("clock-to-output, late, largest", "bus outputs"),
        ("clock-to-output, early, smallest", "bus outputs"),
        ("setup, range", "bus inputs"),
        ("hold, range", "bus inputs"),
        ("clock-to-output, early to late", "test outputs"),
        ("setup, range", "``scan_in``, ``bist_start``"),
        ("hold at ``core_clk``, range", "test inputs except ``test_mode``"),
        ("clock-to-output, early to late", "``ring_so``"),
        ("setup, range", "ring inputs except ``ring_update``"),
        ("hold, range", "ring inputs except ``ring_update``"),
        ("setup arc at ``core_clk``, at ``ring_clk``", "``core_rst_n``"),
        ("minimum period, ``core_clk`` and ``ring_clk``", ""),
        ("input capacitance, pF", "bus inputs"),
        ("input capacitance, pF", "``core_clk``, ``ring_clk``"),
    ]
    table = [[label, ports, *rows["slow"][index], *rows["fast"][index]] for index, (label, ports) in enumerate(labels)]
    caption = f"Figures of the timing views, ns (views of make signoff at {commit})"
    return list_table(caption, ["figure", "ports", "slow", "slow bound", "fast", "fast bound"], table)


# integration notes

PIN_ROWS = [
    ("``s_ref_tdata[0]`` to ``[63]``, reference half", [f"s_ref_tdata[{bit}]" for bit in range(64)]),
    ("``s_ref_tvalid``, ``s_ref_tready``, ``s_ref_tlast``, ``s_ref_tuser``, ``s_cur_tvalid``, "
     "``s_cur_tready``, ``s_cur_tlast``, ``s_cur_tuser``",
     [f"s_{stream}_t{name}" for stream in ("ref", "cur") for name in ("valid", "ready", "last", "user")]),
    ("``s_cur_tdata``, bits ``k`` and ``64+k`` side by side from ``k`` = 0",
     [f"s_cur_tdata[{bit + half}]" for bit in range(64) for half in (0, 64)]),
    ("``s_ref_tdata[64]`` to ``[127]``, background half", [f"s_ref_tdata[{bit}]" for bit in range(64, 128)]),
    ("``m_out_tdata[0]`` to ``[127]``", [f"m_out_tdata[{bit}]" for bit in range(128)]),
    ("``m_out_tvalid``, ``m_out_tready``, ``m_out_tlast``, ``m_out_tuser``, ``m_out_tid[0]``, ``m_out_tid[1]``",
     ["m_out_tvalid", "m_out_tready", "m_out_tlast", "m_out_tuser", "m_out_tid[0]", "m_out_tid[1]"]),
    ("``core_clk``, ``core_rst_n``, ``ring_capture``, ``ring_clk``, ``ring_rst_n``, ``ring_shift``, "
     "``ring_si``, ``ring_so``, ``ring_update``, ``scan_en``, ``test_mode``, ``bist_done``, ``bist_en``, "
     "``bist_fail``, ``bist_start``",
     ["core_clk", "core_rst_n", "ring_capture", "ring_clk", "ring_rst_n", "ring_shift", "ring_si", "ring_so",
      "ring_update", "scan_en", "test_mode", "bist_done", "bist_en", "bist_fail", "bist_start"]),
    ("``scan_in[0]`` to ``[15]``", [f"scan_in[{bit}]" for bit in range(16)]),
    ("``scan_out[0]`` to ``[15]``", [f"scan_out[{bit}]" for bit in range(16)]),
]


def pin_side(layout, x, y):
    if x < 1:
        return "west"
    if x > layout.width - 1:
        return "east"
    if y < 1:
        return "south"
    if y > layout.height - 1:
        return "north"
    return None


def outline_pins(build, commit):
    layout = Layout(os.path.join(build, TOP, "results", "6_final.def"))
    pins = layout.pins()
    listed = [name for _, names in PIN_ROWS for name in names]
    unlisted = sorted(set(pins) - set(listed))
    if unlisted:
        raise Missing(f"{layout.path}: pins in no row of the table: {', '.join(unlisted[:8])}")
    rows = [["outline", "", "", f"{um(layout.width)} by {um(layout.height)}"]]
    for label, names in PIN_ROWS:
        absent = [name for name in names if name not in pins]
        if absent:
            raise Missing(f"{layout.path} has no pin {absent[0]}")
        layers = {pins[name][0] for name in names}
        sides = {pin_side(layout, *pins[name][1:]) for name in names}
        if len(layers) != 1 or len(sides) != 1 or None in sides:
            raise Missing(f"{layout.path}: the pins from {names[0]} lie on more than one layer or edge")
        side = sides.pop()
        along = [pins[name][2] if side in ("west", "east") else pins[name][1] for name in names]
        step = pitch(along, f"{layout.path}, pins from {names[0]}")
        descending = side in ("west", "east")
        if any((b >= a) if descending else (b <= a) for a, b in zip(along, along[1:])):
            raise Missing(f"{layout.path}: the pins from {names[0]} are not in order along the {side} edge")
        axis = "y" if descending else "x"
        span = f"{axis} {um(along[0])} {'down to' if descending else 'to'} {um(along[-1])}"
        rows.append([label, side, f"{layers.pop()}, {um(step)} um", span])
    caption = f"Outline and pins (top's final layout in make signoff at {commit})"
    return list_table(caption, ["pins, in order along the edge", "side", "layer, pitch", "position, um"], rows)


def supply_straps(build, config, commit):
    layout = Layout(os.path.join(build, TOP, "results", "6_final.def"))
    stripes = layout.stripes("TopMetal2")
    try:
        sources = tomllib.loads(read(config)).get("power", {}).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        raise Missing(f"{config} is not TOML: {error}")
    rows = []
    for net in ("VDD", "VSS"):
        straps = stripes.get(net)
        if not straps:
            raise Missing(f"{layout.path} has no TopMetal2 stripe of {net}")
        widths = {width for width, *_ in straps}
        if any(y0 != y1 or min(x0, x1) > 0 or max(x0, x1) < layout.width for _, x0, y0, x1, y1 in straps):
            raise Missing(f"{layout.path}: a TopMetal2 stripe of {net} does not run across the die")
        if len(widths) != 1:
            raise Missing(f"{layout.path}: the TopMetal2 stripes of {net} differ in width")
        centres = sorted(y0 for _, _, y0, _, _ in straps)
        step = pitch(centres, f"{layout.path}, TopMetal2 stripes of {net}")
        points = sources.get(net)
        if not points:
            raise Missing(f"{config} gives no power.sources.{net}")
        edges = sorted({x for _, x, _ in points})
        if len(edges) != 2 or sorted(y for _, _, y in points) != sorted(centres * 2):
            raise Missing(f"{config}: the sources of {net} are not both ends of every strap")
        rows.append([literal(net), f"{len(straps)}, across the die", f"{um(widths.pop(), 1)} um",
                     f"{um(centres[0])} to {um(centres[-1])} um, every {step:g} um",
                     f"both ends of every strap, x {um(edges[0], 1)} and {um(edges[1], 1)} um"])
    caption = f"TopMetal2 supply straps (top's final layout in make signoff at {commit})"
    return list_table(caption, ["net", "straps", "width", "centres, y", "feed points"], rows)


def ir_drop(build, total, commit):
    drops = {}
    for level in (TOP, PARTITION):
        report = Report(build, level)
        for net in ("VDD", "VSS"):
            found = report.item("ir", f"drop/{net}", r"(\d+\.?\d*) % \(at most (\d+\.?\d*)\), (\d+\.?\d*) mV ")
            drops[(level, net)] = found.groups()
    rows = []
    for level, label, note in [(TOP, "top, feed points to partition pins", ", estimate"),
                               (PARTITION, "partition, its supply pins to its cells", "")]:
        shares = {drops[(level, net)][1] for net in ("VDD", "VSS")}
        if len(shares) != 1:
            raise Missing(f"{level}: the ir check gives the two supplies different limits")
        row = [label, f"{rounded(shares.pop(), 1)}%"]
        for net in ("VDD", "VSS"):
            percent, _, millivolts = drops[(level, net)]
            row.append(f"{rounded(percent, 3)}% ({millivolts} mV){note}")
        rows.append(row)
    sums = [rounded(Decimal(drops[(TOP, net)][0]) + Decimal(drops[(PARTITION, net)][0]), 3) + "%"
            for net in ("VDD", "VSS")]
    rows.append(["sum", f"{rounded(total, 1)}%"] + sums)
    caption = f"Static IR drop (ir check of each level's whole sign-off in make signoff at {commit})"
    return list_table(caption, ["level", "share", literal("VDD"), literal("VSS")], rows)


def insertion_delay(build, commit):
    rows = []
    for level, label in [(TOP, "top"), (PARTITION, "partition")]:
        report = Report(build, level)
        for clock, modes, text in [("core_clk", ("func", "bist"), "func and bist"),
                                   ("ring_clk", ("func", "bist"), "func and bist"),
                                   ("scan_clk", ("shift",), "shift")]:
            row = [label, f"{literal(clock)}, {text}"]
            skews = []
            for _, corner in CORNERS:
                delays = {rounded(report.figure(f"clock_arrival_{clock}_{mode}_{corner}_ns"), 3) for mode in modes}
                skew = {rounded(report.item("clocks", f"port_skew/{mode}/{corner}/{clock}",
                                            r"(\d+\.?\d*(?:e-?\d+)?) ns ").group(1), 3) for mode in modes}
                if len(delays) != 1 or len(skew) != 1:
                    raise Missing(f"{report.path}: {clock} differs between {' and '.join(modes)} at {corner}")
                row.append(delays.pop())
                skews.append(skew.pop())
            rows.append(row + [", ".join(skews)])
    caption = ("Insertion delay and port register skew, ns (clocks check of each level's whole sign-off in "
               f"make signoff at {commit})")
    header = ["level", "clock, modes", "slow, 1.08 V 125 C", "typical, 1.20 V 25 C", "fast, 1.32 V -40 C",
              "skew at slow, typical, fast"]
    return list_table(caption, header, rows)


def flat_timing(build, commit):
    rows = []
    for mode in ("func", "bist", "shift"):
        figures = {}
        for corner in ("slow", "fast"):
            path = os.path.join(build, "checks_timing", f"flat_timing_{mode}_{corner}.txt")
            found = re.search(rf"^{mode}\s+{corner}\s+(-?\d+\.\d+)\s+-?\d+\.\d+\s+(-?\d+\.\d+)\s", read(path), re.M)
            if not found:
                raise Missing(f"{path} has no summary line for {mode} at {corner}")
            figures[corner] = found.groups()
        rows.append([mode, signed(figures["slow"][0], 3), signed(figures["fast"][0], 3),
                     signed(figures["slow"][1], 3), signed(figures["fast"][1], 3)])
    caption = (f"Flat timing, register paths, ns (flat-timing check in make signoff at {commit}, "
               "on both levels' sign-off netlists and extraction)")
    return list_table(caption, ["mode", "setup, slow", "setup, fast", "hold, slow", "hold, fast"], rows)


def delivered_clock(build, commit):
    figures = {}
    paths = {}
    for corner in ("slow", "fast"):
        path = paths[corner] = os.path.join(build, "checks_timing", f"delivered_clock_{corner}.txt")
        text = read(path)
        if not re.search(rf"^delivered-clock func {corner}: PASS$", text, re.M):
            raise Missing(f"{path} has no passing verdict for func at {corner}")
        for pin, late, slew, skew in re.findall(
                r"^(u_partition\d/\w+)\s+\S+\s+(\d+\.\d+)\s+\d+\.\d+\s+(\d+\.\d+)\s+\d+\s+\d+\s+\d+\s+([-+]\d+\.\d+)$",
                text, re.M):
            figures[(pin, corner)] = (late, slew, skew)
    rows = []
    for clock in ("core_clk", "ring_clk"):
        for index in range(4):
            pin = f"u_partition{index}/{clock}"
            for corner in ("slow", "fast"):
                if (pin, corner) not in figures:
                    raise Missing(f"{paths[corner]} has no line for {pin}")
            (slow, slew, slow_skew), (fast, _, fast_skew) = figures[(pin, "slow")], figures[(pin, "fast")]
            rows.append([literal(pin), rounded(slow, 3), rounded(fast, 3), rounded(slew, 3),
                         f"{signed(slow_skew, 3)}, {signed(fast_skew, 3)}"])
    caption = (f"Clock delivered by the top, ns (delivered-clock check in make signoff at {commit}, "
               "on both levels' sign-off netlists and extraction)")
    header = ["pin", "arrival, slow", "arrival, fast", "slew, slow",
              "partition registers less the other end, slow and fast"]
    return list_table(caption, header, rows)


# test note

# DEF orientations as matrices, named as the database names them
ORIENTS = {"N": ("R0", (1, 0, 0, 1)), "W": ("R90", (0, -1, 1, 0)), "S": ("R180", (-1, 0, 0, -1)),
           "E": ("R270", (0, 1, -1, 0)), "FN": ("MY", (-1, 0, 0, 1)), "FS": ("MX", (1, 0, 0, -1)),
           "FE": ("MYR90", (0, -1, -1, 0)), "FW": ("MXR90", (0, 1, 1, 0))}
MATRIX_NAMES = {matrix: name for name, matrix in ORIENTS.values()}

MACRO_CELLS = {"RM_IHPSG13_1P_256x64_c2_bm_bist": "256x64", "RM_IHPSG13_1P_256x32_c2_bm_bist": "256x32"}
MACRO_CYCLES = 2562
TOP_ORDER = ["u_strip_buffer.u_reference.g_macro.u_macro", "u_strip_buffer.u_background.g_macro.u_macro",
             "u_block_staging.g_staging[0].u_staging.g_macro.u_macro",
             "u_block_staging.g_staging[1].u_staging.g_macro.u_macro"]
PARTITION_ORDER = ["u_window.u_reference.g_macro.u_macro", "u_window.u_background.g_macro.u_macro",
                   "u_current.u_current.g_macro.u_macro"]
# the partition controllers start two cycles after the top's, and the frames leave the ring as P2, P3, P1, P0
PARTITION_START = 2
FRAME_BASE = {0: 600, 1: 400, 2: 0, 3: 200}
TOP_FRAME_BASE = 800
TOP_RESULT_BIT = 26
PARTITION_RESULT_BIT = 2


def multiply(a, b):
    return (a[0] * b[0] + a[1] * b[2], a[0] * b[1] + a[1] * b[3], a[2] * b[0] + a[3] * b[2], a[2] * b[1] + a[3] * b[3])


def footprint(matrix, width, height):
    corners = [(matrix[0] * x + matrix[1] * y, matrix[2] * x + matrix[3] * y) for x in (0, width) for y in (0, height)]
    return min(x for x, _ in corners), min(y for _, y in corners), \
        max(x for x, _ in corners) - min(x for x, _ in corners), max(y for _, y in corners) - min(y for _, y in corners)


def bist_order(build, lefs, commit):
    sizes = lef_sizes(lefs)
    for cell in MACRO_CELLS:
        if cell not in sizes:
            raise Missing(f"no SIZE of {cell} in {' '.join(lefs)}")
    top = Layout(os.path.join(build, TOP, "results", "6_final.def"))
    partition = Layout(os.path.join(build, PARTITION, "results", "6_final.def"))
    top_macros = top.components(MACRO_CELLS)
    instances = top.components({PARTITION})
    partition_macros = partition.components(MACRO_CELLS)
    if len(top_macros) != len(TOP_ORDER) or len(partition_macros) != len(PARTITION_ORDER) or len(instances) != 4:
        raise Missing(f"{top.path} and {partition.path} do not hold 4 macros, 4 partitions and 3 macros a partition")

    def place(x, y, matrix):
        return f"{um(x)}, {um(y)}, {MATRIX_NAMES[matrix]}"

    rows = []
    for order, name in enumerate(TOP_ORDER):
        if name not in top_macros:
            raise Missing(f"{top.path} has no macro {name}")
        cell, x, y, orient = top_macros[name]
        start = order * MACRO_CYCLES
        rows.append(["top (``u_march_bist``)" if order == 0 else "", str(order + 1), literal(name), MACRO_CELLS[cell],
                     place(x, y, ORIENTS[orient][1]), f"{start:,} to {start + MACRO_CYCLES:,}",
                     f"top {TOP_RESULT_BIT + order}, stream {TOP_FRAME_BASE + TOP_RESULT_BIT + order}"])
    for index in range(4):
        instance = f"u_partition{index}"
        if instance not in instances:
            raise Missing(f"{top.path} has no partition instance {instance}")
        _, origin_x, origin_y, instance_orient = instances[instance]
        outer = ORIENTS[instance_orient][1]
        shift_x, shift_y, _, _ = footprint(outer, partition.width, partition.height)
        for order, name in enumerate(PARTITION_ORDER):
            if name not in partition_macros:
                raise Missing(f"{partition.path} has no macro {name}")
            cell, x, y, orient = partition_macros[name]
            inner = ORIENTS[orient][1]
            _, _, width, height = footprint(inner, *sizes[cell])
            low_x, low_y, _, _ = footprint(outer, width, height)
            moved_x = outer[0] * x + outer[1] * y + low_x - shift_x + origin_x
            moved_y = outer[2] * x + outer[3] * y + low_y - shift_y + origin_y
            start = PARTITION_START + order * MACRO_CYCLES
            bit = PARTITION_RESULT_BIT + order
            rows.append([f"``{instance}/u_bist``" if order == 0 else "", str(order + 1), literal(f"{instance}/{name}"),
                         MACRO_CELLS[cell], place(moved_x, moved_y, multiply(outer, inner)),
                         f"{start:,} to {start + MACRO_CYCLES:,}",
                         f"P{index} {bit}, stream {FRAME_BASE[index] + bit}"])
    caption = f"BIST order (macro places from the top's final layout of make signoff at {commit})"
    header = ["controller", "order", "macro instance", "macro", "place, lower-left corner, um", "cycles",
              "result bit, frame and stream"]
    return list_table(caption, header, rows)


# scan chains, traced as the scan-shift check traces them, with each clock pin followed back to its port

CLOCK_PORTS = ("core_clk", "ring_clk")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")


class Chains:
    def __init__(self, build):
        folder = os.path.join(build, "checks", "netlists")
        paths = []
        for level in (TOP, PARTITION):
            path = os.path.join(folder, f"{level}.v")
            source = read(path + ".source").strip()
            if source != f"build/{level}/results/6_final.v":
                raise Missing(f"{path} was written from {source}, not from the final layout")
            read(path)
            paths.append(path)
        self.where = " and ".join(paths)
        self.modules = scan_chains.read_modules(paths)
        if TOP not in self.modules or PARTITION not in self.modules:
            raise Missing(f"{self.where} do not hold {TOP} and {PARTITION}")
        scan_chains.split_partition_pins(self.modules, PARTITION)
        self.tracer = scan_chains.Tracer(self.modules, PARTITION)
        self.drivers = {}
        for level, module in self.modules.items():
            self.drivers[level] = {net: instance for instance, (cell, pins) in module.instances.items()
                                   for pin, net in pins.items() if pin in ("X", "Y", "GCLK")}

    def clock(self, level, net):
        module = self.modules[level]
        for _ in range(1000):
            if net in CLOCK_PORTS:
                return net
            instance = self.drivers[level].get(net)
            if instance is None:
                raise Missing(f"{self.where}: clock net {net} of {level} has no driver")
            cell, pins = module.instances[instance]
            if cell == "assign" or scan_chains.BUFFER.fullmatch(cell) or scan_chains.INVERTER.fullmatch(cell):
                net = pins["A"]
            elif CLOCK_GATE.fullmatch(cell):
                net = pins["CLK"]
            else:
                raise Missing(f"{self.where}: the clock of {level} passes through {instance} ({cell})")
        raise Missing(f"{self.where}: clock net {net} of {level} leads to no port")

    # flops and lockup latches from a net on, with their clocks, up to a partition pin or an end port
    def segment(self, level, net, end=None):
        module = self.modules[level]
        elements = []
        for _ in range(100000):
            if end and self.tracer.port_parity(module, net, end, 0, set()) is not None:
                return elements, None
            found = self.tracer.next_elements(module, net, 0, set())
            if len(found) != 1:
                raise Missing(f"{self.where}: {len(found)} chain elements on net {net} of {level}")
            instance, kind, output, _ = found[0]
            if kind == "partition":
                return elements, (instance, int(re.search(r"\[(\d+)\]", output).group(1)))
            pins = module.instances[instance][1]
            elements.append((kind, instance, self.clock(level, pins["CLK" if kind == "flop" else "GATE_N"])))
            net = output
        raise Missing(f"{self.where}: no end of the chain from {net} of {level}")


def clocks_of(elements):
    counts = {clock: sum(1 for kind, _, name in elements if kind == "flop" and name == clock) for clock in CLOCK_PORTS}
    used = [clock for clock in CLOCK_PORTS if counts[clock]]
    if len(used) == 1:
        return literal(used[0])
    return ", ".join(f"{literal(clock)} {counts[clock]}" for clock in used)


def scan_tables(build, commit):
    chains = Chains(build)
    lengths_path = os.path.join(build, "checks", "scan", "chains.txt")
    lengths = re.findall(r"^(\d+) [01]$", read(lengths_path), re.M)
    if len(lengths) != 16:
        raise Missing(f"{lengths_path} does not give 16 chain lengths")
    segments = {}
    rows = []
    for chain in range(16):
        elements, partition = chains.segment(TOP, f"scan_in[{chain}]")
        if partition is None or not elements or elements[-1][0] != "latch":
            raise Missing(f"{chains.where}: chain {chain} does not reach a partition through a lockup latch")
        instance, index = partition
        if index not in segments:
            segments[index] = chains.segment(PARTITION, f"scan_in[{index}]", f"scan_out[{index}]")[0]
        flops = sum(1 for kind, _, _ in elements if kind == "flop")
        inner = sum(1 for kind, _, _ in segments[index] if kind == "flop")
        if flops + inner != int(lengths[chain]):
            raise Missing(f"{lengths_path}: chain {chain} has {lengths[chain]} flops, {flops + inner} traced")
        _, latch, latch_clock = elements[-1]
        latches = sum(1 for kind, _, _ in elements if kind == "latch") - 1
        rows.append([str(chain), str(flops), clocks_of(elements), str(latches),
                     f"{literal(latch)}, {literal(latch_clock)}", f"{literal(instance)} segment {index}",
                     f"{int(lengths[chain]):,}"])
    caption = f"Scan chains (final netlists of make signoff at {commit})"
    header = ["chain", "top segment, flops", "top segment clocks, flops", "latches in the top segment",
              "latch at the partition pin, clock", "partition segment", "chain, flops"]
    chain_table = list_table(caption, header, rows)

    rows = []
    for index in sorted(segments):
        elements = segments[index]
        rows.append([str(index), f"{sum(1 for kind, _, _ in elements if kind == 'flop'):,}", clocks_of(elements),
                     str(sum(1 for kind, _, _ in elements if kind == "latch"))])
    caption = f"Partition segments (final netlist of make signoff at {commit})"
    segment_table = list_table(caption, ["segment", "flops", "clocks, flops", "lockup latches"], rows)
    return chain_table, segment_table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--signoff-config", required=True)
    parser.add_argument("--partition-sdc", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--ir-total-pct", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    if not re.fullmatch(r"[0-9a-f]{7,40}", options.commit):
        print(f"doc_tables: '{options.commit}' is not a commit", file=sys.stderr)
        return 1
    commit = options.commit[:7]
    build = options.build
    tables = {
        "timing_views": lambda: timing_views(build, options.partition_sdc, commit),
        "view_correlation": lambda: view_correlation(build, commit),
        "pins": lambda: outline_pins(build, commit),
        "supply_straps": lambda: supply_straps(build, options.signoff_config, commit),
        "ir_drop": lambda: ir_drop(build, options.ir_total_pct, commit),
        "insertion_delay": lambda: insertion_delay(build, commit),
        "flat_timing": lambda: flat_timing(build, commit),
        "delivered_clock": lambda: delivered_clock(build, commit),
        "bist_order": lambda: bist_order(build, options.macro_lef, commit),
    }

    # nothing is written unless every table could be read
    written = {}
    failures = []
    try:
        written["scan_chains"], written["partition_segments"] = scan_tables(build, commit)
    except Missing as error:
        failures.append(f"scan_chains: {error}")
    for name, make in tables.items():
        try:
            written[name] = make()
        except Missing as error:
            failures.append(f"{name}: {error}")
    for failure in failures:
        print(f"doc_tables: {failure}", file=sys.stderr)
    if failures:
        return 1
    os.makedirs(options.output, exist_ok=True)
    for name, text in written.items():
        with open(os.path.join(options.output, f"{name}.rst"), "w") as handle:
            handle.write(text)
        print(f"wrote {os.path.join(options.output, name)}.rst")
    return 0


if __name__ == "__main__":
    sys.exit(main())
