#!/usr/bin/env python3
"""Congestion map of a global route as a small PNG."""

import argparse
import re
import struct
import sys
import zlib

WIDTH = 1200


def read_def(path):
    """Die box in DBU, units per micron and placed blocks (master, x, y, orient)."""
    units = 1000
    die = None
    blocks = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and "sky130_sram" in line:
                match = re.search(r"-\s+\S+\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    blocks.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    if die is None:
        sys.exit(f"no DIEAREA in {path}")
    return units, die, blocks


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_congestion(path):
    """Gcells as (x1, y1, x2, y2, usage over capacity) in microns."""
    cells = []
    capacity = usage = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                capacity, usage = int(match.group(1)), int(match.group(2))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and capacity is not None:
                box = [float(value) for value in match.groups()]
                cells.append((*box, usage / max(capacity, 1)))
                capacity = None
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(ratio):
    """Yellow just over capacity, through red, to dark red at four times."""
    share = min(max((ratio - 1.0) / 3.0, 0.0), 1.0)
    return (255 - int(115 * share), int(220 * (1.0 - share)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, die, blocks = read_def(arguments.def_file)
    sizes = read_sizes(arguments.lef)
    cells = read_congestion(arguments.report)
    print(f"{len(cells)} crowded gcells, {len(blocks)} macros")

    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    scale = WIDTH / die_width
    height = max(1, int(die_height * scale))
    pixels = bytearray([255, 255, 255] * WIDTH * height)

    def fill(x1, y1, x2, y2, rgb):
        left = max(0, int(x1 * scale))
        right = min(WIDTH, max(left + 1, int(x2 * scale)))
        top = max(0, int(height - y2 * scale))
        bottom = min(height, max(top + 1, int(height - y1 * scale)))
        for row in range(top, bottom):
            start = (row * WIDTH + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(rgb) * (right - left)

    # Draw the macros in grey, then the crowded gcells over them
    for master, x, y, orient in blocks:
        width, block_height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, block_height = block_height, width
        fill(x / units, y / units, x / units + width, y / units + block_height, (170, 170, 170))
    for x1, y1, x2, y2, ratio in sorted(cells, key=lambda cell: cell[4]):
        if ratio > 1.0:
            fill(x1, y1, x2, y2, colour(ratio))

    write_png(arguments.out, WIDTH, height, pixels)
    print(f"wrote {arguments.out} ({WIDTH} x {height})")


if __name__ == "__main__":
    main()
