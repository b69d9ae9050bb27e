#!/usr/bin/env python3
# Draws an ECO'd layout's cells from its DEF as a PNG: released cells grey,
# cells that the start DEF lacks in colour (isolation buffers orange, new
# registers blue, the rest red), cells that the start DEF has in another place
# or size purple. Fill, decaps and taps are left out.
#   eco_picture.py --lef TECH.lef CELLS.lef ... --start START.def --final FINAL.def
#                  --png OUT.png [--area X0 Y0 X1 Y1] [--scale PIXELS_PER_UM]

import argparse
import re
import struct
import sys
import zlib

GREY = (150, 150, 150)
RED = (220, 30, 30)
ORANGE = (255, 150, 0)
BLUE = (40, 90, 255)
PURPLE = (170, 60, 200)
BLACK = (0, 0, 0)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    units, cells, text = 1000, {}, open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if place:
            cells[words[1]] = (words[2], int(place.group(1)) / units, int(place.group(2)) / units)
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--area", nargs=4, type=float)
    parser.add_argument("--scale", type=float, default=20.0)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    start = read_components(arguments.start)
    final = read_components(arguments.final)
    if not start or not final:
        print("eco_picture: no placed component read", file=sys.stderr)
        return 1
    missing = sorted({master for master, _, _ in final.values()} - set(sizes))
    if missing:
        print(f"eco_picture: no size for {missing[:5]}", file=sys.stderr)
        return 1
    x0, y0, x1, y1 = arguments.area or (
        min(x for _, x, _ in final.values()), min(y for _, _, y in final.values()),
        max(x + sizes[m][0] for m, x, _ in final.values()), max(y + sizes[m][1] for m, _, y in final.values()))
    width, height = int((x1 - x0) * arguments.scale) + 1, int((y1 - y0) * arguments.scale) + 1
    pixels = bytearray(BLACK * (width * height))
    counts = {}

    def colour_of(name, cell):
        if name not in start:
            if name.startswith("eco_isolation"):
                return ORANGE, "isolation buffers"
            if cell[0].startswith(("SDF", "DFF")):
                return BLUE, "new registers"
            return RED, "other new cells"
        return (GREY, "released cells") if start[name] == cell else (PURPLE, "released cells changed")

    # Released cells first, so that new ones draw over them
    order = sorted(final.items(), key=lambda item: item[0] not in start or start[item[0]] != item[1])
    for name, cell in order:
        master, x, y = cell
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        colour, kind = colour_of(name, cell)
        counts[kind] = counts.get(kind, 0) + 1
        w, h = sizes[master]
        left, right = int((x - x0) * arguments.scale), int((x + w - x0) * arguments.scale)
        top, bottom = int((y1 - y - h) * arguments.scale), int((y1 - y) * arguments.scale)
        for row in range(max(0, top + 1), min(height, bottom)):
            for column in range(max(0, left + 1), min(width, right)):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)
    write_png(arguments.png, width, height, pixels)
    print("eco_picture:", ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
