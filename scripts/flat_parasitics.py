"""Judge the flat reading of a partition instance's boundary nets against the extractions.

Each boundary net of the instance is cut at the partition's pin: its inner part is a net of the
partition's extraction, named by the port, and its outer part a net of the top's extraction that
ends on the instance's pin. The flat reading must carry the wire capacitance of both parts, each
total scaled by its file's capacitance unit.

usage: flat_parasitics.py TABLE PARTITION_SPEF TOP_SPEF INSTANCE TOLERANCE_PCT
Exit 0 when every port is within the tolerance, 1 on a miss, 2 on an input that can't be read.
"""
import re
import sys


class Unread(Exception):
    pass


UNITS = {"PF": 1.0, "FF": 1e-3}


def nets(path):
    """Per net: capacitance unit applied total and the names on its *CONN lines."""
    unit = None
    names = {}
    totals = {}
    conns = {}
    section = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unread(f"missing {path}: {error.strerror}")
    with handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*C_UNIT":
                if len(fields) != 3 or fields[2] not in UNITS:
                    raise Unread(f"unread capacitance unit in {path}: {line.strip()}")
                unit = float(fields[1]) * UNITS[fields[2]]
            elif head == "*NAME_MAP":
                section = "map"
            elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif head == "*D_NET":
                if unit is None:
                    raise Unread(f"no capacitance unit ahead of the nets in {path}")
                if len(fields) != 3:
                    raise Unread(f"unread net line in {path}: {line.strip()}")
                net = fields[1]
                totals[net] = float(fields[2]) * unit
                conns[net] = []
                section = "conn"
            elif head == "*CONN":
                section = "conn"
            elif head in ("*CAP", "*RES", "*END"):
                section = None
            elif section == "map" and head.startswith("*") and len(fields) == 2:
                names[head] = fields[1].replace("\\", "")
            elif section == "conn" and head in ("*P", "*I"):
                conns[net].append(fields[1])
    if not totals:
        raise Unread(f"no nets in {path}")

    def expand(name):
        # *12:A and *12 name map entries, escapes dropped
        match = re.fullmatch(r"(\*\d+)(?::(.*))?", name)
        if match:
            base = names.get(match.group(1), match.group(1))
            return base if match.group(2) is None else f"{base}:{match.group(2)}"
        return name.replace("\\", "")

    return {names.get(net, net): (total, [expand(c) for c in conns[net]]) for net, total in totals.items()}


def main(argv):
    if len(argv) != 6:
        print(__doc__, file=sys.stderr)
        return 2
    table, partition_spef, top_spef, instance, tolerance = argv[1:]
    tolerance = float(tolerance) / 100.0
    try:
        inner = {}
        for total, conn in nets(partition_spef).values():
            for name in conn:
                if ":" not in name:
                    inner[name] = inner.get(name, 0.0) + total
        outer = {}
        for total, conn in nets(top_spef).values():
            for name in conn:
                if name.startswith(instance + ":"):
                    port = name[len(instance) + 1:]
                    outer[port] = outer.get(port, 0.0) + total
        flat = {}
        try:
            lines = open(table).read().splitlines()
        except OSError as error:
            raise Unread(f"missing {table}: {error.strerror}")
        for line in lines:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                raise Unread(f"unread line in {table}: {line}")
            flat[fields[0]] = None if fields[1] == "none" else float(fields[1])
    except (Unread, ValueError) as error:
        print(f"flat-parasitics: {error}", file=sys.stderr)
        return 2
    if not flat:
        print(f"flat-parasitics: no ports in {table}", file=sys.stderr)
        return 2

    misses = []
    compared = 0
    worst = (0.0, None, 0.0, 0.0)
    for port, value in sorted(flat.items()):
        if port not in inner and port not in outer:
            if value is None:
                continue
            misses.append(f"{port}: the flat reading has {value:.5f} pF and neither extraction has the net")
            continue
        expected = inner.get(port, 0.0) + outer.get(port, 0.0)
        if value is None:
            misses.append(f"{port}: no net in the flat reading, {expected:.5f} pF in the extractions")
            continue
        compared += 1
        error = abs(value - expected) / expected if expected > 0 else abs(value)
        if error > worst[0]:
            worst = (error, port, value, expected)
        if error > tolerance:
            misses.append(f"{port}: flat {value:.5f} pF, extractions {expected:.5f} pF "
                          f"(partition {inner.get(port, 0.0):.5f}, top {outer.get(port, 0.0):.5f})")
    print(f"ports {compared}, worst {100 * worst[0]:.2f}% at {worst[1]} (flat {worst[2]:.5f} pF, "
          f"extractions {worst[3]:.5f} pF), tolerance {100 * tolerance:.2f}%")
    for miss in misses:
        print(f"FAIL {miss}")
    if compared == 0:
        print("flat-parasitics: no port was compared", file=sys.stderr)
        return 2
    print(f"flat-parasitics: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
