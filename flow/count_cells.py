#!/usr/bin/env python3
"""Synthesized cells by unit and level."""
import re
import sys
from collections import Counter, defaultdict, deque

INSTANCE = re.compile(r"^\s+(\S+)\s+\\?(\S+)\s+\($")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)|^fakeregfile|^merge_engine$")


def unit_of(name):
    """The unit of a register by its flattened name, indexes of generate loops dropped."""
    if "." not in name:
        return "(own registers and glue)"
    unit = re.sub(r"\[\d+\]", "", name.split(".")[0])
    return "(clock gates)" if re.match(r"u_\w+_gate$", unit) else unit


def read(netlist):
    """Instances with their cell, and the nets that each drives and reads."""
    module = None
    cells = {}
    drives = defaultdict(list)
    reads = defaultdict(list)
    current = None
    body = ""
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                module = line.split()[1].split("(")[0]
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                current = match.group(2)
                cells[current] = match.group(1)
                body = ""
                continue
            if current is not None:
                body += line
                if line.strip().endswith(");"):
                    for pin, net in CONNECTION.findall(body):
                        net = net.strip().lstrip("\\").strip()
                        if not net:
                            continue
                        (drives if pin in OUTPUT_PINS else reads)[current].append(net)
                    current = None
    return module, cells, drives, reads


def attribute(cells, drives, reads):
    """Give each gate the unit of the nearest register that it feeds."""
    drivers = defaultdict(list)
    for inst, nets in drives.items():
        for net in nets:
            drivers[net].append(inst)
    units = {}
    queue = deque()
    for inst, cell in cells.items():
        if SEQUENTIAL.match(cell):
            units[inst] = f"{inst} ({cell})" if cell == "merge_engine" else unit_of(inst)
            queue.append(inst)
    while queue:
        inst = queue.popleft()
        for net in reads.get(inst, ()):
            for driver in drivers.get(net, ()):
                if driver not in units:
                    units[driver] = units[inst]
                    queue.append(driver)
    for inst in cells:
        units.setdefault(inst, "(own registers and glue)")
    return units


def main():
    rows = []
    for netlist in sys.argv[1:]:
        print(f"cells: reading {netlist}", file=sys.stderr)
        level, cells, drives, reads = read(netlist)
        units = attribute(cells, drives, reads)
        counts = Counter(units.values())
        for unit, count in sorted(counts.items()):
            rows.append((level, unit, str(count)))
        rows.append((level, "total", str(len(cells))))
    heading = ("level", "unit", "cells")
    widths = [max(len(row[i]) for row in rows + [heading]) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in zip(heading, widths)))
    print(rule)
    for row in rows:
        print(f"{row[0].ljust(widths[0])}  {row[1].ljust(widths[1])}  {row[2].rjust(widths[2])}")
    print(rule)


if __name__ == "__main__":
    main()
