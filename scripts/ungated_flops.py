#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

BRACE = re.compile(r"[{}]")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


# name and body of every liberty group of one keyword, braces matched
def groups(text, keyword):
    found = []
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = BRACE.search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        found.append((match.group(1), text[match.end():position - 1]))
    return found


# flops, latches, clock gates, and buffers or inverters
def liberty_cells(paths):
    cells = {}
    for path in paths:
        for name, body in groups(open(path).read(), "cell"):
            pins = {}
            for pin, attributes in groups(body, "pin"):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", attributes)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
                pins[pin] = {
                    "direction": direction.group(1) if direction else "",
                    "function": function.group(1).replace(" ", "") if function else "",
                    "clock": re.search(r"\bclock\s*:\s*\"?true", attributes) is not None,
                    "gate_clock": re.search(r"clock_gate_clock_pin\s*:\s*\"?true", attributes) is not None,
                }
            inputs = [pin for pin, values in pins.items() if values["direction"] == "input"]
            outputs = [pin for pin, values in pins.items() if values["direction"] == "output"]
            kind = None
            if re.search(r"clock_gating_integrated_cell", body):
                kind = "gate"
            elif re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            elif len(inputs) == 1 and len(outputs) == 1:
                function = pins[outputs[0]]["function"].replace("(", "").replace(")", "")
                if function in (inputs[0], "!" + inputs[0]):
                    kind = "buffer"
            if kind:
                clock = [pin for pin, values in pins.items() if values["clock"] or values["gate_clock"]]
                clocked_on = re.search(r"clocked_on\s*:\s*\"\(?(\w+)", body)
                if kind == "flop" and clocked_on:
                    clock = [clocked_on.group(1)]
                cells[name] = {"kind": kind, "inputs": inputs, "outputs": outputs, "clock": clock}
    return cells


# inputs, instances and assignments of every module of a gate-level netlist
def netlist_modules(paths):
    modules = {}
    for path in paths:
        tokens = [token for token in TOKEN.findall(open(path).read()) if not token.startswith(("//", "/*"))]
        statement = []
        module = None
        for token in tokens:
            if token == "endmodule":
                module = None
                statement = []
                continue
            if token != ";":
                statement.append(token)
                continue
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = modules.setdefault(statement[1], {"inputs": set(), "instances": [], "assigns": []})
            elif module is None:
                pass
            elif head == "input":
                module["inputs"].update(token for token in statement[1:] if token not in "[]:," and not token.isdigit())
            elif head in ("output", "wire", "inout", "reg", "supply0", "supply1"):
                pass
            elif head == "assign":
                module["assigns"].append((statement[1], statement[3]))
            else:
                connections = {}
                for pin in re.finditer(r"\. (\S+) \( (.*?) \)(?= ,| \)$)", " ".join(statement[2:])):
                    connections[pin.group(1)] = pin.group(2).strip()
                module["instances"].append((head, statement[1], connections))
            statement = []
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.liberty)
    modules = netlist_modules(arguments.netlist)
    for name in (arguments.top, arguments.partition):
        if name not in modules:
            print(f"FAIL no module {name} in {' '.join(arguments.netlist)}")
            return 1

    # the driver of every net: an instance output, an assignment or an input port
    drivers = {}
    for name, module in modules.items():
        driven = {}
        for cell, instance, connections in module["instances"]:
            for pin, net in connections.items():
                if cell in cells and pin in cells[cell]["outputs"]:
                    driven[net] = ("cell", cell, instance, connections)
                elif cell in modules:
                    driven.setdefault(net, None)
        for target, source in module["assigns"]:
            driven[target] = ("assign", source)
        drivers[name] = driven

    partition_instances = [
        (instance, connections)
        for cell, instance, connections in modules[arguments.top]["instances"]
        if cell == arguments.partition
    ]

    # a clock net traced back through buffers to a clock gate, a port of the top, the partition's
    # own port or any other driver
    def source(module, net, depth=0):
        if depth > 200:
            return "other"
        if module == arguments.top and net in modules[module]["inputs"]:
            return "free " + net
        driver = drivers[module].get(net)
        if driver is None:
            if module == arguments.partition and net in modules[module]["inputs"]:
                return ("port", net)
            return "other"
        if driver[0] == "assign":
            return source(module, driver[1], depth + 1)
        _, cell, _, connections = driver
        kind = cells[cell]["kind"]
        if kind == "gate":
            return "gated"
        if kind == "buffer":
            return source(module, connections[cells[cell]["inputs"][0]], depth + 1)
        return "other"

    def flops(module):
        for cell, instance, connections in modules[module]["instances"]:
            if cells.get(cell, {}).get("kind") == "flop":
                clock = [pin for pin in cells[cell]["clock"] if pin in connections]
                yield instance, connections[clock[0]] if clock else None

    counts = Counter()
    levels = Counter()

    # the partition's flops, once for each instance, following its clock ports into the top
    port_sources = {}
    for instance, net in flops(arguments.partition):
        kind = source(arguments.partition, net) if net else "other"
        if isinstance(kind, tuple):
            port = kind[1]
            for placed, connections in partition_instances:
                key = (placed, port)
                if key not in port_sources:
                    outside = connections.get(port)
                    port_sources[key] = source(arguments.top, outside) if outside else "other"
                counts[port_sources[key]] += 1
                levels[(arguments.partition, port_sources[key])] += 1
        else:
            counts[kind] += len(partition_instances)
            levels[(arguments.partition, kind)] += len(partition_instances)
    for instance, net in flops(arguments.top):
        kind = source(arguments.top, net) if net else "other"
        counts[kind] += 1
        levels[(arguments.top, kind)] += 1

    ports = Counter()
    for kind in list(counts):
        if kind.startswith("free "):
            ports[kind.split()[1]] += counts[kind]
            counts["free"] += counts.pop(kind)
    for level, kind in list(levels):
        if kind.startswith("free "):
            levels[(level, "free")] += levels.pop((level, kind))

    total = sum(counts.values())
    if total == 0:
        print("FAIL no flop found")
        return 1
    ungated = counts["free"] + counts["other"]
    share = 100.0 * ungated / total
    print(f"{'level':<18} {'flops':>8} {'gated':>8} {'free':>8} {'other':>8}")
    for level in (arguments.partition, arguments.top):
        row = [levels[(level, kind)] for kind in ("gated", "free", "other")]
        label = f"{level} x {len(partition_instances)}" if level == arguments.partition else level
        print(f"{label:<18} {sum(row):>8} {row[0]:>8} {row[1]:>8} {row[2]:>8}")
    print(f"{'total':<18} {total:>8} {counts['gated']:>8} {counts['free']:>8} {counts['other']:>8}")
    for port, count in sorted(ports.items()):
        print(f"free-running from {port}: {count}")
    print(f"flops on free-running clock branches {ungated} of {total}, {share:.1f}%, limit {arguments.limit_pct:g}%")
    if share > arguments.limit_pct:
        print(f"FAIL {share:.1f}% of the flops have no clock gate, above {arguments.limit_pct:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
