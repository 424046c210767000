#!/usr/bin/env python3
# Grid feed points under the bump pads

import argparse
import re
import sys
from pathlib import Path

LAYER = "M9"
VIA = re.compile(r"^via8_9_")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)((?:\s*\+\s*(?:SHAPE|MASK|STYLE)\s+\w+)*)\s*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)[ \t]*)+)(\w+)?")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def log(text):
    print(f"bump_sources: {text}", file=sys.stderr, flush=True)


def fail(text):
    log(text)
    sys.exit(1)


def read_def(path, nets):
    """Units, die box, M9 blockages, and each net's M9 wires (box) and M8-M9 vias (point), in DEF units."""
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    blockages = re.search(r"^BLOCKAGES\b.*?^END BLOCKAGES", text, re.M | re.S)
    keepouts = []
    if blockages:
        for match in re.finditer(rf"-\s*LAYER\s+{LAYER}\b[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockages.group(0)):
            keepouts.append(tuple(map(int, match.groups())))
    special = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.M | re.S)
    if not special:
        fail(f"{path} has no SPECIALNETS")

    wires = {net: [] for net in nets}
    vias = {net: [] for net in nets}
    for block in re.finditer(r"^\s*-\s+(\S+)(.*?);", special.group(0), re.M | re.S):
        net = block.group(1)
        if net not in nets:
            continue
        for segment in SEGMENT.finditer(block.group(2)):
            layer, width, _, points, via = segment.groups()
            coordinates = []
            for x, y in POINT.findall(points):
                previous = coordinates[-1] if coordinates else (None, None)
                coordinates.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            if via and VIA.match(via):
                vias[net].extend(coordinates)
            elif layer == LAYER and not via and len(coordinates) == 2:
                (x1, y1), (x2, y2) = coordinates
                half = int(width) // 2
                if x1 == x2:
                    wires[net].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                else:
                    wires[net].append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
    return int(units.group(1)), tuple(map(int, die.groups())), keepouts, wires, vias


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Print signoff's [power] sources: the M9 straps under each bump pad, for a grid of bumps per rail.")
    parser.add_argument("def_file", type=Path, help="the top's DEF with its grid")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--origin", type=float, nargs=2, default=(25.0, 25.0), help="first VDD bump from the die's corner, um")
    parser.add_argument("--offset", type=float, nargs=2, default=(25.0, 25.0), help="VSS bumps from the VDD bumps, um")
    arguments = parser.parse_args()

    # Read the grid
    if not arguments.def_file.is_file():
        fail(f"no DEF {arguments.def_file}")
    units, die, keepouts, wires, vias = read_def(arguments.def_file, ("VDD", "VSS"))
    for net in wires:
        if not wires[net]:
            fail(f"{arguments.def_file} has no {LAYER} wires on {net}")
    if not keepouts:
        fail(f"{arguments.def_file} has no {LAYER} blockage, so the notch is not known")
    log(f"{arguments.def_file}: die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
        + ", ".join(f"{net} {len(wires[net])} {LAYER} wires and {len(vias[net])} vias from M8" for net in wires))

    # Place each rail's bumps, keeping every pad on the die and off the notch
    half = arguments.pad * units / 2
    lines = []
    for net, shift in (("VDD", (0.0, 0.0)), ("VSS", tuple(arguments.offset))):
        points = []
        bumps = 0
        x = die[0] + (arguments.origin[0] + shift[0]) * units
        while x + half <= die[2]:
            y = die[1] + (arguments.origin[1] + shift[1]) * units
            while y + half <= die[3]:
                pad = (x - half, y - half, x + half, y + half)
                if pad[0] >= die[0] and pad[1] >= die[1] and not any(overlaps(pad, keepout) for keepout in keepouts):
                    found = 0

                    # Feed each strap of the rail whose centre line passes under the pad
                    # The solver pins a source to the grid's nodes, so each segment is given by its
                    # vias to M8, or by its middle where it has none.
                    for wire in wires[net]:
                        middle_x = (wire[0] + wire[2]) / 2
                        if not (pad[0] <= middle_x <= pad[2]) or wire[3] <= pad[1] or wire[1] >= pad[3]:
                            continue
                        low, high = max(wire[1], pad[1]), min(wire[3], pad[3])
                        under = sorted({(vx, vy) for vx, vy in vias[net] if wire[0] <= vx <= wire[2] and low <= vy <= high})
                        for point in under or [(middle_x, (low + high) / 2)]:
                            points.append(point)
                        found += 1
                    if found == 0:
                        fail(f"no {net} strap on {LAYER} under the pad at ({x / units:.3f}, {y / units:.3f})")
                    bumps += 1
                y += arguments.pitch * units
            x += arguments.pitch * units
        if not points:
            fail(f"no {net} bump pad fits on the die clear of the notch")
        log(f"{net}: {bumps} bumps, {len(points)} points")
        rows = ",\n".join(f'    ["{LAYER}", {px / units:.3f}, {py / units:.3f}]' for px, py in points)
        lines.append(f"sources.{net} = [\n{rows},\n]")

    # Print the TOML
    print(f"# Generated by flow/bump_sources.py from {arguments.def_file.name}. Do not edit.")
    print(f"# {LAYER} strap segments under {arguments.pad:g} um bump pads, {arguments.pitch:g} um apart on each rail,")
    print(f"# VDD from ({arguments.origin[0]:g}, {arguments.origin[1]:g}) um and VSS {arguments.offset[0]:g} um east and {arguments.offset[1]:g} um north of it")
    print("[power]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
