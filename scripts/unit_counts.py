#!/usr/bin/env python3
import argparse
import re
import sys
from functools import lru_cache

FLOP = re.compile(r"sg13g2_s?dfr")
MACRO = re.compile(r"RM_IHPSG13_")


def read_report(path):
    modules = {}
    name = None
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===$", line.strip())
            if header:
                name = header.group(1)
                modules[name] = []
                continue
            if name is None or name == "design hierarchy":
                continue
            fields = line.split()
            if len(fields) == 3 and fields[0].isdigit() and fields[2] not in ("cells", "ports", "submodules"):
                count = int(fields[0])
                area = None if fields[1] == "-" else float(fields[1])
                modules[name].append((fields[2], count, area))
    if "design hierarchy" not in modules:
        raise ValueError(f"{path}: no design hierarchy section")
    return modules


def resolve(modules, cell):
    if cell in modules:
        return cell
    matches = [name for name in modules if name.split("__")[0].split("$")[0] == cell]
    return matches[0] if len(matches) == 1 else None


def totals(modules):
    @lru_cache(maxsize=None)
    def total(name):
        cells = flops = 0
        area = 0.0
        for cell, count, cell_area in modules[name]:
            if cell_area is None:
                child = resolve(modules, cell)
                if child is None:
                    raise ValueError(f"module {cell} under {name} has no section")
                child_cells, child_flops, child_area = total(child)
                cells += count * child_cells
                flops += count * child_flops
                area += count * child_area
            elif not MACRO.match(cell):
                cells += count
                flops += count if FLOP.match(cell) else 0
                area += cell_area
        return cells, flops, area
    return total


def units(path, top, expand):
    modules = read_report(path)
    if top not in modules:
        raise ValueError(f"{path}: no module {top}")
    total = totals(modules)
    table = {}

    def add(name, cells, flops, area):
        entry = table.setdefault(name, [0, 0, 0.0])
        entry[0] += cells
        entry[1] += flops
        entry[2] += area

    def walk(module, label, scale):
        for cell, count, area in modules[module]:
            if area is None:
                child = resolve(modules, cell)
                base = cell.split("__")[0].split("$")[0]
                if base in expand:
                    walk(child, base, scale * count)
                else:
                    cells, flops, child_area = total(child)
                    add(base, scale * count * cells, scale * count * flops, scale * count * child_area)
            elif not MACRO.match(cell):
                add(label, scale * count, scale * count if FLOP.match(cell) else 0, scale * area)

    walk(top, f"{top} glue", 1)
    return table, total(top)


def main():
    parser = argparse.ArgumentParser(description="standard cells of a design by unit, from reports by module")
    parser.add_argument("--top", default="search_partition")
    parser.add_argument("--expand", action="append", default=[], help="a unit listed by its own units")
    parser.add_argument("reports", nargs="+", help="LABEL=REPORT")
    args = parser.parse_args()

    columns = []
    for entry in args.reports:
        label, _, path = entry.partition("=")
        try:
            columns.append((label, *units(path, args.top, args.expand)))
        except (OSError, ValueError) as error:
            print(f"FAIL {error}", file=sys.stderr)
            return 1

    names = sorted({name for _, table, _ in columns for name in table},
                   key=lambda name: -max(table.get(name, [0])[0] for _, table, _ in columns))
    header = f"{'unit':<20}" + "".join(f"{'cells ' + label:>12}{'flops ' + label:>12}" for label, _, _ in columns)
    print(header)
    for name in names:
        row = f"{name:<20}"
        for _, table, _ in columns:
            cells, flops, _ = table.get(name, [0, 0, 0.0])
            row += f"{cells:>12,}{flops:>12,}"
        print(row)
    row = f"{'total':<20}"
    for _, _, (cells, flops, _) in columns:
        row += f"{cells:>12,}{flops:>12,}"
    print(row)
    print("standard cells only, macros left out; logic optimised across the units' borders")
    return 0


if __name__ == "__main__":
    sys.exit(main())
