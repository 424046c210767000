#!/usr/bin/env python3
"""Layout picture"""
import argparse
import re
import struct
import zlib
from collections import defaultdict, deque

import numpy

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
COLOURS = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
]


def read_sizes(lefs):
    """Size of every cell and block in the LEF files, in um."""
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, placed components, placement blockages, and the nets between them."""
    die = None
    units = 1000.0
    components = {}
    blockages = []
    nets = []
    section = None
    pending = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif words[0] in ("COMPONENTS", "NETS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "BLOCKAGES"):
                section = None
            elif section:
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                record, pending = pending, ""
                if section == "BLOCKAGES":
                    if "PLACEMENT" in record:
                        numbers = [float(word) / units for word in re.findall(r"-?\d+", record.split("RECT")[1])]
                        blockages.append(numbers[:4])
                elif section == "COMPONENTS":
                    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
                else:
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
                    nets.append([(inst.replace("\\", ""), pin) for inst, pin in pins if inst != "PIN"])
    return die, components, blockages, nets


def unit_of(name, depth):
    """The unit of a register by its flattened name, generate indexes dropped."""
    parts = name.split(".")
    if len(parts) <= 1:
        return re.split(r"[\[$]", name)[0]
    return ".".join(re.sub(r"\[\d+\]", "", part) for part in parts[:depth])


def attribute(components, nets, depth):
    """Give each gate the unit of the nearest register that it feeds."""
    readers_of = defaultdict(list)
    drivers_of = defaultdict(list)
    for pins in nets:
        drivers = [inst for inst, pin in pins if pin in OUTPUT_PINS]
        readers = [inst for inst, pin in pins if pin not in OUTPUT_PINS]
        for reader in readers:
            drivers_of[reader].extend(drivers)
    units = {}
    queue = deque()
    for name, (master, _, _, _) in components.items():
        if SEQUENTIAL.match(master):
            units[name] = unit_of(name, depth)
            queue.append(name)
    while queue:
        inst = queue.popleft()
        for driver in drivers_of.get(inst, ()):
            if driver not in units:
                units[driver] = units[inst]
                queue.append(driver)
    return units


def write_png(path, image):
    """Write an RGB array as a PNG file."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--depth", type=int, default=1, help="name levels that make a unit")
    parser.add_argument("--congestion", help="global route congestion report to overlay")
    arguments = parser.parse_args()

    print(f"picture: reading {arguments.def_file}")
    sizes = read_sizes(arguments.lef)
    die, components, blockages, nets = read_def(arguments.def_file)
    units = attribute(components, nets, arguments.depth)
    scale = arguments.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.zeros((height, arguments.width, 3), dtype=numpy.uint8)
    image[:, :] = (24, 24, 24)

    def box(x0, y0, x1, y1):
        return (slice(max(0, int(y0 * scale)), max(1, int(round(y1 * scale)))),
                slice(max(0, int(x0 * scale)), max(1, int(round(x1 * scale)))))

    # Count cell area by unit in each pixel and colour by the largest
    names = sorted({unit for unit in units.values()}, key=lambda unit: -sum(1 for value in units.values() if value == unit))
    index = {unit: number for number, unit in enumerate(names[: len(COLOURS)])}
    area = numpy.zeros((len(COLOURS) + 1, height, arguments.width), dtype=numpy.float32)
    blocks = []
    for name, (master, x, y, orient) in components.items():
        width, tall = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if width > 5 and tall > 5:
            blocks.append((name, master, x, y, x + width, y + tall))
            continue
        layer = index.get(units.get(name), len(COLOURS))
        area[layer][box(x, y, x + width, y + tall)] += width * tall
    filled = area.sum(axis=0) > 0
    best = area[: len(COLOURS)].argmax(axis=0)
    coloured = area[: len(COLOURS)].max(axis=0) > 0
    palette = numpy.array(COLOURS, dtype=numpy.uint8)
    image[filled] = (110, 110, 110)
    image[coloured] = palette[best[coloured]]

    # Blocks, notch and congestion
    for name, master, x0, y0, x1, y1 in blocks:
        region = box(x0, y0, x1, y1)
        image[region] = (200, 200, 215) if master != "fakeregfile_32x46" else (90, 90, 120)
        image[region[0].start:region[0].stop, region[1].start] = (255, 255, 255)
        image[region[0].start:region[0].stop, region[1].stop - 1] = (255, 255, 255)
        image[region[0].start, region[1].start:region[1].stop] = (255, 255, 255)
        image[region[0].stop - 1, region[1].start:region[1].stop] = (255, 255, 255)
    for blockage in blockages:
        image[box(*blockage)] = (60, 60, 40)
    if arguments.congestion:
        heat = numpy.zeros((height, arguments.width), dtype=numpy.float32)
        with open(arguments.congestion) as text:
            load = None
            for line in text:
                found = re.search(r"congestion:(\d+)", line)
                if found:
                    load = float(found.group(1))
                found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
                if found and load is not None:
                    region = box(*[float(value) for value in found.groups()])
                    heat[region] = numpy.maximum(heat[region], load)
                    load = None
        hot = heat > 0
        strength = numpy.clip(heat / 20.0, 0.3, 1.0)[..., None]
        image[hot] = (image[hot] * (1 - strength[hot]) + numpy.array([255, 0, 0]) * strength[hot]).astype(numpy.uint8)
    write_png(arguments.png, image)
    for unit, number in index.items():
        count = sum(1 for value in units.values() if value == unit)
        print(f"picture: {unit:30s} rgb{COLOURS[number]} {count} cells")
    print(f"picture: wrote {arguments.png}")


if __name__ == "__main__":
    main()
