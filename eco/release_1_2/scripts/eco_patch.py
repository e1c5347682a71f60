#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of one level.

The start's and the changed RTL's netlists are compared register by register:
both are simulated on the same random values of the registers, inputs and
macro outputs, and every register, macro input and output port whose next
value differs is a changed end point, as is every register that only the new
netlist has. The new netlist's fan-in cones of those end points, down to
registers, ports and macro outputs, are written as a Tcl patch that the
layout's ECO stage applies to the routed database.
"""

import argparse
import random
import re
import sys

SEQUENTIAL = ("sg13g2_dfrbpq", "sg13g2_sdfrbpq", "sg13g2_dllrq", "sg13g2_slgcp", "sg13g2_lgcp")


def fail(message):
    print(f"FAIL eco-patch: {message}")
    sys.exit(1)


def read_liberty(paths):
    """Cell name -> (inputs, {output: function}) for the combinational cells."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            inputs = []
            outputs = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = (inputs, outputs)
    return cells


def python_function(function):
    # a constant 1 is every bit set
    expression = "-1" if function.strip() == "1" else function
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, function, "eval")


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.library = library
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
        if not module:
            fail(f"no module in {path}")
        self.top = module.group(1)
        body = module.group(3)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split()[0]
            if head in ("input", "output"):
                words = statement.replace(",", " ").split()[1:]
                width = None
                names = []
                for word in words:
                    if word.startswith("["):
                        width = [int(x) for x in word.strip("[]").split(":")]
                    elif word not in ("wire", "reg"):
                        names.append(word)
                for name in names:
                    bits = [name] if width is None else [f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
                    (self.inputs if head == "input" else self.outputs).extend(bits)
                continue
            if head in ("wire", "reg"):
                continue
            if head == "assign":
                fail(f"assign statement in {path}: {statement[:80]}")
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                fail(f"unparsed statement in {path}: {statement[:80]}")
            master, name, connections = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                expression = expression.strip()
                if not expression:
                    continue
                if expression.startswith("{"):
                    parts = [part.strip() for part in expression.strip("{} ").split(",")]
                    width = len(parts)
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{width - 1 - index}]"] = self.net_name(part)
                else:
                    pins[pin] = self.net_name(expression)
            self.cells[name.strip()] = (master, pins)
        for name, (master, pins) in self.cells.items():
            outputs = self.output_pins(master, pins)
            for pin in outputs:
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)

    @staticmethod
    def net_name(expression):
        expression = expression.strip()
        if expression.startswith("\\"):
            return expression[1:].strip()
        return expression

    def output_pins(self, master, pins):
        if master in self.library:
            return list(self.library[master][1])
        if master.startswith(SEQUENTIAL):
            return ["Q", "GCLK"]
        # a macro: its outputs are the pins that drive nets that nothing else drives
        return [pin for pin in pins if pin.split("[")[0] in MACRO_OUTPUTS]

    def is_register(self, master):
        return master.startswith(("sg13g2_dfrbpq", "sg13g2_sdfrbpq"))

    def is_combinational(self, master):
        return master in self.library and not master.startswith(SEQUENTIAL)


MACRO_OUTPUTS = ("A_DOUT", "A_BIST_DOUT", "DOUT")


def source_names(netlist):
    """Names of the values that the comparison draws at random: inputs, register and macro outputs."""
    sources = {}
    for port in netlist.inputs:
        sources[port] = f"port:{port}"
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_register(master) or master.startswith("sg13g2_dllrq"):
            if "Q" in pins:
                sources[pins["Q"]] = f"q:{name}"
        elif not netlist.is_combinational(master) and not master.startswith(SEQUENTIAL):
            for pin in netlist.output_pins(master, pins):
                sources[pins[pin]] = f"pin:{name}/{pin}"
        elif master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            sources[pins["GCLK"]] = f"gclk:{name}"
    return sources


def end_points(netlist):
    """End point name -> net: register D pins, clock gate enables, macro inputs and output ports."""
    ends = {}
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_register(master) or master.startswith("sg13g2_dllrq"):
            ends[f"d:{name}"] = pins.get("D")
            if "RESET_B" in pins:
                ends[f"reset:{name}"] = pins["RESET_B"]
        elif master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            for pin in ("GATE", "SCE"):
                if pin in pins:
                    ends[f"gate:{name}/{pin}"] = pins[pin]
        elif not netlist.is_combinational(master):
            outputs = netlist.output_pins(master, pins)
            for pin, net in pins.items():
                if pin not in outputs:
                    ends[f"pin:{name}/{pin}"] = net
    for port in netlist.outputs:
        ends[f"port:{port}"] = port
    return ends


def simulate(netlist, values, nets, width):
    mask = (1 << width) - 1
    cache = dict(values)
    cache["1'b0"] = 0
    cache["1'b1"] = mask
    functions = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current not in netlist.driver:
                fail(f"{netlist.path}: net {current} has no driver and is not a source")
            cell, pin = netlist.driver[current]
            master, pins = netlist.cells[cell]
            inputs = netlist.library[master][0]
            missing = [pins[i] for i in inputs if i in pins and pins[i] not in cache]
            if missing:
                stack.extend(missing)
                continue
            function = netlist.library[master][1][pin]
            key = (master, pin)
            if key not in functions:
                functions[key] = python_function(function)
            scope = {i: cache[pins[i]] for i in inputs if i in pins}
            cache[current] = eval(functions[key], {}, scope) & mask
            stack.pop()
        return cache[net]

    return {net: value(net) for net in nets}


def cone(netlist, nets, sources):
    """Combinational cells of the new netlist between the nets and the sources."""
    cells = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in sources or net in ("1'b0", "1'b1") or net not in netlist.driver:
            continue
        cell, _ = netlist.driver[net]
        if cell in seen:
            continue
        master, pins = netlist.cells[cell]
        if not netlist.is_combinational(master):
            continue
        seen.add(cell)
        cells.append(cell)
        for pin in netlist.library[master][0]:
            if pin in pins:
                stack.append(pins[pin])
    return sorted(cells)


def odb_name(name):
    """A Verilog name as the layout database holds it: unescaped, with its brackets quoted."""
    name = name[1:] if name.startswith("\\") else name
    return name.strip().replace("[", "\\[").replace("]", "\\]")


def tcl_list(items):
    return "{" + " ".join("{" + " ".join(str(x) for x in item) + "}" if isinstance(item, (list, tuple)) else "{" + str(item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="synthesized netlist of the start")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--output", required=True, help="Tcl patch")
    parser.add_argument("--report", required=True, help="list of changed end points and copied cells")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    start = Netlist(arguments.start, library)
    changed = Netlist(arguments.changed, library)

    start_sources = source_names(start)
    changed_sources = source_names(changed)
    random.seed(arguments.seed)
    width = arguments.vectors
    draws = {}
    for key in sorted(set(start_sources.values()) | set(changed_sources.values())):
        draws[key] = random.getrandbits(width)
    start_values = {net: draws[key] for net, key in start_sources.items()}
    changed_values = {net: draws[key] for net, key in changed_sources.items()}

    start_ends = end_points(start)
    changed_ends = end_points(changed)
    start_result = simulate(start, start_values, [n for n in start_ends.values() if n], width)
    changed_result = simulate(changed, changed_values, [n for n in changed_ends.values() if n], width)

    def signature(result, net, values):
        if net is None:
            return None
        return result[net]

    new_ends = sorted(set(changed_ends) - set(start_ends))
    removed_ends = sorted(set(start_ends) - set(changed_ends))
    differing = []
    for end in sorted(set(changed_ends) & set(start_ends)):
        if signature(start_result, start_ends[end], start_values) != signature(changed_result, changed_ends[end], changed_values):
            differing.append(end)
    if removed_ends:
        fail(f"end points that the changed netlist lacks: {' '.join(removed_ends[:10])}")
    for end in new_ends + differing:
        if not end.startswith(("d:", "reset:")):
            fail(f"changed end point other than a register: {end}")
    changed_registers = sorted({end.split(":", 1)[1] for end in differing})
    new_registers = sorted({end.split(":", 1)[1] for end in new_ends})

    # the cones, down to the sources of the changed netlist
    targets = []
    for register in new_registers + changed_registers:
        master, pins = changed.cells[register]
        targets.append(pins["D"])
    cells = cone(changed, targets, changed_sources)

    # the patch: new cells and nets, then every pin's net, named by where it comes from
    net_names = {}
    counter = 0

    def reference(net):
        nonlocal counter
        if net in ("1'b0", "1'b1"):
            fail(f"a constant on a pin of the cone: {net}")
        if net in changed_sources:
            source = changed_sources[net]
            kind, name = source.split(":", 1)
            if kind == "q" and name in new_registers:
                return f"new:{arguments.prefix}_q_{new_registers.index(name)}"
            if kind == "gclk":
                return f"clock:{odb_name(name)}"
            if kind in ("q", "pin"):
                return f"{kind}:{odb_name(name)}"
            return source
        if net not in net_names:
            net_names[net] = f"new:{arguments.prefix}_net_{counter}"
            counter += 1
        return net_names[net]

    cell_names = {cell: f"{arguments.prefix}_cell_{index}" for index, cell in enumerate(cells)}
    new_cells = []
    for cell in cells:
        master, pins = changed.cells[cell]
        connections = [[pin, reference(net)] for pin, net in sorted(pins.items())]
        new_cells.append([cell_names[cell], master, connections])
    flops = []
    for index, register in enumerate(new_registers):
        master, pins = changed.cells[register]
        # the clock and reset of a register of the start that shares them in the new netlist
        like_clock = like_reset = None
        for name, (other_master, other_pins) in changed.cells.items():
            if name in new_registers or not changed.is_register(other_master) or name not in start.cells:
                continue
            if like_clock is None and other_pins.get("CLK") == pins["CLK"]:
                like_clock = name
            if like_reset is None and other_pins.get("RESET_B") == pins["RESET_B"]:
                like_reset = name
            if like_clock and like_reset:
                break
        if like_clock is None or like_reset is None:
            fail(f"no register of the start shares the clock and reset of {register}")
        reset = f"reset:{odb_name(like_reset)}"
        flops.append([odb_name(register), master, reference(pins["D"]), odb_name(like_clock), reset,
                      f"{arguments.prefix}_q_{index}"])
    rewired = [[odb_name(register), reference(changed.cells[register][1]["D"])] for register in changed_registers]

    with open(arguments.output, "w") as patch:
        patch.write(f"# generated by scripts/eco_patch.py from {arguments.start} and {arguments.changed}\n")
        patch.write(f"set eco_nets {tcl_list(sorted(v.split(':', 1)[1] for v in net_names.values()))}\n")
        patch.write(f"set eco_flop_nets {tcl_list([flop[5] for flop in flops])}\n")
        patch.write("set eco_cells {\n")
        for name, master, connections in new_cells:
            patch.write(f"  {{{name} {master} {tcl_list(connections)}}}\n")
        patch.write("}\n")
        patch.write("set eco_flops {\n")
        for flop in flops:
            patch.write(f"  {tcl_list(flop)}\n")
        patch.write("}\n")
        patch.write("set eco_rewired {\n")
        for register, net in rewired:
            patch.write(f"  {{{{{register}}} {{{net}}}}}\n")
        patch.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"vectors {width}, seed {arguments.seed}\n")
        report.write(f"registers compared {len(set(changed_ends) & set(start_ends))}\n")
        report.write(f"new registers {len(new_registers)}\n")
        for register in new_registers:
            report.write(f"  new {register}\n")
        report.write(f"changed registers {len(changed_registers)}\n")
        for register in changed_registers:
            report.write(f"  changed {register}\n")
        report.write(f"cone cells {len(cells)}\n")
        for cell in cells:
            report.write(f"  {cell_names[cell]} {changed.cells[cell][0]} from {cell}\n")
    print(f"eco-patch: {len(new_registers)} new registers, {len(changed_registers)} changed, {len(cells)} cells in their cones")


if __name__ == "__main__":
    main()
