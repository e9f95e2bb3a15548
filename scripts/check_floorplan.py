#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# TARGETS
UTILIZATION_TARGET = 0.63
UTILIZATION_TOLERANCE = 0.05
KEEPOUT_SIZE = 350.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_VIAS = ["Via1", "Via2", "Via3", "Via4"]
HORIZONTAL_PIN_LAYERS = ["Metal3", "Metal5"]
VERTICAL_PIN_LAYERS = ["Metal2", "Metal4"]

BANK_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
PRODUCT_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
INPUT_MASTER = "RM_IHPSG13_1P_256x48_c2_bm_bist"
STRIP_BACK_GAP = 10.0

CORE_SIDES = {
    "west": ["in_*"],
    "east": ["out_*"],
    "south": ["clk", "rst_n", "cfg_*", "sts_*", "bist_*", "scan_*", "test_mode"],
}
TOP_SIDES = {
    "west": ["in_*"],
    "east": ["out_*"],
    "south": ["clk", "aclk", "rst_n", "aresetn", "s_axi_*", "irq", "pwr_*", "scan_*", "test_mode"],
}

CORE_CHAINS = {index: "clk" for index in range(16)}
TOP_CHAINS = {16: "clk", 17: "aclk"}
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
CHAIN_END_BARRED = [re.compile(r"\.meta_q"), re.compile(r"\.release_q\[0\]")]
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
SPARE_PREFIX = "spare_"
SPARE_SHARE = 0.02
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}


# LEF
class Library:
    def __init__(self):
        self.size = {}
        self.klass = {}
        self.spacers = set()
        self.directions = defaultdict(dict)
        self.signal_pin_y = defaultdict(list)
        self.via_layers = {}

    def read(self, path):
        macro = None
        pin = None
        use = None
        in_via = None
        with open(path) as lef:
            for raw in lef:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2 and macro is None:
                    in_via = words[1]
                    self.via_layers[in_via] = []
                elif in_via and words[0] == "LAYER":
                    self.via_layers[in_via].append(words[1])
                elif in_via and words[0] == "END" and len(words) > 1 and words[1] == in_via:
                    in_via = None
                elif words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and pin is None:
                    self.klass[macro] = words[1]
                    if "SPACER" in words:
                        self.spacers.add(macro)
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                elif pin and words[0] == "DIRECTION":
                    self.directions[macro][pin] = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "RECT" and use == "SIGNAL":
                    self.signal_pin_y[macro].append((float(words[2]) + float(words[4])) / 2)
                elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and macro and len(words) > 1 and words[1] == macro:
                    macro = None


# DEF
class Layout:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.status = {}
        self.pins = {}
        self.blockages = []
        self.net_pins = defaultdict(list)
        self.pin_nets = {}
        self.wires = []
        self.vias = []
        self.def_vias = {}
        self.read()

    def read(self):
        with open(self.path) as text:
            content = text.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
        self.units = float(units.group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
        self.die = tuple(int(value) / self.units for value in die.groups())
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                               content, re.M):
            site, x, y, count_x, count_y, step_x, _ = row.groups()
            x0 = int(x) / self.units
            y0 = int(y) / self.units
            self.rows.append((x0, y0, x0 + int(count_x) * int(step_x) / self.units, y0 + 3.78))
        self.read_vias(self.section(content, "VIAS"))
        self.read_components(self.section(content, "COMPONENTS"))
        self.read_pins(self.section(content, "PINS"))
        self.read_blockages(self.section(content, "BLOCKAGES"))
        self.read_nets(self.section(content, "SPECIALNETS"), special=True)
        self.read_nets(self.section(content, "NETS"), special=False)

    @staticmethod
    def section(content, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), content, re.M | re.S)
        return match.group(1) if match else ""

    def read_vias(self, text):
        for statement in text.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            self.def_vias[words[1]] = list(layers.groups()) if layers else []

    def read_components(self, text):
        for statement in text.split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not placed:
                self.components[words[1]] = (words[2], None, None, None)
                continue
            self.status[words[1]] = placed.group(1)
            self.components[words[1]] = (words[2], int(placed.group(2)) / self.units,
                                         int(placed.group(3)) / self.units, placed.group(4))

    def read_pins(self, text):
        for statement in text.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            if "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)\b", statement):
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not layer or not placed:
                self.pins[name] = None
                continue
            x = int(placed.group(2)) / self.units + (int(layer.group(2)) + int(layer.group(4))) / 2 / self.units
            y = int(placed.group(3)) / self.units + (int(layer.group(3)) + int(layer.group(5))) / 2 / self.units
            self.pins[name] = (layer.group(1), x, y)

    def read_blockages(self, text):
        for statement in text.split(";"):
            match = re.search(r"- (LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                              statement)
            if match:
                kind = match.group(2) if match.group(2) else "PLACEMENT"
                box = tuple(int(value) / self.units for value in match.groups()[2:])
                self.blockages.append((kind, box))

    def read_nets(self, text, special):
        for statement in text.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1]
            if not special:
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
                    self.net_pins[net].append((instance, pin))
                    self.pin_nets[(instance, pin)] = net
            for segment in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", statement)[1:]:
                self.read_segment(net, segment, special)

    def read_segment(self, net, segment, special):
        words = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            return
        layer = words[0]
        width = 0.0
        if special and len(words) > 1 and re.match(r"^\d+$", words[1]):
            width = int(words[1]) / self.units
        points = []
        last = None
        index = 0
        while index < len(words):
            if words[index] == "(":
                x_word, y_word = words[index + 1], words[index + 2]
                x = last[0] if x_word == "*" else int(x_word) / self.units
                y = last[1] if y_word == "*" else int(y_word) / self.units
                last = (x, y)
                points.append(last)
                index += 4
                continue
            if last is not None and not words[index].startswith("+") and words[index] not in ("SHAPE",) \
                    and not re.match(r"^-?\d+$", words[index]) and words[index] not in (
                        "STRIPE", "FOLLOWPIN", "COREWIRE", "BLOCKRING", "RING", "IOWIRE", "PADRING"):
                self.vias.append((net, words[index], last))
            index += 1
        half = width / 2
        for start, end in zip(points, points[1:]):
            box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                   max(start[0], end[0]) + half, max(start[1], end[1]) + half)
            self.wires.append((net, layer, box, special))

    def box_of(self, library, name):
        master, x, y, orient = self.components[name]
        if x is None or master not in library.size:
            return None
        width, height = library.size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)


# GEOMETRY
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    tolerance = 0.01
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def matches(name, patterns):
    bare = name.replace("\\", "")
    return any(re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), bare)
               for pattern in patterns)


# CHECKS
class Report:
    def __init__(self):
        self.passes = 0
        self.failures = 0

    def result(self, level, name, passed, detail):
        print("%-4s %-15s %-19s %s" % ("PASS" if passed else "FAIL", level, name, detail))
        if passed:
            self.passes += 1
        else:
            self.failures += 1


def keepout_of(layout, width):
    x1, y1, x2, y2 = layout.die
    return (x2 - width, y2 - KEEPOUT_SIZE, x2, y2)


def check_keepout(report, level, layout, library, keepout, allowed_blocks):
    intruders = []
    for name in layout.components:
        if layout.components[name][0] in allowed_blocks:
            continue
        box = layout.box_of(library, name)
        if box and overlaps(box, keepout):
            intruders.append(name)
    report.result(level, "keep-out cells", not intruders,
                  "%d cells in %s" % (len(intruders), fmt_box(keepout)) + (", first %s" % intruders[0] if intruders else ""))

    metal = [(net, layer) for net, layer, box, _ in layout.wires
             if layer in SIGNAL_LAYERS and overlaps(box, keepout)]
    for net, via, point in layout.vias:
        layers = layout.def_vias.get(via) or library.via_layers.get(via, [])
        if any(layer in SIGNAL_LAYERS for layer in layers) and \
                keepout[0] < point[0] < keepout[2] and keepout[1] < point[1] < keepout[3]:
            metal.append((net, via))
    for name, pin in layout.pins.items():
        if pin and keepout[0] < pin[1] < keepout[2] and keepout[1] < pin[2] < keepout[3]:
            metal.append((name, pin[0]))
    report.result(level, "keep-out metal", not metal,
                  "%d Metal1-Metal5 shapes" % len(metal) + (", first %s on %s" % metal[0] if metal else ""))

    rows = [row for row in layout.rows if overlaps(row, keepout)]
    placement = any(kind == "PLACEMENT" and covers(box, keepout) for kind, box in layout.blockages)
    routing = [layer for layer in SIGNAL_LAYERS
               if not any(kind == layer and covers(box, keepout) for kind, box in layout.blockages)]
    report.result(level, "keep-out blockages", not rows and placement and not routing,
                  "%d rows inside, placement blockage %s, routing blockages missing on %s"
                  % (len(rows), "present" if placement else "missing", ",".join(routing) or "none"))


def check_pins(report, level, layout, sides):
    x1, y1, x2, y2 = layout.die
    misses = []
    unplaced = []
    for name, pin in layout.pins.items():
        if pin is None:
            unplaced.append(name)
            continue
        layer, x, y = pin
        side = next((side for side, patterns in sides.items() if matches(name, patterns)), None)
        if side is None:
            misses.append("%s has no side" % name)
            continue
        edge = {"west": abs(x - x1), "east": abs(x2 - x), "south": abs(y - y1)}[side]
        layers = VERTICAL_PIN_LAYERS if side == "south" else HORIZONTAL_PIN_LAYERS
        if edge > 1.0:
            misses.append("%s not on the %s edge" % (name, side))
        elif layer not in layers:
            misses.append("%s on %s" % (name, layer))
    report.result(level, "pin sides", not misses and not unplaced,
                  "%d signal pins, %d misplaced, %d unplaced" % (len(layout.pins), len(misses), len(unplaced))
                  + (", first: %s" % (misses + unplaced)[0] if misses or unplaced else ""))


def facing(library, master, orient):
    """Side on which the macro's signal pins lie once placed: north or south."""
    ys = library.signal_pin_y.get(master)
    if not ys:
        return None
    height = library.size[master][1]
    south = sum(ys) / len(ys) < height / 2
    if orient in ("FS", "S"):
        south = not south
    return "south" if south else "north"


def check_macros(report, level, layout, library):
    placed = defaultdict(list)
    for name, (master, x, y, orient) in layout.components.items():
        if master in (BANK_MASTER, PRODUCT_MASTER, INPUT_MASTER):
            placed[master].append((name, layout.box_of(library, name), orient))

    misses = []
    for name, box, orient in placed[BANK_MASTER]:
        if facing(library, BANK_MASTER, orient) != "south":
            misses.append("bank macro %s (%s) has pins up" % (name, orient))
    for name, box, orient in placed[PRODUCT_MASTER]:
        if facing(library, PRODUCT_MASTER, orient) != "north":
            misses.append("partial-product macro %s (%s) has pins down" % (name, orient))
    inputs = sorted(placed[INPUT_MASTER], key=lambda entry: entry[1][1])
    if len(inputs) != 2:
        misses.append("%d input macros" % len(inputs))
    else:
        (low, low_box, low_orient), (high, high_box, high_orient) = inputs
        if facing(library, INPUT_MASTER, low_orient) != "north" or \
                facing(library, INPUT_MASTER, high_orient) != "south" or \
                low_box[3] >= high_box[1] or low_box[2] <= high_box[0] or high_box[2] <= low_box[0]:
            misses.append("input macros %s and %s do not face each other" % (low, high))
    report.result(level, "macro orientation", not misses,
                  "%d bank, %d partial-product, %d input macros" % (
                      len(placed[BANK_MASTER]), len(placed[PRODUCT_MASTER]), len(inputs))
                  + (", first: %s" % misses[0] if misses else ""))

    # Three tiers: each bank strip stands back to back with the partial-product strip above it
    banks = sorted({round(box[1], 2) for _, box, _ in placed[BANK_MASTER]})
    products = sorted({round(box[1], 2) for _, box, _ in placed[PRODUCT_MASTER]})
    tier_misses = []
    if len(banks) != 3 or len(products) != 3:
        tier_misses.append("%d bank and %d partial-product strip rows" % (len(banks), len(products)))
    else:
        bank_top = {}
        for _, box, _ in placed[BANK_MASTER]:
            bank_top[round(box[1], 2)] = box[3]
        for tier in range(3):
            if not products[tier] < banks[tier]:
                tier_misses.append("tier %d strips out of order" % tier)
        for tier in range(2):
            gap = products[tier + 1] - bank_top[banks[tier]]
            if abs(gap - STRIP_BACK_GAP) > 1.0:
                tier_misses.append("gap of %.2f um between tiers %d and %d" % (gap, tier, tier + 1))
    report.result(level, "tiers", not tier_misses,
                  "strips at y %s (banks) and %s (partial products)" % (banks, products)
                  + (", first: %s" % tier_misses[0] if tier_misses else ""))


def check_layers(report, level, layout, settings):
    used = defaultdict(int)
    for net, layer, box, special in layout.wires:
        if not special:
            used[layer] += 1
    for net, via, point in layout.vias:
        if net in layout.net_pins:
            for layer in layout.def_vias.get(via, []):
                used[layer] += 1
    outside = sorted(layer for layer in used if layer not in SIGNAL_LAYERS + SIGNAL_VIAS)
    pins = sorted({pin[0] for pin in layout.pins.values() if pin and pin[0] not in SIGNAL_LAYERS})
    limits = re.findall(r"set_routing_layers\s+-signal\s+(\S+)", settings)
    report.result(level, "routing layers", not outside and not pins and limits == ["Metal1-Metal5"],
                  "%d routed signal shapes, layers outside Metal1-Metal5: %s, pins outside: %s, flow limit %s"
                  % (sum(used.values()), ",".join(outside) or "none", ",".join(pins) or "none",
                     ",".join(limits) or "not set"))


def check_utilization(report, core, top, library):
    def area(layout, skip):
        cells = 0.0
        macros = 0.0
        for name, (master, x, y, orient) in layout.components.items():
            if master in skip or master in library.spacers:
                continue
            width, height = library.size[master]
            if library.klass.get(master) == "BLOCK":
                macros += width * height
            else:
                cells += width * height
        return cells, macros

    missing = sorted({master for master, _, _, _ in list(core.components.values()) + list(top.components.values())
                      if master not in library.size})
    if missing:
        report.result("both", "utilization", False, "no LEF size for %s" % ", ".join(missing[:3]))
        return
    core_cells, core_macros = area(core, set())
    blocks = {master for master, _, _, _ in top.components.values() if library.klass.get(master) == "BLOCK"}
    top_cells, top_macros = area(top, blocks)
    rows = top.rows
    core_box = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    keepout = keepout_of(top, KEEPOUT_SIZE)
    cut = (max(core_box[0], keepout[0]), max(core_box[1], keepout[1]),
           min(core_box[2], keepout[2]), min(core_box[3], keepout[3]))
    free = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1]) - \
        max(0.0, cut[2] - cut[0]) * max(0.0, cut[3] - cut[1])
    used = core_cells + core_macros + top_cells + top_macros
    utilization = used / free
    passed = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    report.result("both", "utilization", passed,
                  "%.1f%% (target %.0f%% +/- %.0f): cells %.0f + %.0f um2, macros %.0f um2, core less keep-out %.0f um2"
                  % (100 * utilization, 100 * UTILIZATION_TARGET, 100 * UTILIZATION_TOLERANCE,
                     core_cells, top_cells, core_macros + top_macros, free))


# SCAN
def driver_of(layout, library, net):
    for instance, pin in layout.net_pins.get(net, []):
        if instance == "PIN":
            continue
        master = layout.components.get(instance, (None,))[0]
        if library.directions.get(master, {}).get(pin) == "OUTPUT":
            return instance, pin
    return None


def loads_of(layout, library, net):
    found = []
    for instance, pin in layout.net_pins.get(net, []):
        if instance == "PIN":
            found.append(("PIN", pin))
            continue
        master = layout.components.get(instance, (None,))[0]
        if library.directions.get(master, {}).get(pin) == "INPUT":
            found.append((instance, pin))
    return found


def output_net(layout, library, instance):
    master = layout.components[instance][0]
    for pin, direction in library.directions.get(master, {}).items():
        if direction == "OUTPUT" and (instance, pin) in layout.pin_nets and pin != "Q_N":
            return layout.pin_nets[(instance, pin)]
    return None


def next_in_chain(layout, library, net, port, depth=0):
    """Scan inputs and the scan_out port reached from a net through buffers."""
    found = []
    for instance, pin in loads_of(layout, library, net):
        if instance == "PIN":
            if pin == port:
                found.append(("PIN", pin))
            continue
        master = layout.components[instance][0]
        if pin == "SCD" and SCAN_FLOP.match(master):
            found.append((instance, pin))
        elif PASS_THROUGH.match(master) and depth < 40:
            out = output_net(layout, library, instance)
            if out:
                found += next_in_chain(layout, library, out, port, depth + 1)
    return found


def clock_root(layout, library, instance):
    net = layout.pin_nets.get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        ports = [pin for inst, pin in layout.net_pins[net] if inst == "PIN"]
        if ports:
            return ports[0]
        driver = driver_of(layout, library, net)
        if driver is None:
            return None
        master = layout.components[driver[0]][0]
        inputs = [pin for pin, direction in library.directions.get(master, {}).items()
                  if direction == "INPUT" and (driver[0], pin) in layout.pin_nets]
        clock_inputs = [pin for pin in inputs if pin in ("A", "CLK", "GATE")] or inputs
        net = layout.pin_nets[(driver[0], clock_inputs[0])]
    return None


def unused_spare(layout, name):
    return name.startswith(SPARE_PREFIX) and (name, "Q") not in layout.pin_nets


def check_scan(report, level, layout, library, chains):
    # Spare flops join a chain when an ECO uses them
    flops = {name for name, (master, _, _, _) in layout.components.items()
             if SCAN_FLOP.match(master) and not unused_spare(layout, name)}
    seen = set()
    misses = []
    lengths = []
    for index, clock in sorted(chains.items()):
        scan_in = "scan_in[%d]" % index
        scan_out = "scan_out[%d]" % index
        net = next((n for n, pins in layout.net_pins.items() if ("PIN", scan_in) in pins), None)
        members = []
        while net is not None:
            step = next_in_chain(layout, library, net, scan_out)
            if len(step) != 1:
                misses.append("chain %d branches or breaks after %d flops (%d next)" % (index, len(members), len(step)))
                break
            instance, pin = step[0]
            if instance == "PIN":
                break
            if instance in seen:
                misses.append("chain %d meets %s twice" % (index, instance))
                break
            seen.add(instance)
            members.append(instance)
            net = layout.pin_nets.get((instance, "Q"))
        lengths.append(len(members))
        if not members:
            misses.append("chain %d is empty" % index)
            continue
        roots = {clock_root(layout, library, member) for member in members}
        if roots != {clock}:
            misses.append("chain %d clocked by %s, not %s alone" % (index, sorted(map(str, roots)), clock))
        last = members[-1].replace("\\", "")
        if any(pattern.search(last) for pattern in CHAIN_END_BARRED):
            misses.append("chain %d ends on synchronizer stage %s" % (index, last))
    unchained = flops - seen
    if unchained:
        misses.append("%d scan flops on no chain, such as %s" % (len(unchained), sorted(unchained)[0]))
    report.result(level, "scan chains", not misses,
                  "%d chains of %s flops" % (len(chains), "/".join(map(str, sorted(set(lengths)))))
                  + (", first: %s" % misses[0] if misses else ""))

    # scan_en reaches every scan enable through a buffer tree, and in ldpc_core
    # the test enable of every clock gate, which opens the gates while shifting
    enable = next((n for n, pins in layout.net_pins.items() if ("PIN", "scan_en") in pins), None)
    gates = {name for name, component in layout.components.items() if component[0] in CLOCK_GATES}
    reached = 0
    gates_reached = 0
    widest = 0
    nets = [enable] if enable else []
    while nets:
        net = nets.pop()
        loads = loads_of(layout, library, net)
        widest = max(widest, len(loads))
        for instance, pin in loads:
            if instance == "PIN":
                continue
            master = layout.components[instance][0]
            if pin == "SCE" and instance in gates:
                gates_reached += 1
            elif pin == "SCE":
                reached += 1
            elif PASS_THROUGH.match(master):
                out = output_net(layout, library, instance)
                if out:
                    nets.append(out)
    gates_needed = len(gates) if level == "ldpc_core" else 0
    report.result(level, "scan enable tree",
                  reached == len(flops) and gates_reached >= gates_needed and widest <= 16,
                  "%d of %d scan enables reached, %d of %d clock gates' test enables, widest net %d loads"
                  % (reached, len(flops), gates_reached, len(gates), widest))


def check_block_chains(report, top, library, block_instance):
    """At the top, chains 0 to 15 pass from the ports to the block and back."""
    misses = []
    for index in range(16):
        net = next((n for n, pins in top.net_pins.items() if ("PIN", "scan_in[%d]" % index) in pins), None)
        reached = False
        nets = [net] if net else []
        for _ in range(8):
            if not nets:
                break
            current = nets.pop()
            for instance, pin in top.net_pins.get(current, []):
                if instance == block_instance and pin == "scan_in[%d]" % index:
                    reached = True
                elif instance != "PIN" and PASS_THROUGH.match(top.components[instance][0]) and \
                        library.directions.get(top.components[instance][0], {}).get(pin) == "INPUT":
                    out = output_net(top, library, instance)
                    if out:
                        nets.append(out)
        if not reached:
            misses.append("scan_in[%d] does not reach the block" % index)
    report.result("lawsonite_ldpc", "block scan ports", not misses,
                  "chains 0 to 15 enter %s" % block_instance + (", first: %s" % misses[0] if misses else ""))


# SPARE CELLS
def check_spares(report, level, layout, library, block_box=None):
    spares = {name for name in layout.components if name.startswith(SPARE_PREFIX)}
    if not spares:
        report.result(level, "spares", False, "no cell named %s*" % SPARE_PREFIX)
        return
    function_area = 0.0
    spare_area = 0.0
    for name, (master, x, y, orient) in layout.components.items():
        if master in library.spacers or library.klass.get(master) == "BLOCK" or master not in library.size:
            continue
        width, height = library.size[master]
        if name in spares:
            spare_area += width * height
        else:
            function_area += width * height
    clusters = {name.split("_")[1] for name in spares}
    faults = []
    used = 0
    for name in sorted(spares):
        master = layout.components[name][0]
        if layout.status.get(name) != "FIXED":
            faults.append("%s not fixed" % name)
        if block_box is not None:
            box = layout.box_of(library, name)
            if box is None or overlaps(box, block_box):
                faults.append("%s not in the always-on rows" % name)
        outputs = [pin for pin, direction in library.directions.get(master, {}).items() if direction == "OUTPUT"]
        inputs = [pin for pin, direction in library.directions.get(master, {}).items() if direction == "INPUT"]
        if master in TIE_CELLS:
            continue
        if any((name, pin) in layout.pin_nets for pin in outputs):
            used += 1
            continue
        for pin in inputs:
            net = layout.pin_nets.get((name, pin))
            driver = driver_of(layout, library, net) if net else None
            if driver is None or not driver[0].startswith(SPARE_PREFIX) or \
                    layout.components[driver[0]][0] not in TIE_CELLS:
                faults.append("%s/%s not on a spare tie cell" % (name, pin))
    share = spare_area / function_area if function_area else 1.0
    if share > SPARE_SHARE:
        faults.append("%.2f%% of the standard-cell area" % (100 * share))
    report.result(level, "spares", not faults,
                  "%d cells in %d clusters, %.1f um2, %.2f%% of %.0f um2 of function cells (at most %.0f%%), "
                  "%d used%s" % (len(spares), len(clusters), spare_area, 100 * share, function_area,
                                100 * SPARE_SHARE, used, ": " + ", ".join(faults[:4]) if faults else ""))


def fmt_box(box):
    return "(%.1f %.1f)-(%.1f %.1f)" % box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--core-settings", default="flow/ldpc_core/floorplan.tcl")
    parser.add_argument("--top-settings", default="flow/lawsonite_ldpc/floorplan.tcl")
    arguments = parser.parse_args()

    try:
        library = Library()
        for path in arguments.lef:
            library.read(path)
        core = Layout(arguments.core_def)
        top = Layout(arguments.top_def)
        core_settings = open(arguments.core_settings).read()
        top_settings = open(arguments.top_settings).read()
    except (OSError, AttributeError) as error:
        print("FAIL cannot read the inputs: %s" % error)
        return 2

    report = Report()
    check_utilization(report, core, top, library)

    core_width = core.die[2] - core.die[0]
    block = next(((name, master) for name, (master, _, _, _) in top.components.items()
                  if library.klass.get(master) == "BLOCK"), (None, None))
    block_box = top.box_of(library, block[0]) if block[0] else None
    east_column = top.die[2] - block_box[2] if block_box else 0.0
    check_keepout(report, "ldpc_core", core, library, keepout_of(core, KEEPOUT_SIZE - east_column), set())
    check_keepout(report, "lawsonite_ldpc", top, library, keepout_of(top, KEEPOUT_SIZE),
                  {block[1]} if block[1] else set())
    if block_box is None or abs((block_box[2] - block_box[0]) - core_width) > 0.01:
        report.result("lawsonite_ldpc", "block", False, "no ldpc_core block of the core's width %.2f" % core_width)

    check_pins(report, "ldpc_core", core, CORE_SIDES)
    check_pins(report, "lawsonite_ldpc", top, TOP_SIDES)
    check_macros(report, "ldpc_core", core, library)
    check_layers(report, "ldpc_core", core, core_settings)
    check_layers(report, "lawsonite_ldpc", top, top_settings)
    check_spares(report, "ldpc_core", core, library)
    check_spares(report, "lawsonite_ldpc", top, library, block_box)
    check_scan(report, "ldpc_core", core, library, CORE_CHAINS)
    check_scan(report, "lawsonite_ldpc", top, library, TOP_CHAINS)
    if block[0]:
        check_block_chains(report, top, library, block[0])

    print("%d passed, %d failed" % (report.passes, report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
