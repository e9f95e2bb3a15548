#!/usr/bin/env python3
"""Picture of a level's spare cells among its placed cells and macros.

Macros are drawn blue-grey, other cells grey and fillers dark. Spare cells
are red while free and green once an ECO has joined their outputs, each
drawn at least three pixels wide so that a cluster shows at any scale.
Cell sizes come from the LEF files. Writes a PNG with no library beyond
Python's own.
"""
import argparse
import re
import struct
import sys
import zlib

COLOURS = {
    "empty": (10, 10, 14),
    "filler": (34, 34, 40),
    "cell": (120, 120, 130),
    "macro": (70, 90, 120),
    "spare": (235, 40, 40),
    "used": (40, 220, 60),
}


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        cells.append((name, master, int(x) / units, int(y) / units, orient))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    driven = set(re.findall(r"\( (spare_c\d+_\S+) (?:X|Y|Q) \)", nets))
    return die, cells, driven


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
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pixels", type=int, default=800, help="width of the picture")
    parser.add_argument("--box", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"), help="um, default the die")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    die, cells, driven = read_def(args.def_path)
    missing = sorted({master for _, master, *_ in cells if master not in sizes})
    if missing:
        print(f"Error: no size for {', '.join(missing[:5])}")
        return 1
    spares = [cell for cell in cells if cell[0].startswith("spare_c")]
    if not spares:
        print("Error: no spare cell in the DEF")
        return 1
    left, bottom, right, top = args.box if args.box else die
    scale = args.pixels / (right - left)
    width = args.pixels
    height = int((top - bottom) * scale) + 1
    pixels = bytearray(COLOURS["empty"] * (width * height))

    def draw(x, y, w, h, colour, least=1):
        x0 = max(0, int((x - left) * scale))
        x1 = min(width - 1, max(x0 + least - 1, int((x + w - left) * scale) - 1))
        y0 = max(0, int((top - y - h) * scale))
        y1 = min(height - 1, max(y0 + least - 1, int((top - y) * scale) - 1))
        for row in range(y0, y1 + 1):
            offset = (row * width + x0) * 3
            pixels[offset:offset + 3 * (x1 - x0 + 1)] = bytes(colour) * (x1 - x0 + 1)

    # Spares last, so that they show over their neighbours
    for name, master, x, y, orient in sorted(cells, key=lambda cell: cell[0].startswith("spare_c")):
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if x + w < left or x > right or y + h < bottom or y > top:
            continue
        if name.startswith("spare_c"):
            draw(x, y, w, h, COLOURS["used" if name in driven else "spare"], least=3)
        elif master.startswith(("sg13g2_fill", "sg13g2_decap")):
            draw(x, y, w, h, COLOURS["filler"])
        elif master.startswith("RM_") or master == "ldpc_core":
            draw(x, y, w, h, COLOURS["macro"])
        else:
            draw(x, y, w, h, COLOURS["cell"])
    write_png(args.out, width, height, pixels)
    used = sum(1 for cell in spares if cell[0] in driven)
    print(f"{len(spares)} spare cells, {used} used, in {left:.1f} {bottom:.1f} {right:.1f} {top:.1f} um, "
          f"{width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
