#!/usr/bin/env python3
"""Picture of the cells that a functional ECO added, among the placed cells.

Draws every placed cell of a DEF inside the box around the added cells as a
rectangle: fillers dark, other cells grey, and the added cells in colour
(flops orange, clock cells yellow, the rest red). Cell sizes come from the
LEF files. Writes a PNG with no library beyond Python's own.
"""
import argparse
import re
import struct
import sys
import zlib

COLOURS = {
    "filler": (40, 40, 48),
    "cell": (150, 150, 160),
    "flop": (255, 150, 0),
    "clock": (255, 230, 0),
    "gate": (230, 30, 30),
    "empty": (10, 10, 14),
}


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def placed_cells(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return cells


def kind(name, master, added):
    if name in added:
        if master.startswith("sg13g2_sdf"):
            return "flop"
        if name.startswith("clkbuf_"):
            return "clock"
        return "gate"
    return "filler" if master.startswith("sg13g2_fill") else "cell"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="DEF after the ECO")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=20.0, help="microns around the added cells")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels a micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    cells = placed_cells(args.def_path)
    start = {name for name, *_ in placed_cells(args.start)}
    added = {name for name, master, *_ in cells if name not in start and not master.startswith("sg13g2_fill")}
    if not added:
        print("Error: no cell added since the start DEF")
        return 1
    missing = sorted({master for _, master, *_ in cells if master not in sizes})
    if missing:
        print(f"Error: no size for {', '.join(missing[:5])}")
        return 1

    boxes = [(x, y, x + sizes[master][0], y + sizes[master][1]) for name, master, x, y, _ in cells if name in added]
    left = min(box[0] for box in boxes) - args.margin
    bottom = min(box[1] for box in boxes) - args.margin
    right = max(box[2] for box in boxes) + args.margin
    top = max(box[3] for box in boxes) + args.margin
    width = int((right - left) * args.scale) + 1
    height = int((top - bottom) * args.scale) + 1
    pixels = bytearray(COLOURS["empty"] * (width * height))

    # Added cells last, so that they are drawn over their neighbours' edges
    order = sorted(cells, key=lambda cell: cell[0] in added)
    for name, master, x, y, _ in order:
        w, h = sizes[master]
        if x + w < left or x > right or y + h < bottom or y > bottom + (top - bottom):
            continue
        colour = COLOURS[kind(name, master, added)]
        x0 = max(0, int((x - left) * args.scale))
        x1 = min(width - 1, int((x + w - left) * args.scale) - 1)
        y0 = max(0, int((top - y - h) * args.scale))
        y1 = min(height - 1, int((top - y) * args.scale) - 1)
        for row in range(y0, y1 + 1):
            for column in range(x0, x1 + 1):
                edge = row in (y0, y1) or column in (x0, x1)
                shade = tuple(value // 2 for value in colour) if edge else colour
                offset = (row * width + column) * 3
                pixels[offset:offset + 3] = bytes(shade)
    write_png(args.out, width, height, pixels)
    print(f"{len(added)} added cells in {left:.1f} {bottom:.1f} {right:.1f} {top:.1f} um, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
