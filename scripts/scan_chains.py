#!/usr/bin/env python3

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
# spare flops of a metal-only change, tied off and on no chain
SPARE = re.compile(r"spare_\d+_flop")
LOCKUP = re.compile(r"sg13g2_dl\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w+")
INVERTER = re.compile(r"sg13g2_inv_\d+")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},]+?)\s*\)")
BUS = re.compile(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def net_name(text):
    return text.strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.loads = {}
        self.instances = {}

    def add_load(self, net, instance, pin):
        self.loads.setdefault(net, []).append((instance, pin))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            for statement in match.group(3).split(";"):
                assign = ASSIGN.match(statement)
                if assign:
                    target = net_name(assign.group(1))
                    module.instances[target] = ("assign", {"A": net_name(assign.group(2)), "X": target})
                    module.add_load(net_name(assign.group(2)), target, "A")
                    continue
                found = INSTANCE.match(statement)
                if not found or found.group(1) in ("input", "output", "wire", "inout"):
                    continue
                cell, name = found.group(1), net_name(found.group(2))
                pins = {pin: net_name(net) for pin, net in PIN.findall(found.group(3))}
                pins.update({pin: "{" + nets + "}" for pin, nets in BUS.findall(found.group(3))})
                module.instances[name] = (cell, pins)
                for pin, net in pins.items():
                    if not net.startswith("{"):
                        module.add_load(net, name, pin)
            modules[module.name] = module
    return modules


def split_partition_pins(modules, partition):
    """Connections of the partition's scan buses, as written bit by bit."""
    for module in modules.values():
        for name, (cell, pins) in list(module.instances.items()):
            if cell != partition:
                continue
            for bus in ("scan_in", "scan_out"):
                value = pins.pop(bus, None)
                if value is None:
                    continue
                bits = [net_name(bit) for bit in value.strip("{} ").split(",")]
                for offset, net in enumerate(bits):
                    index = len(bits) - 1 - offset
                    pins[f"{bus}[{index}]"] = net
                    module.add_load(net, name, f"{bus}[{index}]")


class Tracer:
    def __init__(self, modules, partition):
        self.modules = modules
        self.partition = partition
        self.segments = {}
        self.top_flops = 0

    def followers(self, module, net, seen):
        """Outputs of the buffers and inverters that a net drives, with their inversion."""
        found = []
        for instance, pin in module.loads.get(net, []):
            cell, pins = module.instances[instance]
            if pin != "A" or pins.get("X", pins.get("Y")) in seen:
                continue
            if BUFFER.fullmatch(cell) or cell == "assign":
                found.append((pins["X"], 0))
            elif INVERTER.fullmatch(cell):
                found.append((pins["Y"], 1))
            else:
                continue
            seen.add(found[-1][0])
        return found

    def next_elements(self, module, net, inverted, seen):
        """Chain elements reached from a net through buffers and inverters."""
        found = []
        for instance, pin in module.loads.get(net, []):
            cell, pins = module.instances[instance]
            if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                found.append((instance, "flop", pins["Q"], inverted))
            elif LOCKUP.fullmatch(cell) and pin == "D" and "lockup" in instance:
                found.append((instance, "latch", pins["Q"], inverted))
            elif cell == self.partition and pin.startswith("scan_in"):
                found.append((instance, "partition", pin, inverted))
        for output, inversion in self.followers(module, net, seen):
            found.extend(self.next_elements(module, output, inverted ^ inversion, seen))
        return found

    def port_parity(self, module, net, port, inverted, seen):
        """Inversion from a net to an output port, or None if the port is not reached."""
        if net == port:
            return inverted
        for output, inversion in self.followers(module, net, seen):
            parity = self.port_parity(module, output, port, inverted ^ inversion, seen)
            if parity is not None:
                return parity
        return None

    def walk(self, module, start, end, describe):
        """Scan flops and partition segments from port start to port end, and the inversion."""
        flops = 0
        inverted = 0
        net = start
        parts = []
        for _ in range(100000):
            parity = self.port_parity(module, net, end, inverted, set())
            if parity is not None:
                return flops, parity, parts
            elements = self.next_elements(module, net, inverted, set())
            if len(elements) != 1:
                raise ValueError(f"{describe}: {len(elements)} chain elements on net {net} after {flops} flops")
            instance, kind, output, inverted = elements[0]
            if kind == "flop" or kind == "latch":
                flops += kind == "flop"
                net = output
            else:
                index = int(re.search(r"\[(\d+)\]", output).group(1))
                inner, inner_parity = self.partition_segment(index)
                flops += inner
                inverted ^= inner_parity
                parts.append((instance, index, inner))
                net = module.instances[instance][1][f"scan_out[{index}]"]
        raise ValueError(f"{describe}: no end found")

    def partition_segment(self, index):
        if index not in self.segments:
            module = self.modules[self.partition]
            flops, parity, _ = self.walk(module, f"scan_in[{index}]", f"scan_out[{index}]",
                                         f"{self.partition} segment {index}")
            self.segments[index] = (flops, parity)
        return self.segments[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", default="motion_search")
    parser.add_argument("--partition", default="search_partition")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--balance", type=float, default=0.10)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    for name in (arguments.top, arguments.partition):
        if name not in modules:
            print(f"FAIL: module {name} is not in the netlists")
            return 1
    split_partition_pins(modules, arguments.partition)
    tracer = Tracer(modules, arguments.partition)

    lengths = []
    status = 0
    for chain in range(arguments.chains):
        try:
            flops, parity, parts = tracer.walk(modules[arguments.top], f"scan_in[{chain}]",
                                               f"scan_out[{chain}]", f"chain {chain}")
        except ValueError as error:
            print(f"FAIL: {error}")
            status = 1
            lengths.append((0, 0))
            continue
        inner = " + ".join(f"{instance} segment {index} ({count})" for instance, index, count in parts)
        print(f"chain {chain:2d}: {flops} flops, top {flops - sum(count for _, _, count in parts)}"
              f"{', ' + inner if inner else ''}{', inverted' if parity else ''}")
        lengths.append((flops, parity))
        tracer.top_flops += flops - sum(count for _, _, count in parts)

    with open(arguments.output, "w") as handle:
        handle.write("".join(f"{flops} {parity}\n" for flops, parity in lengths))
    if status:
        return status

    for name in (arguments.top, arguments.partition):
        module = modules[name]
        spares = sum(1 for instance, (cell, _) in module.instances.items()
                     if SCAN_FLOP.fullmatch(cell) and SPARE.fullmatch(instance))
        total = sum(1 for cell, _ in module.instances.values() if SCAN_FLOP.fullmatch(cell)) - spares
        traced = tracer.top_flops if name == arguments.top else sum(flops for flops, _ in tracer.segments.values())
        print(f"{name}: {total} scan flops, {traced} on the chains, {spares} spare flops left off")
        if total != traced:
            print(f"FAIL: {total - traced} scan flops of {name} are on no chain")
            status = 1
    if status:
        return status

    shortest = min(flops for flops, _ in lengths)
    longest = max(flops for flops, _ in lengths)
    spread = (longest - shortest) / shortest
    verdict = "within" if spread <= arguments.balance else "beyond"
    print(f"chains: shortest {shortest}, longest {longest}, spread {100 * spread:.1f}% {verdict} "
          f"{100 * arguments.balance:.0f}%")
    return 0 if spread <= arguments.balance else 1


if __name__ == "__main__":
    sys.exit(main())
