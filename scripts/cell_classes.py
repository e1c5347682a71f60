#!/usr/bin/env python3

import argparse
import fnmatch
import re
import statistics
import sys
from collections import Counter, defaultdict

CLASSES = [
    ("logic", "logic from synthesis"),
    ("repeater", "repeaters and tree buffers"),
    ("hold", "hold delay cells and buffers"),
    ("clock", "clock tree"),
    ("antenna", "antenna diodes"),
    ("tie", "tie cells"),
    ("port", "port buffers"),
    ("eco", "cells remapped by the ECO"),
    ("functional", "logic of the functional ECO"),
    ("lockup", "lockup latches"),
    ("spare", "spare cells, not of the function"),
]

SKIPPED_MASTERS = re.compile(r"sg13g2_(fill|decap)_\w+")
ANTENNA_MASTERS = re.compile(r"sg13g2_antennanp")
TIE_MASTERS = re.compile(r"sg13g2_tie(hi|lo)")
LATCH_MASTERS = re.compile(r"sg13g2_dl[hl]\w*")
FLOP_MASTERS = re.compile(r"sg13g2_s?df\w+")
PATH_MASTERS = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+")

# names that the flow gives the cells it adds: repair and hold repair (rsz), the tree builder, the
# project's fanout trees, ring trees, clock balancing, port and scan buffers and the ECO
NAME_RULES = [
    (r"hold\d+", "hold"),
    (r"shift_removal(_routed)?_\d+", "hold"),
    (r"memory_hold\d*", "hold"),
    (r"(rebuffer|split|wire|max_cap|load_slew|fanout)\d+", "repeater"),
    (r".+_tree_\d+_\d+", "repeater"),
    (r".+_ring_\d+_(\d+_\d+|head)", "repeater"),
    (r"clkbuf_\S+|clkload\d+", "clock"),
    (r"\w+_clk_(root|delay)\d*", "clock"),
    (r"window_pair_clock\d*", "clock"),
    (r"memory_clock_buffer_\d+", "clock"),
    (r"(input|output)\d+", "port"),
    (r"\w+_port_buffer\d*", "port"),
    (r"scan_(in|out)_\d+_buffer", "port"),
    (r"remap\d+", "eco"),
    (r"eco_cell_\d+", "functional"),
    (r"scan_lockup_\d+_\d+", "lockup"),
]
NAME_RULES = [(re.compile(pattern), kind) for pattern, kind in NAME_RULES]

# spare gates, flops and their tie cells, placed for a later metal-only change
SPARE_NAME = re.compile(r"spare_\d+_[a-z]+\d*")

# the synthesized netlist names its cells by number, by register ($) or by the RTL's instance path
SYNTHESIS_NAME = re.compile(r"_\d+_|\S*\$\S*|[ug]_\w+(\[\d+\])?\.\S+")
CLONE_NAME = re.compile(r"clone_\d+_(\S+)")

SRAM_GROUPS = [
    (r"A_ADDR\[", "A_ADDR"),
    (r"A_DIN\[", "A_DIN"),
    (r"A_BM\[", "A_BM"),
    (r"A_(WEN|REN|MEN)$", "A_WEN/A_REN/A_MEN"),
    (r"A_BIST_", "A_BIST_*"),
]


class Failure(Exception):
    pass


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        in_port = False
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": None, "centre": None}
                    macro["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "PORT":
                    in_port = True
                elif pin is not None and in_port and words[0] == "RECT" and pin["centre"] is None:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    pin["centre"] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in macro["pins"]:
                        pin = None
                        in_port = False
                    elif words[1] in macros:
                        macro = None
                elif words[0] == "END":
                    in_port = False
    return macros


class Layout:
    def __init__(self, path):
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.connections = {}
        section = None
        entry = ""
        header = None
        with open(path) as text:
            for line in text:
                stripped = line.strip()
                if section is None:
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(stripped.split()[3])
                    for name in ("COMPONENTS", "PINS", "NETS"):
                        if stripped.startswith(name + " "):
                            section = name
                    continue
                if stripped.startswith("END " + section):
                    section = None
                    continue
                if section in ("COMPONENTS", "PINS"):
                    if stripped.startswith("- "):
                        entry = ""
                    entry += " " + stripped
                    if stripped.endswith(";"):
                        self.add_entry(section, entry)
                        entry = ""
                    continue
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    header = [words[1], words[2] if len(words) > 2 else ""]
                elif header is not None:
                    header[1] += " " + stripped
                else:
                    continue
                end = re.search(r"[+;]", header[1])
                if end:
                    self.add_net(header[0], header[1][:end.start()])
                    header = None
        if not self.components:
            raise Failure(f"no components in {path}")
        if not self.nets:
            raise Failure(f"no nets in {path}")

    def add_entry(self, section, entry):
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if not match:
                raise Failure(f"unparsed component: {entry.strip()[:120]}")
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            name = match.group(1).replace("\\", "")
            self.components[name] = {
                "master": match.group(2),
                "xy": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
                "orient": place.group(4) if place else None,
            }
        else:
            match = re.match(r"\s*-\s+(\S+)", entry)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            xy = None
            if place:
                x, y = int(place.group(1)), int(place.group(2))
                if shape:
                    x1, y1, x2, y2 = (int(value) for value in shape.groups())
                    x, y = x + (x1 + x2) / 2, y + (y1 + y2) / 2
                xy = (x / self.units, y / self.units)
            self.ports[match.group(1)] = {"direction": direction.group(1) if direction else None, "xy": xy}

    def add_net(self, name, text):
        pins = []
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            if instance == "*":
                continue
            instance = instance.replace("\\", "")
            pins.append((instance, pin))
            self.connections[(instance, pin)] = name
        self.nets[name] = pins


class Design:
    def __init__(self, layout, macros, partition):
        self.layout = layout
        self.macros = macros
        self.partition = partition
        for name, component in layout.components.items():
            if component["master"] not in macros:
                raise Failure(f"{name}: master {component['master']} is in no LEF given")

    def master(self, instance):
        return self.layout.components[instance]["master"]

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.layout.ports.get(pin)
            if port is None:
                raise Failure(f"net pin of port {pin}, which the DEF does not list")
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port["direction"], port["direction"])
        lef_pin = self.macros[self.master(instance)]["pins"].get(pin)
        if lef_pin is None:
            raise Failure(f"{instance}: pin {pin} is not in the LEF of {self.master(instance)}")
        return lef_pin["direction"]

    def driver(self, net):
        for instance, pin in self.layout.nets.get(net, []):
            if self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    # diodes are left out, since they serve only the wire
    def loads(self, net):
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, [])
                if self.direction(instance, pin) != "OUTPUT"
                and (instance == "PIN" or not ANTENNA_MASTERS.fullmatch(self.master(instance)))]

    def net(self, instance, pin):
        return self.layout.connections.get((instance, pin))

    def output_net(self, instance):
        for pin, values in self.macros[self.master(instance)]["pins"].items():
            if values["direction"] == "OUTPUT" and (instance, pin) in self.layout.connections:
                return self.layout.connections[(instance, pin)]
        return None

    # a pin's place: the centre of its first shape, turned and mirrored with its instance
    def pin_xy(self, instance, pin):
        if instance == "PIN":
            return self.layout.ports[pin]["xy"]
        component = self.layout.components[instance]
        macro = self.macros[component["master"]]
        x, y = macro["pins"][pin]["centre"]
        width, height = macro["size"]
        orient = component["orient"]
        if orient == "N":
            local = (x, y)
        elif orient == "S":
            local = (width - x, height - y)
        elif orient == "FN":
            local = (width - x, y)
        elif orient == "FS":
            local = (x, height - y)
        else:
            raise Failure(f"{instance}: orientation {orient} is not handled")
        return component["xy"][0] + local[0], component["xy"][1] + local[1]

    def is_flop(self, instance):
        return instance != "PIN" and FLOP_MASTERS.fullmatch(self.master(instance)) is not None

    def is_latch(self, instance):
        return instance != "PIN" and LATCH_MASTERS.fullmatch(self.master(instance)) is not None

    def is_path_cell(self, instance):
        return instance != "PIN" and PATH_MASTERS.fullmatch(self.master(instance)) is not None

    def is_partition(self, instance):
        return instance != "PIN" and self.master(instance) == self.partition

    def is_sram(self, instance):
        return (instance != "PIN" and self.macros[self.master(instance)]["class"] == "BLOCK"
                and self.master(instance) != self.partition)


def name_class(name):
    clone = CLONE_NAME.fullmatch(name)
    if clone:
        return name_class(clone.group(1))
    for pattern, kind in NAME_RULES:
        if pattern.fullmatch(name):
            return kind
    if SYNTHESIS_NAME.fullmatch(name):
        return "logic"
    return None


def netlist_instances(path):
    names = set()
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    with open(path) as text:
        for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text.read(), re.M):
            if match.group(1) not in keywords:
                names.add(match.group(2).replace("\\", ""))
    if not names:
        raise Failure(f"no instance in {path}")
    return names


def classify(design, synthesized=None):
    classes = {}
    macros = Counter()
    for name, component in design.layout.components.items():
        master = component["master"]
        if SKIPPED_MASTERS.fullmatch(master):
            continue
        if component["xy"] is None:
            raise Failure(f"{name} ({master}) is not placed")
        if design.macros[master]["class"] == "BLOCK":
            macros[master] += 1
            continue
        if SPARE_NAME.fullmatch(name):
            kind = "spare"
        elif ANTENNA_MASTERS.fullmatch(master):
            kind = "antenna"
        elif TIE_MASTERS.fullmatch(master):
            kind = "tie"
        elif LATCH_MASTERS.fullmatch(master):
            kind = "lockup"
        else:
            kind = name_class(name)
            if kind is None:
                raise Failure(f"{name} ({master}) matches no naming rule and is no synthesis name")
            if kind == "logic" and synthesized is not None and name not in synthesized:
                raise Failure(f"{name} ({master}) has a synthesis name but is not in the synthesized netlist")
            if kind == "lockup":
                raise Failure(f"{name} is named as a lockup latch but is a {master}")
        if not master.startswith("sg13g2_"):
            raise Failure(f"{name}: master {master} is no standard cell of the kit")
        classes[name] = kind
    return classes, macros


def sram_group(pin):
    for pattern, group in SRAM_GROUPS:
        if re.match(pattern, pin):
            return group
    return "other"


def bare(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def end_class(design, instance, pin):
    if instance == "PIN":
        return "output port"
    if design.is_partition(instance):
        return "partition input pin"
    if design.is_sram(instance):
        return "SRAM input"
    if design.is_flop(instance):
        return {"SCD": "scan data input", "D": "flop D", "RESET_B": "flop reset",
                "SET_B": "flop reset", "SCE": "scan enable"}.get(pin, "other gate")
    if design.is_latch(instance):
        return "lockup latch D" if pin == "D" else "other gate"
    return "other gate"


# the flop or latch that launches a net, through buffers and inverters
def launcher(design, net):
    for _ in range(100):
        driver = design.driver(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PIN":
            return "port"
        if design.is_partition(instance):
            return "partition"
        if design.is_flop(instance) or design.is_latch(instance):
            return instance
        if not design.is_path_cell(instance):
            return None
        net = design.net(instance, "A")
    return None


def clock_leaf(design, instance):
    pin = "GATE_N" if design.is_latch(instance) else "CLK"
    if design.is_latch(instance) and (instance, pin) not in design.layout.connections:
        pin = "GATE"
    driver = design.driver(design.net(instance, pin))
    return driver[0] if driver else None


# the pins that a net reaches through the repeaters and port buffers of the flow; hold cells met
# on the way are handed back for the chain
def pins_through(design, net, classes, holds, found_holds):
    ends = []
    todo = [net]
    seen = set()
    while todo:
        net = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads(net):
            if instance in holds:
                found_holds.append(instance)
            elif classes.get(instance) in ("repeater", "port") and design.is_path_cell(instance):
                todo.append(design.output_net(instance))
            else:
                ends.append((instance, pin))
    return ends


def hold_chains(design, classes):
    holds = {name for name, kind in classes.items() if kind == "hold"}
    following = {}
    for cell in holds:
        net = design.output_net(cell)
        if net is None:
            raise Failure(f"hold cell {cell} drives no net")
        after = []
        ends = pins_through(design, net, classes, holds, after)
        following[cell] = (after, ends)
    reached = {cell for after, _ in following.values() for cell in after}
    chains = []
    taken = set()
    for head in sorted(holds - reached):
        cells = []
        ends = []
        todo = [head]
        while todo:
            cell = todo.pop()
            if cell in taken:
                continue
            taken.add(cell)
            cells.append(cell)
            todo += following[cell][0]
            ends += following[cell][1]
        if not ends:
            raise Failure(f"the hold chain from {head} ends at no pin")
        chains.append({"head": head, "cells": cells, "ends": ends})
    if len(taken) != len(holds):
        raise Failure(f"{len(holds) - len(taken)} hold cells lie on no chain from a head")
    return chains


def tie_class(design, instance, pin):
    if instance == "PIN":
        return "output port"
    if design.is_partition(instance):
        return f"partition pin {bare(pin)}"
    if design.is_sram(instance):
        if pin in ("A_DLY", "A_BM", "A_BIST_BM") or bare(pin) in ("A_BM", "A_BIST_BM"):
            return f"SRAM {bare(pin)}"
        if pin.startswith("A_BIST_"):
            return "SRAM A_BIST_* other"
        return "SRAM other"
    if design.is_flop(instance):
        if pin in ("RESET_B", "SET_B"):
            return f"flop {pin}"
        if pin in ("SCE", "SCD"):
            return f"scan input {pin}"
        return f"flop {pin}"
    if design.is_latch(instance):
        return f"lockup latch {pin}"
    if re.match(r"sg13g2_s?lgcp", design.master(instance)):
        return f"clock gate {pin}"
    return "other logic"


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(bare(name), pattern) for pattern in patterns)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# the registers that a port or partition pin feeds, through buffers and inverters, or else through
# the fewest gates of logic, as where synthesis merged a register's enable into other logic
def registers_after(design, net, gates=2):
    layer = [net]
    seen = set()
    for _ in range(gates + 1):
        found = []
        logic = []
        while layer:
            net = layer.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in design.loads(net):
                if instance == "PIN" or design.is_partition(instance) or design.is_sram(instance):
                    continue
                if design.is_flop(instance):
                    if pin == "D":
                        found.append(instance)
                elif design.is_path_cell(instance):
                    layer.append(design.output_net(instance))
                elif not design.is_latch(instance):
                    logic.append(design.output_net(instance))
        if found:
            return sorted(set(found))
        layer = logic
    return []


def register_before(design, net):
    source = launcher(design, net)
    if source and source not in ("port", "partition") and design.is_flop(source):
        return source
    return None


def distances(design, bus_patterns):
    figures = []
    components = design.layout.components
    if design.partition is None:
        inputs, outputs = [], []
        for port, values in design.layout.ports.items():
            if not matches(port, bus_patterns):
                continue
            net = design.net("PIN", port)
            if values["xy"] is None or net is None:
                raise Failure(f"bus port {port} is not placed or not connected")
            if values["direction"] == "INPUT":
                registers = registers_after(design, net)
                if not registers:
                    raise Failure(f"bus input {port} feeds no register")
                for register in registers:
                    inputs.append(manhattan(components[register]["xy"], values["xy"]))
            elif values["direction"] == "OUTPUT":
                register = register_before(design, net)
                if register is None:
                    raise Failure(f"bus output {port} is driven by no register")
                outputs.append(manhattan(components[register]["xy"], values["xy"]))
        if not inputs or not outputs:
            raise Failure("no bus port register found")
        figures.append(("bus input registers to their port", inputs))
        figures.append(("bus output registers to their port", outputs))
        return figures, None

    retiming = []
    pins = 0
    for instance, component in sorted(components.items()):
        if component["master"] != design.partition:
            continue
        for pin, values in design.macros[design.partition]["pins"].items():
            if not matches(pin, bus_patterns):
                continue
            net = design.net(instance, pin)
            if net is None:
                raise Failure(f"{instance}/{pin} is not connected")
            pins += 1
            place = design.pin_xy(instance, pin)
            if values["direction"] == "INPUT":
                register = register_before(design, net)
                registers = [register] if register else []
            else:
                registers = registers_after(design, net)
            if not registers:
                raise Failure(f"{instance}/{pin} has no retiming register")
            for register in registers:
                retiming.append(manhattan(components[register]["xy"], place))
    if not retiming:
        raise Failure("no partition bus pin found")
    figures.append((f"retiming registers to their partition pin ({pins} pins)", retiming))

    latches = []
    for instance in sorted(components):
        if not design.is_latch(instance):
            continue
        net = design.net(instance, "Q")
        ends = []
        todo = [net]
        while todo:
            for load, pin in design.loads(todo.pop()):
                if design.is_path_cell(load):
                    todo.append(design.output_net(load))
                else:
                    ends.append((load, pin))
        if len(ends) != 1:
            raise Failure(f"lockup latch {instance} feeds {len(ends)} pins")
        latches.append(manhattan(components[instance]["xy"], design.pin_xy(*ends[0])))
    if latches:
        figures.append(("lockup latches to the pin they feed", latches))
    return figures, retiming


def report(design, classes, macros, bus_patterns, level, source):
    lines = [f"placed cells of {level}, {source}", ""]
    areas = Counter()
    counts = Counter()
    masters = defaultdict(Counter)
    for name, kind in classes.items():
        master = design.master(name)
        width, height = design.macros[master]["size"]
        counts[kind] += 1
        areas[kind] += width * height
        masters[kind][master] += 1
    lines.append(f"{'class':<34} {'cells':>8} {'area um2':>12}")
    for kind, label in CLASSES:
        lines.append(f"{label:<34} {counts[kind]:>8} {areas[kind]:>12.0f}")
    lines.append(f"{'all standard cells':<34} {sum(counts.values()):>8} {sum(areas.values()):>12.0f}")
    lines.append(f"{'cells of the function':<34} {sum(counts.values()) - counts['spare']:>8} "
                 f"{sum(areas.values()) - areas['spare']:>12.0f}")
    for master, count in sorted(macros.items()):
        kind = "partition" if master == design.partition else "macro"
        lines.append(f"{kind} {master}: {count}")
    lines.append("")
    lines.append("masters by class")
    for kind, label in CLASSES:
        common = ", ".join(f"{master} {count}" for master, count in masters[kind].most_common(6))
        lines.append(f"  {label}: {common}")

    # hold chains
    chains = hold_chains(design, classes)
    by_end = defaultdict(lambda: [0, 0, 0])
    sram_pins = defaultdict(Counter)
    sram_cells = Counter()
    scan_leaves = Counter()
    end_pins = Counter()
    for chain in chains:
        kinds = sorted({end_class(design, instance, pin) for instance, pin in chain["ends"]})
        kind = kinds[0] if len(kinds) == 1 else "mixed: " + " + ".join(kinds)
        by_end[kind][0] += 1
        by_end[kind][1] += len(chain["cells"])
        by_end[kind][2] += len(chain["ends"])
        for instance, pin in chain["ends"]:
            if design.is_sram(instance):
                sram_pins[instance][sram_group(pin)] += 1
                sram_pins["all"][bare(pin)] += 1
        if kind == "SRAM input":
            groups = sorted({sram_group(pin) for _, pin in chain["ends"]})
            sram_cells[" + ".join(groups)] += len(chain["cells"])
        launch = None
        for instance, pin in chain["ends"]:
            end_pins[end_class(design, instance, pin)] += 1
            if end_class(design, instance, pin) != "scan data input":
                continue
            if launch is None:
                launch = launcher(design, design.net(chain["head"], "A")) or "none"
            if launch in ("port", "partition", "none"):
                scan_leaves[f"launched by a {launch if launch != 'none' else 'cell other than a register'}"] += 1
            elif design.is_latch(launch):
                scan_leaves["launched by a lockup latch"] += 1
            elif clock_leaf(design, launch) == clock_leaf(design, instance):
                scan_leaves["same clock leaf buffer"] += 1
            else:
                scan_leaves["different clock leaf buffers"] += 1
    lines += ["", "hold chains by the pin at their end, through repeaters and port buffers",
              f"{'end':<40} {'chains':>8} {'cells':>8} {'ends':>8}"]
    for kind, (count, cells, ends) in sorted(by_end.items(), key=lambda item: -item[1][1]):
        lines.append(f"{kind:<40} {count:>8} {cells:>8} {ends:>8}")
    lines.append(f"{'all':<40} {len(chains):>8} {sum(len(chain['cells']) for chain in chains):>8} {sum(end_pins.values()):>8}")
    lines.append("end pins by class: " + ", ".join(f"{kind} {count}" for kind, count in end_pins.most_common()))
    if sram_pins:
        groups = ["A_ADDR", "A_DIN", "A_BM", "A_WEN/A_REN/A_MEN", "A_BIST_*", "other"]
        lines += ["", "SRAM pins at the end of hold chains",
                  f"{'macro':<56} " + " ".join(f"{group:>8}" for group in groups)]
        for instance in sorted(name for name in sram_pins if name != "all"):
            lines.append(f"{instance:<56} " + " ".join(f"{sram_pins[instance][group]:>8}" for group in groups))
        lines.append("by pin: " + ", ".join(f"{pin} {count}" for pin, count in sorted(sram_pins["all"].items())))
        lines.append("hold cells of chains that end only on SRAM inputs, by pin group: "
                     + ", ".join(f"{group} {count}" for group, count in sorted(sram_cells.items())))
    if scan_leaves:
        lines += ["", "scan data inputs at the end of hold chains, launching register against capturing flop"]
        for kind, count in sorted(scan_leaves.items()):
            lines.append(f"  {kind}: {count}")

    # tie cells
    ties = [name for name, kind in classes.items() if kind == "tie"]
    tied = Counter()
    cells_by_load = Counter()
    fanout = Counter()
    for tie in ties:
        net = design.output_net(tie)
        loads = design.loads(net) if net else []
        fanout[len(loads)] += 1
        kinds = set()
        for instance, pin in loads:
            kind = tie_class(design, instance, pin)
            tied[kind] += 1
            kinds.add(kind)
        for kind in kinds:
            cells_by_load[kind] += 1
    lines += ["", f"tie cells by what they tie, {len(ties)} cells", f"{'load':<40} {'pins':>8} {'tie cells':>10}"]
    for kind, count in sorted(tied.items(), key=lambda item: -item[1]):
        lines.append(f"{kind:<40} {count:>8} {cells_by_load[kind]:>10}")
    lines.append("loads per tie cell: " + ", ".join(f"{loads}: {count}" for loads, count in sorted(fanout.items())))

    # distances
    figures, retiming = distances(design, bus_patterns)
    lines += ["", "placement distances along the axes, cell origin to pin, um"]
    for label, values in figures:
        lines.append(f"{label}: {len(values)}, median {statistics.median(values):.0f}, max {max(values):.0f}")
    if retiming:
        beyond = sum(1 for value in retiming if value > 400)
        lines.append(f"retiming registers beyond 400 um: {beyond} of {len(retiming)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--partition", help="master of the partition, at the top")
    parser.add_argument("--bus-ports", nargs="+", required=True)
    parser.add_argument("--synthesis", nargs="+",
                        help="synthesized netlists, one of which must hold each cell of synthesis")
    parser.add_argument("--source", default="")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    try:
        macros = read_lef(arguments.lef)
        layout = Layout(arguments.def_file)
        if arguments.partition and arguments.partition not in macros:
            raise Failure(f"no LEF of the partition {arguments.partition}")
        design = Design(layout, macros, arguments.partition)
        synthesized = None
        if arguments.synthesis:
            synthesized = set()
            for netlist in arguments.synthesis:
                synthesized |= set(netlist_instances(netlist))
        classes, blocks = classify(design, synthesized)
        lines = report(design, classes, blocks, arguments.bus_ports, arguments.level,
                       arguments.source or arguments.def_file)
    except (Failure, OSError) as error:
        print(f"FAIL {arguments.level}: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
