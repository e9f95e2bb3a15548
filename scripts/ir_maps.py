#!/usr/bin/env python3
"""Static IR-drop maps of VDD and VDD_DEC at 1.25 times peak power.

The workload (low-SNR frames at the iteration limit, the input stream full
and register traffic running) puts both rails at their peak, so its power per
instance is the peak power. This script scales it by --scale, solves each
rail of each level with the grid analysis of OpenROAD (scripts/ir_maps.tcl),
and judges the drop against the specification's shares of 2% per rail:

    ldpc_core, VDD_DEC, block pins to cells          0.5%   (0.4% at peak)
    lawsonite_ldpc, VDD_DEC, taps to ldpc_core pins  1.5%   (1.2% at peak)
    lawsonite_ldpc, VDD, taps to cells               1.5%   (1.2% at peak)
    lawsonite_ldpc, VSS, taps to ldpc_core pins      1.5%   (1.2% at peak)
    VDD_DEC over both levels (the sum)               2.0%   (1.6% at peak)

The top is fed at the taps that the top's sign-off configuration lists under
[power] sources, not at every pin of its grid.

It writes one PNG map for each rail and level (worst drop in each bin, green
at no drop, red at the rail's share) and report.txt. Any missing input,
unparsed line, failed solve or drop over a share fails (exit 1).

At the top, the grid analysis hangs a hardened block's whole current on one
node at the block's centre. For the top's share of VDD_DEC and VSS this script
therefore solves the top's straps itself: a resistive mesh of the top's
TopMetal2 straps of the net, the block's TopMetal1 supply pins under them and
the vias where they cross (resistances from the technology LEF), fed at the
net's taps that lie on those straps. The grid analysis's figure for VDD_DEC,
with the block's whole current on one node, is printed on the mesh's line and
is not judged.

The mesh draws the block's current where the block's own grid takes it off its
pins. ldpc_core's sign-off grid analysis, with every pin held at the supply,
writes the current of each branch of its grid (ir/NET.current.csv), and the
branches from a pin down into the block give the current at each point of each
pin. These must add up to the block's power in its own sign-off run within
0.1%, or the run fails. They are scaled to the power that the top's sign-off
counts for u_core, times --scale, and each is shared between the two crossings
that bound it on its pin (or put on the last crossing beyond the end straps).
The drop is read at the crossings and, from the node voltages, at every point
where the block draws current along its pins.

The model has limits. The block's grid is represented only by the currents it
draws at its own workload with ideal pins, and is not solved together with the
top's mesh, so the shift of current that a drop along the pins would cause in
the block is not seen. The currents scale linearly with power, which holds for
a static analysis.

The instance power comes from a file with a header line that names the
columns 'instance' and one of 'total_mw' or 'total_w' (tab separated), such as
the power report of a sign-off run (power/instances.tsv). The top's sign-off
report (report.json) gives the top's total power, which counts u_core with the
power of ldpc_core's own run.
"""

import argparse
import bisect
import csv
import os
import re
import struct
import subprocess
import sys
import zlib

SUPPLY_V = 1.2

# level, net, share of the supply at the scaled power, and how it is judged:
# "grid" by the grid analysis, "mesh" by the block-feed mesh (on VDD_DEC with
# the grid analysis's one-node figure beside it)
RAILS = [
    ("ldpc_core", "VDD_DEC", 0.005, "grid"),
    ("lawsonite_ldpc", "VDD", 0.015, "grid"),
    ("lawsonite_ldpc", "VDD_DEC", 0.015, "mesh"),
    ("lawsonite_ldpc", "VSS", 0.015, "mesh"),
]
TOTAL_SHARE = 0.02

# The branch file prints four significant digits, so its sum can be off by 0.05%
PIN_CURRENT_TOLERANCE = 0.001


class Fail(Exception):
    pass


def read_power(path, scale):
    """Instance power in watts, scaled."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Fail(f"missing power file {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    header = [h.strip().lower() for h in rows[0]]
    if "instance" not in header:
        raise Fail(f"{path}: no 'instance' column in {header}")
    name_col = header.index("instance")
    if "total_mw" in header:
        col, unit = header.index("total_mw"), 1e-3
    elif "total_w" in header:
        col, unit = header.index("total_w"), 1.0
    else:
        raise Fail(f"{path}: no 'total_mw' or 'total_w' column in {header}")
    power = {}
    for number, row in enumerate(rows[1:], start=2):
        if not row or not "".join(row).strip():
            continue
        try:
            name = row[name_col].strip()
            watts = float(row[col]) * unit * scale
        except (IndexError, ValueError):
            raise Fail(f"{path}:{number}: unparsed line {row}")
        if not name:
            raise Fail(f"{path}:{number}: unparsed line {row}")
        # An antenna diode's internal power can come out negative by picowatts: it draws nothing
        if watts < 0:
            if watts < -1e-9:
                raise Fail(f"{path}:{number}: negative power {row}")
            watts = 0.0
        power[name] = power.get(name, 0.0) + watts
    if not power:
        raise Fail(f"{path}: no instance power")
    return power


def def_names(name):
    """The forms an instance name may take in the layout: as given, with its
    brackets escaped, or with its brackets and hierarchy separators escaped."""
    def escape(text, chars):
        out = []
        for char in text:
            if char in chars and not (out and out[-1] == "\\"):
                out.append("\\")
            out.append(char)
        return "".join(out)
    return [name, escape(name, "[]"), escape(name, "[]/"), escape(name, "[]./"), name.replace("\\", "")]


def layout_instances(def_path):
    names = set()
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                names.add(line.split()[1])
    if not names:
        raise Fail(f"{def_path}: no components")
    return names


def match_names(power, def_path):
    """Map the power file's names onto the layout's; every name must match."""
    names = layout_instances(def_path)
    matched = {}
    for name, watts in power.items():
        for candidate in def_names(name):
            if candidate in names:
                matched[candidate] = matched.get(candidate, 0.0) + watts
                break
        else:
            raise Fail(f"power file names an instance that {def_path} lacks: {name}")
    return matched


def read_voltages(path):
    """(x, y, volts) of every node in the analysis's voltage file."""
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [h.strip().lower() for h in next(reader)]
        try:
            x_col = next(i for i, h in enumerate(header) if h.startswith("x"))
            y_col = next(i for i, h in enumerate(header) if h.startswith("y"))
            v_col = next(i for i, h in enumerate(header) if h.startswith("voltage"))
        except StopIteration:
            raise Fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                points.append((float(row[x_col]), float(row[y_col]), float(row[v_col])))
            except (IndexError, ValueError):
                raise Fail(f"{path}:{number}: unparsed line {row}")
    if not points:
        raise Fail(f"{path}: no nodes")
    return points


def write_png(path, width, height, pixels):
    """pixels: rows of (r, g, b)."""
    raw = b"".join(b"\x00" + bytes(c for rgb in row for c in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(fraction):
    """Green at no drop, yellow at half the share, red at the share, magenta above."""
    if fraction > 1.0:
        return (255, 0, 255)
    if fraction < 0.5:
        return (int(510 * fraction), 200, 0)
    return (255, int(200 * (2.0 - 2.0 * fraction)), 0)


def draw_map(path, points, limit_v, bin_um=10.0, magnify=1):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    x0, y0 = min(xs), min(ys)
    # Positions are nudged up by a nanometre, because nodes on a pitch of exactly
    # one bin can round down into the bin before and leave an empty column.
    width = int((max(xs) - x0 + 1e-3) / bin_um) + 1
    height = int((max(ys) - y0 + 1e-3) / bin_um) + 1
    worst = {}
    for x, y, volts in points:
        key = (int((x - x0 + 1e-3) / bin_um), int((y - y0 + 1e-3) / bin_um))
        drop = SUPPLY_V - volts
        if drop > worst.get(key, -1.0):
            worst[key] = drop
    pixels = []
    for row in range(height - 1, -1, -1):
        line = []
        for col in range(width):
            drop = worst.get((col, row))
            line.extend([(40, 40, 40) if drop is None else colour(max(drop, 0.0) / limit_v)] * magnify)
        pixels.extend([line] * magnify)
    write_png(path, width * magnify, height * magnify, pixels)


def lef_resistances(tech_lef):
    """Sheet resistance of the top metals and resistance per cut of TopVia2."""
    values = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith("    "):
                layer = words[1]
            elif words[:2] == ["RESISTANCE", "RPERSQ"] and layer:
                values[layer] = float(words[2])
            elif len(words) >= 2 and words[0] == "RESISTANCE" and layer and layer not in values:
                try:
                    values[layer] = float(words[1])
                except ValueError:
                    pass
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    for name in ("TopMetal1", "TopMetal2", "TopVia2"):
        if name not in values:
            raise Fail(f"{tech_lef}: no resistance for {name}")
    return values


def top_straps(def_path, net):
    """Horizontal TopMetal2 stripes of a net in a DEF: (y, x0, x1, width) in um, and the via cuts per crossing."""
    text = open(def_path).read()
    try:
        special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    except ValueError:
        raise Fail(f"{def_path}: no SPECIALNETS")
    start = special.find(f"\n    - {net} ")
    if start < 0:
        raise Fail(f"{def_path}: no special net {net}")
    end = special.find("\n    - ", start + 1)
    body = special[start:end if end > 0 else None]
    straps = []
    for width, x0, y0, x1, y1 in re.findall(r"TopMetal2 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\S+) \)", body):
        y1 = y0 if y1 == "*" else y1
        if y0 != y1:
            continue
        straps.append((int(y0) / 1000, int(x0) / 1000, int(x1) / 1000, int(width) / 1000))
    cuts = {}
    for name, rows, cols in re.findall(r"- (via6_7_\S+) \+ VIARULE viaTop2Array .*?ROWCOL (\d+) (\d+)", text):
        cuts[name] = int(rows) * int(cols)
    used = re.findall(r"TopMetal1 0 \+ SHAPE STRIPE \( \d+ \d+ \) (via6_7_\S+)", body)
    if not straps or not used:
        raise Fail(f"{def_path}: no TopMetal2 straps or TopMetal1-TopMetal2 vias on {net}")
    if any(name not in cuts for name in used):
        raise Fail(f"{def_path}: an unknown via on {net}")
    return straps, min(cuts[name] for name in used)


def block_pins(lef_path, net):
    """Vertical TopMetal1 pin stripes of a net in the block's abstract: (x, y0, y1, width) in um."""
    text = open(lef_path).read()
    start = text.find(f"PIN {net}\n")
    if start < 0:
        raise Fail(f"{lef_path}: no pin {net}")
    body = text[start:text.index(f"END {net}", start)]
    pins = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1].rstrip(";")
        elif words[:1] == ["RECT"] and layer == "TopMetal1":
            x0, y0, x1, y1 = (float(w) for w in words[1:5])
            if y1 - y0 > x1 - x0:
                pins.append(((x0 + x1) / 2, y0, y1, x1 - x0))
    if not pins:
        raise Fail(f"{lef_path}: no TopMetal1 stripes on {net}")
    return pins


def block_pin_currents(path, net, pins):
    """Current that leaves each of the block's pins in its own grid analysis:
    ({pin index: [(y, amps)]}, branches, amps along the pins), block coordinates in um."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Fail(f"missing branch currents {path}")
    order = sorted(range(len(pins)), key=lambda k: pins[k][0])
    centres = [pins[k][0] for k in order]

    def on_pin(x, y):
        position = bisect.bisect_left(centres, x)
        for candidate in (position - 1, position):
            if 0 <= candidate < len(order):
                centre, y0, y1, width = pins[order[candidate]]
                if abs(x - centre) <= width / 2 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3:
                    return order[candidate]
        return None

    loads = {}
    branches = 0
    along = 0.0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [h.strip().lower() for h in next(reader, [])]
        columns = []
        for name in ("node0 layer", "node0 x", "node0 y", "node1 layer", "node1 x", "node1 y", "current"):
            found = [i for i, h in enumerate(header) if h.startswith(name)]
            if len(found) != 1:
                raise Fail(f"{path}: unexpected header {header}")
            columns.append(found[0])
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                layer0, x0, y0, layer1, x1, y1, amps = (row[i] for i in columns)
                x0, y0, x1, y1, amps = float(x0), float(y0), float(x1), float(y1), float(amps)
            except (IndexError, ValueError):
                raise Fail(f"{path}:{number}: unparsed line {row}")
            ends = []
            for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1)):
                if layer == "TopMetal1":
                    pin = on_pin(x, y)
                    if pin is None:
                        raise Fail(f"{path}:{number}: TopMetal1 node ({x}, {y}) is on no {net} pin of the block")
                    ends.append((pin, y))
            if len(ends) == 2:
                along += abs(amps)
            elif ends:
                # Every pin node is held at the supply, so no via current can flow back up
                # and the file's magnitudes are the currents into the block.
                pin, y = ends[0]
                loads.setdefault(pin, []).append((y, abs(amps)))
                branches += 1
    if not branches:
        raise Fail(f"{path}: no branch from a {net} pin into the block")
    return loads, branches, along


def top_block_power(report_path, top_power, instance):
    """The block instance's power in the top's sign-off: the report's total less the top's own cells (W)."""
    if not os.path.isfile(report_path) or os.path.getsize(report_path) == 0:
        raise Fail(f"missing sign-off report {report_path}")
    import json
    with open(report_path) as handle:
        try:
            figures = json.load(handle)["checks"]["power"]["figures"]
            total_w = float(figures["power_mw"]["value"]) * 1e-3
        except (ValueError, KeyError, TypeError):
            raise Fail(f"{report_path}: no power figure")
    block_w = total_w - sum(watts for name, watts in top_power.items() if name != instance)
    if block_w <= 0:
        raise Fail(f"{report_path}: the top's power leaves nothing for {instance}")
    return block_w


def solve_block_feed(straps, pins, origin, cuts, res, taps, loads, supply):
    """Node voltages of the mesh, with loads {pin index: [(y, amps)]} in the block's coordinates.
    Returns (worst drop, worst drop at a crossing, [(x, y, volts)], taps used, rows, pins)."""
    import numpy
    ox, oy = origin
    order = sorted(range(len(pins)), key=lambda k: pins[k][0])
    pin_loads = [sorted((y + oy, amps) for y, amps in loads.get(k, [])) for k in order]
    pins = [(pins[k][0] + ox, pins[k][1] + oy, pins[k][2] + oy, pins[k][3]) for k in order]
    xs = [p[0] for p in pins]
    rows = sorted(s for s in straps if s[1] <= min(xs) and s[2] >= max(xs)
                  and any(p[1] <= s[0] <= p[2] for p in pins))
    if not rows:
        raise Fail("no strap crosses the block's pins")
    row_ys = [r[0] for r in rows]
    used_taps = [(x, y) for x, y in taps if any(abs(y - r[0]) <= r[3] / 2 and r[1] <= x <= r[2] for r in rows)
                 and min(xs) <= x <= max(xs)]
    if not used_taps:
        raise Fail("no tap lies on the straps over the block")

    # Nodes: one on TopMetal2 and one on TopMetal1 at each crossing, and one at each tap on its strap
    index = {}
    for i in range(len(rows)):
        for j in range(len(pins)):
            index[("m2", i, j)] = len(index)
            index[("m1", i, j)] = len(index)
    tap_nodes = []
    for x, y in used_taps:
        i = min(range(len(rows)), key=lambda k: abs(rows[k][0] - y))
        index[("tap", x, y)] = len(index)
        tap_nodes.append((index[("tap", x, y)], i, x))
    size = len(index)
    g = numpy.zeros((size, size))

    def conduct(a, b, ohms):
        value = 1.0 / ohms
        g[a, a] += value
        g[b, b] += value
        g[a, b] -= value
        g[b, a] -= value

    via_ohms = res["TopVia2"] / cuts
    for i, (y, _, _, width) in enumerate(rows):
        for j in range(len(pins)):
            conduct(index[("m2", i, j)], index[("m1", i, j)], via_ohms)
            if j + 1 < len(pins):
                conduct(index[("m2", i, j)], index[("m2", i, j + 1)], res["TopMetal2"] * (xs[j + 1] - xs[j]) / width)
            if i + 1 < len(rows):
                conduct(index[("m1", i, j)], index[("m1", i + 1, j)],
                        res["TopMetal1"] * (rows[i + 1][0] - y) / pins[j][3])
    for node, i, x in tap_nodes:
        j = max(k for k in range(len(xs)) if xs[k] <= x) if x >= xs[0] else 0
        width = rows[i][3]
        if j + 1 < len(xs):
            conduct(node, index[("m2", i, j)], max(res["TopMetal2"] * (x - xs[j]) / width, 1e-6))
            conduct(node, index[("m2", i, j + 1)], max(res["TopMetal2"] * (xs[j + 1] - x) / width, 1e-6))
        else:
            conduct(node, index[("m2", i, j)], max(res["TopMetal2"] * abs(x - xs[j]) / width, 1e-6))

    # Loads onto the crossings
    # A load between two crossings is split in inverse proportion to its distance
    # from each, which leaves the crossing voltages exact; one beyond the end
    # straps goes whole to the end crossing.
    rhs = numpy.zeros(size)
    for j, column in enumerate(pin_loads):
        for y, amps in column:
            if y <= row_ys[0] or y >= row_ys[-1]:
                rhs[index[("m1", 0 if y <= row_ys[0] else len(rows) - 1, j)]] -= amps
                continue
            i = bisect.bisect_right(row_ys, y) - 1
            share = (y - row_ys[i]) / (row_ys[i + 1] - row_ys[i])
            rhs[index[("m1", i, j)]] -= amps * (1.0 - share)
            rhs[index[("m1", i + 1, j)]] -= amps * share

    # Solve with the taps held at the supply
    fixed = [node for node, _, _ in tap_nodes]
    free = [n for n in range(size) if n not in set(fixed)]
    gff = g[numpy.ix_(free, free)]
    gfx = g[numpy.ix_(free, fixed)]
    volts = numpy.linalg.solve(gff, rhs[free] - gfx @ numpy.full(len(fixed), supply))
    result = numpy.full(size, supply)
    result[free] = volts
    points = [(xs[j], row_ys[i], result[index[("m1", i, j)]]) for i in range(len(rows)) for j in range(len(pins))]
    crossing_drop = supply - min(p[2] for p in points)

    # Voltage at each load along the pins
    # Between two crossings: the line between their voltages, less the drop of the
    # segment's own loads with both ends held. Beyond an end strap: the end
    # crossing's voltage less the drop along the stub.
    for j, column in enumerate(pin_loads):
        ohms_per_um = res["TopMetal1"] / pins[j][3]
        groups = {}
        for y, amps in column:
            if y <= row_ys[0]:
                key = ("below", 0)
            elif y >= row_ys[-1]:
                key = ("above", len(rows) - 1)
            else:
                key = ("between", bisect.bisect_right(row_ys, y) - 1)
            groups.setdefault(key, []).append((y, amps))
        for (kind, i), group in groups.items():
            base = result[index[("m1", i, j)]]
            if kind == "between":
                far = result[index[("m1", i + 1, j)]]
                length = row_ys[i + 1] - row_ys[i]
                for y, _ in group:
                    s = y - row_ys[i]
                    bend = sum(amps * min(s, y_load - row_ys[i]) * (length - max(s, y_load - row_ys[i]))
                               for y_load, amps in group) / length
                    points.append((xs[j], y, base + (far - base) * s / length - ohms_per_um * bend))
            else:
                for y, _ in group:
                    s = abs(y - row_ys[i])
                    points.append((xs[j], y, base - ohms_per_um * sum(amps * min(s, abs(y_load - row_ys[i]))
                                                                      for y_load, amps in group)))
    return supply - min(p[2] for p in points), crossing_drop, points, used_taps, len(rows), len(pins)


def block_origin(def_path, instance):
    text = open(def_path).read()
    found = re.search(r"- " + re.escape(instance) + r" \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", text)
    if not found:
        raise Fail(f"{def_path}: {instance} is not placed unrotated")
    return int(found.group(1)) / 1000, int(found.group(2)) / 1000


def run_grid(args, level, net, power, sources, tag):
    """The grid analysis of one rail: (worst drop, nodes)."""
    power_file = os.path.join(args.out, f"{tag}.power")
    with open(power_file, "w") as handle:
        for name, watts in sorted(power.items()):
            handle.write(f"{name} {watts:.6e}\n")
    voltage_file = os.path.join(args.out, f"{tag}.voltage.csv")
    if os.path.exists(voltage_file):
        os.remove(voltage_file)
    env = dict(os.environ, IR_DEF=args.def_core if level == "ldpc_core" else args.def_top,
               IR_NET=net, IR_POWER=power_file, IR_VOLTS=str(SUPPLY_V), IR_VOLTAGE_FILE=voltage_file,
               IR_SOURCES=";".join(f"{layer} {x} {y}" for layer, x, y in sources))
    if level == "lawsonite_ldpc":
        env.update(IR_BLOCK_LEF=args.block_lef, IR_BLOCK_LIB=args.block_lib)
    log = os.path.join(args.out, f"{tag}.log")
    with open(log, "w") as handle:
        result = subprocess.run([args.openroad, "-threads", args.threads, "-no_init", "-no_splash",
                                 "-exit", os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_maps.tcl")],
                                env=env, stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if result.returncode != 0 or f"ir done: {net}" not in text or errors:
        raise Fail(f"the grid analysis of {tag} failed, see {log}")
    if sources and f"ir feed: {len(sources)} points on {net}" not in text:
        raise Fail(f"the grid analysis of {tag} did not take its {len(sources)} feed points, see {log}")
    points = read_voltages(voltage_file)
    return SUPPLY_V - min(p[2] for p in points), points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power-core", required=True, help="ldpc_core's instance power at peak")
    parser.add_argument("--power-top", required=True, help="the top's instance power at peak")
    parser.add_argument("--def-core", required=True)
    parser.add_argument("--def-top", required=True)
    parser.add_argument("--block-lef", required=True, help="ldpc_core's abstract, for the top")
    parser.add_argument("--block-lib", required=True, help="ldpc_core's typical timing view, for the top")
    parser.add_argument("--tech-lef", required=True, help="the technology LEF, for the mesh's resistances")
    parser.add_argument("--top-config", required=True, help="the top's sign-off configuration, for its taps")
    parser.add_argument("--report-top", required=True,
                        help="the top's sign-off report, for the power it counts for the block")
    parser.add_argument("--block-current-core", nargs="+", required=True, metavar="NET=PATH",
                        help="ldpc_core's branch currents of its own grid analysis, one file a net of the mesh")
    parser.add_argument("--block-instance", default="u_core",
                        help="the hardened block's instance at the top, which draws ldpc_core's power")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    # The mesh's solve would otherwise take every core
    for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
        os.environ[variable] = str(args.threads)

    os.makedirs(args.out, exist_ok=True)
    lines = [f"static IR drop at {args.scale} times the workload's (peak) power, supply {SUPPLY_V} V"]
    failed = False
    drops = {}
    try:
        import tomllib
        shares = {(level, net): share for level, net, share, _ in RAILS}
        if shares[("ldpc_core", "VDD_DEC")] + shares[("lawsonite_ldpc", "VDD_DEC")] > TOTAL_SHARE + 1e-9:
            raise Fail("the VDD_DEC shares of the two levels add up to more than the limit")
        for path in (args.def_core, args.def_top, args.block_lef, args.block_lib, args.tech_lef, args.top_config):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise Fail(f"missing input {path}")
        current_files = {}
        for item in args.block_current_core:
            net, _, path = item.partition("=")
            if not net or not path or net in current_files:
                raise Fail(f"--block-current-core takes NET=PATH once a net, not {item}")
            current_files[net] = path
        with open(args.top_config, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        for net in ("VDD", "VDD_DEC", "VSS"):
            if not sources.get(net):
                raise Fail(f"{args.top_config} lists no [power] sources for {net}")
        core_power = read_power(args.power_core, 1.0)
        top_power = read_power(args.power_top, 1.0)
        power = {
            "ldpc_core": match_names({name: watts * args.scale for name, watts in core_power.items()}, args.def_core),
            "lawsonite_ldpc": match_names({name: watts * args.scale for name, watts in top_power.items()},
                                          args.def_top),
        }

        # Block power at the top
        # The top's instance report lists the hardened block at no power, while the
        # top's sign-off counts it with the power of ldpc_core's own run. The block's
        # share is therefore the report's total less the top's cells.
        if args.block_instance not in power["lawsonite_ldpc"]:
            raise Fail(f"the top's power file has no instance {args.block_instance}")
        core_w = sum(core_power.values())
        block_w = top_block_power(args.report_top, top_power, args.block_instance) * args.scale
        power["lawsonite_ldpc"][args.block_instance] = block_w
        lines.append(f"ldpc_core {core_w * args.scale * 1e3:.1f} mW in its own run, {block_w * 1e3:.1f} mW at the "
                     f"top ({args.block_instance}), top without it "
                     f"{(sum(power['lawsonite_ldpc'].values()) - block_w) * 1e3:.2f} mW, all scaled")

        # Block pin currents
        core_current = core_w / SUPPLY_V
        pin_loads = {}
        for level, net, _, method in RAILS:
            if method != "mesh":
                continue
            if net not in current_files:
                raise Fail(f"no --block-current-core file for {net}")
            pins = block_pins(args.block_lef, net)
            loads, branches, along = block_pin_currents(current_files[net], net, pins)
            per_pin = [sum(amps for _, amps in column) for column in loads.values()]
            total = sum(per_pin)
            error = abs(total - core_current) / core_current
            lines.append(f"{net} pin currents of ldpc_core: {branches} branches on {len(loads)} of {len(pins)} pins, "
                         f"{min(per_pin) * 1e3:.3f} to {max(per_pin) * 1e3:.3f} mA a pin, "
                         f"{total * 1e3:.3f} mA against {core_current * 1e3:.3f} mA of its power, "
                         f"off by {100 * error:.4f}% (at most {100 * PIN_CURRENT_TOLERANCE:.1f}%)")
            if error > PIN_CURRENT_TOLERANCE:
                raise Fail(f"{current_files[net]}: the {net} pin currents do not add up to ldpc_core's power")
            if along > PIN_CURRENT_TOLERANCE * total:
                raise Fail(f"{current_files[net]}: {along * 1e3:.3f} mA runs along the {net} pins, "
                           f"which were not all held at the supply")
            factor = block_w / SUPPLY_V / total
            pin_loads[net] = {pin: [(y, amps * factor) for y, amps in column] for pin, column in loads.items()}

        resistances = lef_resistances(args.tech_lef)
        origin = block_origin(args.def_top, args.block_instance)
        for level, net, share, method in RAILS:
            tag = f"{level}.{net}"
            limit = share * SUPPLY_V
            aside = ""
            if method == "grid":
                drop, points = run_grid(args, level, net, power[level], sources.get(net, []) if level != "ldpc_core"
                                        else [], tag)
                how = f"grid analysis, {len(points)} nodes"
            else:
                straps, cuts = top_straps(args.def_top, net)
                pins = block_pins(args.block_lef, net)
                taps = [(x, y) for _, x, y in sources[net]]
                drop, crossing_drop, points, used, rows, columns = solve_block_feed(
                    straps, pins, origin, cuts, resistances, taps, pin_loads[net], SUPPLY_V)
                how = (f"block-feed mesh, {rows} straps x {columns} pins, {cuts} cuts a via, "
                       f"fed at {len(used)} of {len(taps)} taps, ldpc_core's pin currents, "
                       f"{crossing_drop * 1e3:.2f} mV at the worst crossing")
                if net == "VDD_DEC":
                    lumped, _ = run_grid(args, level, net, power[level], sources[net], tag + ".lumped")
                    aside = f"one node {lumped * 1e3:.2f} mV = {100 * lumped / SUPPLY_V:.2f}%, not judged  "
            drops[tag] = drop
            verdict = "pass" if drop <= limit else "FAIL"
            failed |= drop > limit
            draw_map(os.path.join(args.out, f"{tag}.png"), points, limit,
                     bin_um=10.0 if method == "grid" else 50.0, magnify=1 if method == "grid" else 8)
            lines.append(f"{tag:28s} worst drop {drop * 1e3:7.2f} mV = {100 * drop / SUPPLY_V:5.2f}%  "
                         f"share {100 * share:.1f}%  {verdict}  {aside}({how})")
        for name, total in (("VDD_DEC, both levels", drops["ldpc_core.VDD_DEC"] + drops["lawsonite_ldpc.VDD_DEC"]),
                            ("VDD", drops["lawsonite_ldpc.VDD"])):
            verdict = "pass" if total <= TOTAL_SHARE * SUPPLY_V else "FAIL"
            failed |= total > TOTAL_SHARE * SUPPLY_V
            lines.append(f"{name:28s} worst drop {total * 1e3:7.2f} mV = "
                         f"{100 * total / SUPPLY_V:5.2f}%  limit {100 * TOTAL_SHARE:.1f}%  {verdict}")
    except Fail as error:
        lines.append(f"Error: {error}")
        failed = True
    lines.append("IR MAPS FAIL" if failed else "IR MAPS PASS")
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
