import argparse
import csv
import glob
import os
import struct
import sys
import zlib

SUPPLY_V = 1.2


class MapError(Exception):
    pass


# PNG
# The image is decoded to its rows, so that a cut or damaged file fails.
def png_size(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise MapError("%s is no PNG" % path)
    at = 8
    width = height = None
    packed = b""
    channels = {0: 1, 2: 3, 3: 1, 4: 2, 6: 4}
    while at < len(data):
        if at + 8 > len(data):
            raise MapError("%s is cut short" % path)
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        body = data[at + 8:at + 8 + length]
        if len(body) != length or zlib.crc32(kind + body) != struct.unpack(">I", data[at + 8 + length:at + 12 + length])[0]:
            raise MapError("%s has a damaged %s chunk" % (path, kind.decode(errors="replace")))
        if kind == b"IHDR":
            width, height, depth, color = struct.unpack(">IIBB", body[:10])
            bits = depth * channels[color]
        elif kind == b"IDAT":
            packed += body
        elif kind == b"IEND":
            break
        at += 12 + length
    if width is None:
        raise MapError("%s has no header" % path)
    rows = zlib.decompress(packed)
    if len(rows) != height * (1 + (width * bits + 7) // 8):
        raise MapError("%s holds %d bytes of rows, not %d" % (path, len(rows), height * (1 + (width * bits + 7) // 8)))
    return width, height


def components(path):
    names = set()
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if words[:1] == ["-"]:
                    names.add(words[1].replace("\\", ""))
    if not names:
        raise MapError("no components in %s" % path)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--maps", required=True)
    parser.add_argument("--def", dest="defs", nargs=2, required=True, metavar="LEVEL=FILE")
    parser.add_argument("--rails", nargs="+", required=True)
    args = parser.parse_args()
    failures = []
    found = []
    try:
        with open(os.path.join(args.maps, "report.txt")) as handle:
            report = handle.read()
        first = report.splitlines()[0] if report else ""
        print("report: " + first)
        if "1.25 times" not in first:
            failures.append("the maps are not at 1.25 times the peak power: %s" % first)
        if "IR MAPS PASS" not in report:
            failures.append("the report of the maps has no pass")

        layouts = {}
        for item in args.defs:
            level, path = item.split("=", 1)
            layouts[level] = path

        pictures = sorted(glob.glob(os.path.join(args.maps, "*.png")))
        for path in pictures:
            width, height = png_size(path)
            print("%s: %d x %d pixels" % (os.path.basename(path), width, height))
        tables = sorted(glob.glob(os.path.join(args.maps, "*.voltage.csv")))
        names = {}
        for path in tables:
            stem = os.path.basename(path).split(".")
            level, rail = stem[0], stem[1]
            if level not in names:
                names[level] = components(layouts[level])
            with open(path, newline="") as handle:
                rows = list(csv.DictReader(handle))
            if not rows:
                raise MapError("%s has no nodes" % path)
            voltages = [float(row["Voltage"]) for row in rows]
            missing = {row["Instance"].replace("\\", "") for row in rows} - names[level]
            worst = min(voltages)
            print("%s: %d nodes, lowest %.6f V, drop %.2f mV, %d instances not in %s" % (
                os.path.basename(path), len(rows), worst, 1e3 * (SUPPLY_V - worst), len(missing), layouts[level]))
            if missing:
                failures.append("%s names %d instances that %s lacks, such as %s" % (
                    os.path.basename(path), len(missing), layouts[level], sorted(missing)[0]))
            found.append((os.path.basename(path)[:-len(".voltage.csv")], rail, 1e3 * (SUPPLY_V - worst)))
        for rail in args.rails:
            if not any(os.path.basename(path).split(".")[1] == rail for path in pictures):
                failures.append("no picture of %s" % rail)
            if not any(item[1] == rail for item in found):
                failures.append("no per-node data of %s" % rail)
    except (MapError, OSError, ValueError, KeyError, IndexError, zlib.error, struct.error) as error:
        failures.append(str(error))

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        count = len(failures)
        print("summary: %s (%d fault%s)" % (failures[0], count, "" if count == 1 else "s"))
        return 1
    print("summary: %d pictures and %d node files decoded; lowest node %s" % (
        len(pictures), len(found), ", ".join("%s %.2f mV" % (name, drop) for name, rail, drop in found)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
