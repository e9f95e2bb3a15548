import argparse
import hashlib
import re
import sys
import tomllib

LOW_METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


class LefError(Exception):
    pass


# LEF READING
# Only what an abstract of write_abstract_lef holds is read. Any other
# statement inside a pin's port or the obstructions stops the reading, so that
# no shape is passed over unseen.
def read_macro(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    macro = {"name": None, "size": None, "pins": {}, "obs": [], "obs_span": None}
    at = 0
    while at < len(lines):
        words = lines[at].split()
        if words[:1] == ["MACRO"]:
            if macro["name"] is not None:
                raise LefError("%s holds more than one macro" % path)
            macro["name"] = words[1]
        elif words[:1] == ["SIZE"]:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            at = read_pin(lines, at, macro)
            continue
        elif words == ["OBS"]:
            at = read_obs(lines, at, macro)
            continue
        at += 1
    if macro["name"] is None or macro["size"] is None:
        raise LefError("%s has no macro with a size" % path)
    return macro


def read_pin(lines, at, macro):
    name = lines[at].split()[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    layer = None
    in_port = False
    at += 1
    while at < len(lines):
        words = lines[at].replace(";", " ").split()
        if words == ["END", name]:
            macro["pins"][name] = pin
            return at + 1
        if not words:
            pass
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif words == ["END"] and in_port:
            in_port = False
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            pin["shapes"].append((layer, rect(words, lines[at])))
        elif in_port:
            raise LefError("unread statement in pin %s: %s" % (name, lines[at].strip()))
        elif not words[0].startswith("ANTENNA") and words[0] not in ("SHAPE", "TAPERRULE", "MUSTJOIN"):
            raise LefError("unread statement in pin %s: %s" % (name, lines[at].strip()))
        at += 1
    raise LefError("pin %s has no end" % name)


def read_obs(lines, at, macro):
    start = at
    layer = None
    at += 1
    while at < len(lines):
        words = lines[at].replace(";", " ").split()
        if words == ["END"]:
            macro["obs_span"] = (start, at)
            return at + 1
        if words and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT":
            macro["obs"].append((layer, rect(words, lines[at])))
        elif words:
            raise LefError("unread statement in the obstructions: %s" % lines[at].strip())
        at += 1
    raise LefError("obstructions have no end")


def rect(words, line):
    if len(words) != 5:
        raise LefError("unread rectangle: %s" % line.strip())
    x1, y1, x2, y2 = (float(value) for value in words[1:])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# GEOMETRY
def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def cut(box, hole):
    if not overlap(box, hole):
        return [box]
    x1, y1, x2, y2 = box
    hx1, hy1, hx2, hy2 = max(x1, hole[0]), max(y1, hole[1]), min(x2, hole[2]), min(y2, hole[3])
    pieces = [
        (x1, y1, x2, hy1),
        (x1, hy2, x2, y2),
        (x1, hy1, hx1, hy2),
        (hx2, hy1, x2, hy2),
    ]
    return [piece for piece in pieces if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6]


def area(boxes):
    # Exact union area on the grid of the boxes' own edges
    xs = sorted({edge for box in boxes for edge in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def keepout_box(macro, size):
    width, height = macro["size"]
    return (width - size, height - size, width, height)


def fmt(box):
    return "(%.3f %.3f %.3f %.3f)" % box


def number(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


# CUT
# Metal1 to Metal5 obstructions lose the keep-out rectangle, every other line
# of the abstract stays as written.
def cut_keepout(args):
    macro = read_macro(args.lef)
    hole = keepout_box(macro, args.keepout)
    with open(args.lef) as handle:
        lines = handle.read().splitlines()
    if macro["obs_span"] is None:
        raise LefError("%s has no obstructions" % args.lef)
    start, end = macro["obs_span"]
    body = []
    removed = 0
    for layer in dict.fromkeys(layer for layer, _ in macro["obs"]):
        boxes = [box for name, box in macro["obs"] if name == layer]
        if layer in LOW_METALS:
            pieces = [piece for box in boxes for piece in cut(box, hole)]
            removed += sum(1 for box in boxes if overlap(box, hole))
            boxes = pieces
        body.append("    LAYER %s ;" % layer)
        body.extend("     RECT  %s %s %s %s ;" % tuple(number(value) for value in box) for box in boxes)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + body + lines[end:]) + "\n")
    print("cut keep-out %s out of %d obstruction rectangles on Metal1 to Metal5" % (fmt(hole), removed))


# CHECK
def netlist_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise LefError("no module %s in %s" % (module, path))
    end = text.index("endmodule", start.end())
    ports = set()
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                             text[start.end():end], re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update("%s[%d]" % (name, bit) for bit in range(low, high + 1))
            else:
                ports.add(name)
    if not ports:
        raise LefError("module %s in %s has no ports" % (module, path))
    return ports


def def_keepouts(path):
    boxes = {}
    with open(path) as handle:
        units = None
        inside = False
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["BLOCKAGES"]:
                inside = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif inside and words[:2] == ["-", "LAYER"] and "RECT" in words:
                at = words.index("RECT")
                values = [float(word) / units for word in words[at + 1:] if word not in ("(", ")", ";")][:4]
                boxes.setdefault(words[2], []).append(tuple(values))
    return boxes


def check(args):
    macro = read_macro(args.lef)
    failures = []
    pins = macro["pins"]
    width, height = macro["size"]
    print("macro %s, %.3f x %.3f um, %d pins, %d obstruction rectangles" % (
        macro["name"], width, height, len(pins), len(macro["obs"])))
    if macro["name"] != args.level:
        failures.append("macro is %s, not %s" % (macro["name"], args.level))

    # Pins with use and layers
    print("%-24s %-9s %-7s %s" % ("pin", "direction", "use", "layers (shapes)"))
    for name in sorted(pins):
        pin = pins[name]
        layers = {}
        for layer, _ in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
        print("%-24s %-9s %-7s %s" % (name, pin["direction"], pin["use"],
                                      ", ".join("%s (%d)" % item for item in sorted(layers.items()))))
        if not pin["shapes"]:
            failures.append("pin %s has no shape" % name)

    signal = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    ports = netlist_ports(args.netlist, args.level)
    if signal != ports:
        failures.append("pins and netlist ports differ: %d only in the LEF (%s), %d only in the netlist (%s)" % (
            len(signal - ports), " ".join(sorted(signal - ports)[:5]),
            len(ports - signal), " ".join(sorted(ports - signal)[:5])))
    expected = set(args.supply)
    if set(supply) != expected:
        failures.append("supply pins are %s, not %s" % (" ".join(sorted(supply)), " ".join(sorted(expected))))
    for name, pin in sorted(supply.items()):
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {args.supply_layer}:
            failures.append("supply pin %s is on %s, not %s alone" % (name, " ".join(sorted(layers)),
                                                                      args.supply_layer))

    # Supply taps
    # Every sign-off power source must stand on a pin shape of its own net, and
    # every pin shape must hold one.
    if args.taps:
        with open(args.taps, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        if not sources:
            failures.append("%s lists no power sources" % args.taps)
        for net, points in sorted(sources.items()):
            shapes = [box for layer, box in supply.get(net, {"shapes": []})["shapes"]]
            held = [0] * len(shapes)
            for layer, x, y in points:
                inside = [index for index, box in enumerate(shapes)
                          if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
                if layer != args.supply_layer or not inside:
                    failures.append("no %s pin under the source %s at (%.2f, %.2f) on %s" % (net, net, x, y, layer))
                for index in inside:
                    held[index] += 1
            empty = held.count(0)
            if empty:
                failures.append("%d of the %d %s pin shapes hold no source" % (empty, len(shapes), net))
            print("supply %-8s %2d pin shapes on %s, %2d sources of %s" % (
                net, len(shapes), args.supply_layer, len(points), args.taps))

    # Keep-out
    if args.keepout:
        hole = keepout_box(macro, args.keepout)
        print("keep-out %s, %.0f x %.0f um at the northeast corner" % (fmt(hole), args.keepout, args.keepout))
        blocked = [(layer, box) for layer, box in macro["obs"] if layer in LOW_METALS and overlap(box, hole)]
        for layer, box in blocked[:10]:
            failures.append("%s obstruction %s reaches into the keep-out" % (layer, fmt(box)))
        if len(blocked) > 10:
            failures.append("%d more obstructions reach into the keep-out" % (len(blocked) - 10))
        for name, pin in sorted(pins.items()):
            for layer, box in pin["shapes"]:
                if layer in LOW_METALS and overlap(box, hole):
                    failures.append("pin %s has a %s shape %s in the keep-out" % (name, layer, fmt(box)))
        # Outside the keep-out the low metals must stay closed
        outline = (0.0, 0.0, width, height)
        for layer in LOW_METALS:
            boxes = [box for name, box in macro["obs"] if name == layer]
            inside = [clip for clip in (intersect(box, outline) for box in boxes) if clip]
            covered = area(inside)
            wanted = width * height - args.keepout * args.keepout
            if abs(covered - wanted) > 1.0:
                failures.append("%s obstructions cover %.1f um2 of the outline, not the %.1f um2 outside the keep-out" % (
                    layer, covered, wanted))
        if args.def_file:
            layout = def_keepouts(args.def_file)
            for layer in LOW_METALS:
                if not any(all(abs(a - b) < 1e-3 for a, b in zip(box, hole)) for box in layout.get(layer, [])):
                    failures.append("the layout has no %s blockage equal to the keep-out" % layer)
            print("layout blockages on Metal1 to Metal5 read from %s" % args.def_file)

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("summary: %s: %s (%d fault%s)" % (args.lef.split("/")[-1], failures[0], len(failures),
                                                 "" if len(failures) == 1 else "s"))
        return 1
    digest = hashlib.sha256(open(args.lef, "rb").read()).hexdigest()[:12]
    print("summary: %s: %d pins, %d of them supply on %s%s, sha256 %s" % (
        args.lef.split("/")[-1], len(pins), len(supply), args.supply_layer,
        ", keep-out free of Metal1 to Metal5" if args.keepout else "", digest))
    return 0


def intersect(box, outline):
    clip = (max(box[0], outline[0]), max(box[1], outline[1]), min(box[2], outline[2]), min(box[3], outline[3]))
    return clip if clip[2] - clip[0] > 1e-6 and clip[3] - clip[1] > 1e-6 else None


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cutting = commands.add_parser("cut")
    cutting.add_argument("--lef", required=True)
    cutting.add_argument("--keepout", type=float, required=True)
    cutting.add_argument("--out", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--lef", required=True)
    checking.add_argument("--level", required=True)
    checking.add_argument("--netlist", required=True)
    checking.add_argument("--supply", nargs="+", required=True)
    checking.add_argument("--supply-layer", required=True)
    checking.add_argument("--taps")
    checking.add_argument("--keepout", type=float)
    checking.add_argument("--def", dest="def_file")
    args = parser.parse_args()
    try:
        if args.command == "cut":
            cut_keepout(args)
            return 0
        return check(args)
    except (LefError, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print("FAIL %s" % error)
        print("summary: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
