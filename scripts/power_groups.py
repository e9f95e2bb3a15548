#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01

FLOP_CELL = re.compile(r"^sg13g2_s?df")
REGISTER_TYPE = re.compile(r"\$_([A-Z]*DFF[A-Z]*)_")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|sram_clock_|clock_delay)")
LOGIC_CELL = re.compile(r"^sg13g2_(a21o|a21oi|a221oi|a22oi|and[234]|nand[234]b?|nor[234]b?|or[234]|o21ai"
                        r"|xor2|xnor2|mux[24]|ebufn|einvn)_\d+$")
ZERO_POWER_CELL = re.compile(r"^sg13g2_(fill|decap|antenna)")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp_\d+$")

POWER_GROUPS = ["flops, no enable", "flops, with enable", "clock-tree cells", "SRAMs", "combinational cells",
                "buffers", "inverters", "delay cells", "tie cells", "spare cells", "other (fill, decap, antenna)"]
SPARE_NAME = re.compile(r"^spare_c\d+_")
DIODE_NEGATIVE_W = 1e-9


class Failure(Exception):
    pass


def need(path, what):
    if not os.path.isfile(path):
        raise Failure(f"missing {what}: {path}")
    return path


def mw(watts):
    return f"{watts * 1e3:.4f}"


def table(headers, rows, text_last=False):
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    left = {0, len(headers) - 1} if text_last else {0}
    lines = []
    for row in [headers] + rows:
        cells = [str(value).ljust(widths[i]) if i in left else str(value).rjust(widths[i])
                 for i, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


class Sum:
    def __init__(self):
        self.count = 0
        self.internal = self.switching = self.leakage = self.total = 0.0
        self.area = 0.0

    def add(self, row, area=0.0):
        self.count += 1
        self.internal += row[1]
        self.switching += row[2]
        self.leakage += row[3]
        self.total += row[4]
        self.area += area


# POWER TABLE
def read_power(path):
    rows = {}
    with open(need(path, "power table")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise Failure(f"{path}: the header is not {' '.join(TABLE_HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path} line {number}: {len(fields)} fields, not 6: {line.strip()}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: a power that is not a number: {line.strip()}")
            # The kit's antenna diode carries a negative internal power of a few pW
            least = -DIODE_NEGATIVE_W if fields[1] == "sg13g2_antennanp" else 0.0
            if not all(math.isfinite(value) and value >= least for value in values):
                raise Failure(f"{path} line {number}: a power that is negative or not finite: {line.strip()}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-12:
                raise Failure(f"{path} line {number}: {fields[0]}'s total {total:.6e} W does not add up to "
                              f"internal + switching + leakage, {internal + switching + leakage:.6e} W")
            if fields[0] in rows:
                raise Failure(f"{path} line {number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def register_enable(name):
    match = REGISTER_TYPE.search(name)
    if not match:
        raise Failure(f"flop {name} has no register type ($_DFF..._) in its name")
    return match.group(1).endswith("E")


def power_group(name, cell):
    if SPARE_NAME.match(name):
        return "spare cells"
    if FLOP_CELL.match(cell):
        return POWER_GROUPS[1] if register_enable(name) else POWER_GROUPS[0]
    if CLOCK_TREE_NAME.match(name) or CLOCK_GATE_CELL.match(cell):
        return "clock-tree cells"
    if cell.startswith("RM_"):
        return "SRAMs"
    if LOGIC_CELL.match(cell):
        return "combinational cells"
    if cell.startswith("sg13g2_buf_"):
        return "buffers"
    if cell.startswith("sg13g2_inv_"):
        return "inverters"
    if cell.startswith("sg13g2_dlygate"):
        return "delay cells"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    if ZERO_POWER_CELL.match(cell):
        return POWER_GROUPS[-1]
    raise Failure(f"unknown cell kind {cell} (instance {name})")


# CELL LIBRARY
def read_lef(path, sizes, outputs):
    macro = pin = None
    with open(need(path, "LEF")) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif words[0] == "SIZE" and macro and macro not in sizes:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and macro:
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


# NETLISTS
# Names are compared unescaped, as the power table writes them. OpenROAD ends
# every escaped name with a space, which the patterns rely on.
INSTANCE = re.compile(r"^ *([A-Za-z_]\w*) +(\\\S+|[A-Za-z_]\w*) *\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+|[^()\s]*)\s*\)", re.S)
BIT = re.compile(r"\\(\S+)|([^\s,{}]+)")
DECLARATION = re.compile(r"^ *(input|output|inout) +(?:\[(\d+):(\d+)\] +)?(\w+) *;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def synthesized_names(path):
    with open(need(path, "synthesized netlist")) as handle:
        text = handle.read()
    if text.count("\nmodule ") + text.startswith("module ") > 1:
        raise Failure(f"{path}: more than one module, and the comparison needs a flat netlist")
    names = {}
    for match in re.finditer(r"^ *([A-Za-z_]\w*) +(\\\S+|[A-Za-z_]\w*) *\(", text, re.M):
        if match.group(1) not in KEYWORDS:
            names[match.group(2).lstrip("\\")] = match.group(1)
    if not names:
        raise Failure(f"{path}: no instances")
    return names


def routed_netlist(path):
    with open(need(path, "routed netlist")) as handle:
        text = handle.read()
    ports = {}
    for direction, high, low, name in DECLARATION.findall(text):
        if not high:
            ports[name] = direction
            continue
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[f"{name}[{bit}]"] = direction
    cells, pins = {}, {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        connections = {}
        for pin, value in PIN.findall(body):
            if value.startswith("{"):
                bits = [escaped or plain for escaped, plain in BIT.findall(value)]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif value:
                connections[pin] = value.lstrip("\\")
        pins[name] = connections
    if not cells:
        raise Failure(f"{path}: no instances")
    return cells, pins, ports


def read_components(path):
    components = {}
    with open(need(path, "routed DEF")) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
        else:
            raise Failure(f"{path}: no COMPONENTS section")
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words and words[0] == "-":
                placed = re.search(r"\+ (PLACED|FIXED|COVER)\b", line) is not None
                components[words[1].replace("\\", "")] = (words[2], placed)
        else:
            raise Failure(f"{path}: COMPONENTS has no end")
    return components


# UNITS
def unit_of(name, cell, added, kind):
    sram = cell.startswith("RM_")
    if SPARE_NAME.match(name):
        return "spare cells"
    if "." not in name:
        return f"flow: {kind}" if added else "ldpc_core top level"
    match = re.match(r"g_row\[(\d+)\]\.(.*)", name)
    if match:
        row, rest = match.groups()
        if rest.startswith("u_cnu."):
            for prefix, label in (("u_transform.", "transform"), ("u_running.", "running product"),
                                  ("u_output.", "output product"), ("u_inverse.", "inverse"),
                                  ("u_control.", "control")):
                if rest[6:].startswith(prefix):
                    return f"CNU {row} {label}"
            if rest[6:].startswith("u_memory."):
                return f"CNU {row} pp-memory SRAMs" if sram else f"CNU {row} pp-memory wrapper"
            return f"CNU {row} other"
        if rest.startswith("u_bank."):
            return f"bank {row} SRAMs" if sram else f"bank {row} wrapper"
        return f"row {row} other"
    match = re.match(r"u_variable_nodes\.(.*)", name)
    if match:
        rest = match.group(1)
        lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.(.*)", rest)
        if lane:
            if re.match(r"u_(read|write)_address\.", lane.group(2)):
                return f"VN lane {lane.group(1)} address"
            return f"VN lane {lane.group(1)}"
        for prefix, label in (("u_shuffle.", "shuffle"), ("u_syndrome.", "syndrome"),
                              ("u_decisions.", "decisions"), ("u_channel_reader.", "channel reader")):
            if rest.startswith(prefix):
                return f"VN {label}"
        return "VN other"
    if name.startswith("u_input_buffer."):
        return "input buffer SRAMs" if sram else "input buffer logic"
    for prefix, label in (("u_output_buffer.", "output buffer"), ("u_sequencer.", "sequencer"),
                          ("u_mbist.", "mbist")):
        if name.startswith(prefix):
            return label
    return f"other hierarchy: {name.split('.')[0]}"


def unit_order(rows, lanes):
    order = []
    for row in rows:
        order += [f"CNU {row} {label}" for label in ("transform", "running product", "output product", "inverse",
                                                     "control", "pp-memory wrapper", "other", "pp-memory SRAMs")]
        order += [f"bank {row} SRAMs", f"bank {row} wrapper", f"row {row} other"]
    for lane in lanes:
        order += [f"VN lane {lane}", f"VN lane {lane} address"]
    order += ["VN shuffle", "VN syndrome", "VN decisions", "VN channel reader", "VN other",
              "input buffer logic", "input buffer SRAMs", "output buffer", "sequencer", "mbist",
              "ldpc_core top level", "spare cells"]
    return order


# KINDS OF ADDED CELLS
def added_kind(name, cell):
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    for pattern, kind in ((r"clkbuf_leaf_", "clock tree, register leaves"), (r"clkbuf_", "clock tree, register"),
                          (r"sram_clock_", "clock tree, SRAM"), (r"clock_delay", "clock tree, delay buffers"),
                          (r"hold\d", "hold repair"), (r"fanout\d", "fanout repair"),
                          (r"load_slew\d", "slew repair"), (r"max_cap\d", "capacitance repair"),
                          (r"rebuffer\d", "rebuffering"), (r"wire\d", "long-wire repair"),
                          (r"(input|output)\d+$", "port buffers"), (r"region_buffer\d+$", "region buffers"),
                          (r"remap\d+$", "setup-repair logic"), (r"(antenna|ANTENNA)", "antenna diodes"),
                          (r"FILLER_", "fill")):
        if re.match(pattern, name):
            return kind
    return "unclassified"


def unit_row(label, members, whole):
    flop = sum(sums[0].total for sums in members)
    total = sum(sums[2].total for sums in members)
    return [label, sum(sums[2].count for sums in members), sum(sums[0].count for sums in members), mw(flop),
            mw(total - flop), mw(total), f"{100 * total / whole:.1f}"]


def cell_mix(counter):
    ranked = sorted(counter.items(), key=lambda item: (-item[1], item[0]))
    parts = [f"{cell.replace('sg13g2_', '')} {count}" for cell, count in ranked[:3]]
    if len(counter) > 3:
        parts.append(f"+{len(counter) - 3} more")
    return ", ".join(parts)


# CONNECTIVITY
class Nets:
    def __init__(self, cells, pins, ports, outputs):
        self.cells, self.pins, self.ports, self.outputs = cells, pins, ports, outputs
        self.loads = defaultdict(list)
        for name, connections in pins.items():
            for pin, net in connections.items():
                self.loads[net].append((name, pin))

    def driven(self, name):
        cell = self.cells[name]
        nets = [net for pin, net in self.pins[name].items() if pin in self.outputs.get(cell, ())]
        if len(nets) != 1:
            raise Failure(f"{name} ({cell}) drives {len(nets)} nets in the routed netlist, not one")
        return nets[0]

    def sinks(self, name):
        net = self.driven(name)
        found = [(other, pin) for other, pin in self.loads[net] if other != name]
        if self.ports.get(net) == "output":
            found.append(("", net))
        return found


def endpoint(nets, name, pin):
    if not name:
        return "output ports", pin
    cell = nets.cells[name]
    if cell.startswith("RM_"):
        bus = pin.split("[")[0]
        return ("SRAM BIST inputs" if "BIST" in pin else "SRAM functional inputs"), bus
    if FLOP_CELL.match(cell):
        return ("register resets" if pin == "RESET_B" else "register inputs"), pin
    return "logic inputs", cell.replace("sg13g2_", "")


HOLD_ENDPOINTS = ["SRAM functional inputs", "SRAM BIST inputs", "register inputs", "register resets",
                  "output ports", "logic inputs"]


def hold_endpoints(nets, start):
    kinds, pins, seen, todo = set(), Counter(), {start}, [start]
    while todo:
        for name, pin in nets.sinks(todo.pop()):
            if name and re.match(r"sg13g2_(buf|dlygate)", nets.cells[name]):
                if name not in seen:
                    seen.add(name)
                    todo.append(name)
                continue
            kind, detail = endpoint(nets, name, pin)
            kinds.add(kind)
            pins[detail] += 1
    return kinds, pins


# INPUTS
def read_figures(path):
    try:
        with open(need(path, "sign-off report")) as handle:
            figures = json.load(handle)["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path} does not parse, or has no figures: {error}")
    expected = {}
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "macro_power_mw", "combinational_power_mw", "cell_area_um2"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{path}: no figure {key}")
        expected[key] = float(figures[key])
    return expected


# 1. CELL KINDS
def kind_section(power, expected):
    groups = {group: Sum() for group in POWER_GROUPS}
    whole = Sum()
    for name, row in power.items():
        groups[power_group(name, row[0])].add(row)
        whole.add(row)
    group_total = sum(group.total for group in groups.values())
    flop_power = groups[POWER_GROUPS[0]].total + groups[POWER_GROUPS[1]].total
    checks = [("group sum", group_total, whole.total * 1e3, "table total"),
              ("table total", whole.total, expected["power_mw"], "report.json power_mw"),
              ("table internal", whole.internal, expected["internal_power_mw"], "report.json internal_power_mw"),
              ("table switching", whole.switching, expected["switching_power_mw"], "report.json switching_power_mw"),
              ("table leakage", whole.leakage, expected["leakage_power_mw"], "report.json leakage_power_mw")]

    # The timer's own split puts clock-network cells, registers and macros in
    # groups of their own, so it must agree with the groups by name here.
    rest = whole.total - flop_power - groups["clock-tree cells"].total - groups["SRAMs"].total
    split = [("flops", flop_power, "sequential_power_mw"),
             ("clock-tree cells", groups["clock-tree cells"].total, "clock_power_mw"),
             ("SRAMs", groups["SRAMs"].total, "macro_power_mw"),
             ("all other cells", rest, "combinational_power_mw")]
    checks += [(label, value, expected[key], f"report.json {key}") for label, value, key in split]
    for label, value, reference, against in checks:
        if abs(value * 1e3 - reference) > TOLERANCE_MW:
            raise Failure(f"{label} {mw(value)} mW differs from {against} {reference:.4f} mW "
                          f"by more than {TOLERANCE_MW} mW")

    rows = [[group, sums.count, mw(sums.internal), mw(sums.switching), mw(sums.leakage), mw(sums.total),
             f"{100 * sums.total / whole.total:.1f}"] for group, sums in groups.items()]
    rows.append(["all", whole.count, mw(whole.internal), mw(whole.switching), mw(whole.leakage), mw(whole.total),
                 "100.0"])
    plain, enabled = groups[POWER_GROUPS[0]].count, groups[POWER_GROUPS[1]].count
    lines = ["1. POWER BY CELL KIND (typical corner, workload activity)", ""]
    lines += table(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"], rows)
    lines += ["", f"flops: {plain + enabled}, {plain} without enable and {enabled} with enable",
              f"group sum {mw(group_total)} mW, table total {mw(whole.total)} mW, report.json power_mw "
              f"{expected['power_mw']:.4f} mW: agree within {TOLERANCE_MW} mW", "",
              "The timer's own groups in report.json agree within the same margin:", ""]
    lines += table(["group here", "mW", "report.json", "mW"],
                   [[label, mw(value), key, f"{expected[key]:.4f}"] for label, value, key in split])
    return lines + [""], whole


# 2. UNITS
def unit_section(power, added, kinds, whole):
    units = defaultdict(lambda: [Sum(), Sum(), Sum()])
    for name, row in power.items():
        unit = unit_of(name, row[0], name in added, kinds.get(name))
        units[unit][0 if FLOP_CELL.match(row[0]) else 1].add(row)
        units[unit][2].add(row)
    unit_total = sum(sums[2].total for sums in units.values())
    if abs(unit_total - whole.total) * 1e3 > TOLERANCE_MW or sum(s[2].count for s in units.values()) != whole.count:
        raise Failure(f"the units add up to {mw(unit_total)} mW, not the table's {mw(whole.total)} mW")

    row_numbers = sorted({match.group(1) for match in (re.match(r"g_row\[(\d+)\]\.", name) for name in power) if match})
    lane_numbers = sorted({match.group(1) for match in
                           (re.match(r"u_variable_nodes\.g_lane\[(\d+)\]", name) for name in power) if match})
    order = unit_order(row_numbers, lane_numbers)
    order += sorted(unit for unit in units if unit.startswith("other hierarchy"))
    order += sorted(unit for unit in units if unit.startswith("flow: "))
    subtotals = {f"row {row} other": (f"  g_row[{row}], all", rf"(CNU|bank|row) {row} ") for row in row_numbers}
    subtotals["VN other"] = ("  u_variable_nodes, all", r"VN ")
    rows = []
    for unit in order:
        rows.append(unit_row(unit, [units[unit]] if unit in units else [], whole.total))
        if unit in subtotals:
            label, pattern = subtotals[unit]
            rows.append(unit_row(label, [sums for key, sums in units.items() if re.match(pattern, key)], whole.total))
    rows.append(unit_row("all", list(units.values()), whole.total))
    lines = ["2. POWER BY UNIT", "",
             "Cells are placed in a unit by their instance name. Added cells without a unit in their name",
             "are listed as flow cells by kind.", ""]
    lines += table(["unit", "cells", "flops", "flops mW", "other mW", "total mW", "%"], rows)
    return lines + [""]


# 3. REGISTER GROUPS
def register_section(power, nets):
    registers = defaultdict(lambda: [0, 0, 0.0, 0.0])
    group_of = {}
    for name, row in power.items():
        if not FLOP_CELL.match(row[0]) or SPARE_NAME.match(name):
            continue
        group = name.rsplit(".", 1)[0] if "." in name else "ldpc_core"
        group_of[name] = group
        registers[group][1 if register_enable(name) else 0] += 1
        registers[group][2] += row[1]
        registers[group][3] += row[4]

    leaves = defaultdict(lambda: [0, 0.0])
    leaf_names = sorted(name for name in nets.cells if name.startswith("clkbuf_leaf_"))
    for name in leaf_names:
        owners = Counter(group_of[load] for load, pin in nets.sinks(name) if load in group_of)
        owner = min(owners, key=lambda group: (-owners[group], group)) if owners else "no register loads"
        leaves[owner][0] += 1
        leaves[owner][1] += power[name][4]

    flop_internal = sum(values[2] for values in registers.values())
    flop_total = sum(values[3] for values in registers.values())
    leaf_total = sum(power[name][4] for name in leaf_names)
    rows = []
    for group in sorted(registers):
        plain, enabled, internal, total = registers[group]
        leaf_count, leaf_power = leaves.get(group, (0, 0.0))
        rows.append([group, plain + enabled, plain, enabled, mw(internal), mw(total),
                     f"{100 * internal / total:.1f}" if total else "-", f"{100 * internal / flop_internal:.2f}",
                     leaf_count, mw(leaf_power), mw(total + leaf_power)])
    if "no register loads" in leaves:
        leaf_count, leaf_power = leaves["no register loads"]
        rows.append(["leaves without flop loads", 0, 0, 0, "-", "-", "-", "-", leaf_count, mw(leaf_power), "-"])
    rows.append(["all", len(group_of), sum(values[0] for values in registers.values()),
                 sum(values[1] for values in registers.values()), mw(flop_internal), mw(flop_total),
                 f"{100 * flop_internal / flop_total:.1f}", "100.00", len(leaf_names), mw(leaf_total),
                 mw(flop_total + leaf_total)])
    lines = ["3. REGISTER GROUPS", "",
             "A flop's internal power is taken as its clock-pin power. Each clkbuf_leaf_* cell is counted with",
             "the group that holds the most of its flop loads in the routed netlist.", ""]
    lines += table(["module instance", "flops", "no enable", "enable", "internal mW", "total mW", "int %",
                    "of all int %", "leaves", "leaves mW", "with leaves mW"], rows)
    return lines + [""]


# 4. ADDED CELLS
KIND_ORDER = ["clock tree, register leaves", "clock tree, register", "clock tree, SRAM", "clock tree, delay buffers",
              "hold repair", "fanout repair", "slew repair", "capacitance repair", "rebuffering", "long-wire repair",
              "port buffers", "region buffers", "setup-repair logic", "tie cells", "antenna diodes", "fill",
              "unclassified"]


def added_section(power, synthesized, added, kinds, sizes, nets):
    by_kind = defaultdict(Sum)
    mix = defaultdict(Counter)
    for name in added:
        cell = power[name][0]
        by_kind[kinds[name]].add(power[name], sizes[cell])
        mix[kinds[name]][cell] += 1
    removed = Counter(cell for name, cell in synthesized.items() if name not in power)
    rows = [[kind, by_kind[kind].count, f"{by_kind[kind].area:.1f}", mw(by_kind[kind].total), cell_mix(mix[kind])]
            for kind in KIND_ORDER if kind in by_kind or kind == "unclassified"]
    placed = [sums for kind, sums in by_kind.items() if kind != "fill"]
    rows.append(["all but fill", sum(sums.count for sums in placed), f"{sum(sums.area for sums in placed):.1f}",
                 mw(sum(sums.total for sums in placed)), ""])
    lines = ["4. CELLS ADDED BY THE FLOW", "",
             f"{len(added) - by_kind['fill'].count} cells and {by_kind['fill'].count} fill cells are not in the "
             f"synthesized netlist. {sum(removed.values())} synthesized cells",
             f"are gone from the routed netlist ({cell_mix(removed)}).", ""]
    lines += table(["kind", "cells", "area um2", "total mW", "cells by type"], rows, text_last=True)
    for name in sorted(name for name in added if kinds[name] == "unclassified"):
        lines.append(f"unclassified: {name} ({power[name][0]})")
    lines += [""]

    # Hold cells by endpoint
    hold = defaultdict(Sum)
    hold_pins = defaultdict(Counter)
    for name in sorted(name for name in added if kinds[name] == "hold repair"):
        reached, detail = hold_endpoints(nets, name)
        label = reached.pop() if len(reached) == 1 else ("several kinds" if reached else "no loads")
        hold[label].add(power[name], sizes[power[name][0]])
        hold_pins[label].update(detail)
    rows = [[label, hold[label].count, f"{hold[label].area:.1f}", mw(hold[label].total), cell_mix(hold_pins[label])]
            for label in HOLD_ENDPOINTS + ["several kinds", "no loads"] if label in hold or label in HOLD_ENDPOINTS]
    lines += ["Hold cells by the endpoints that they feed, followed through further hold cells and any buffer or",
              "delay cell. The last column counts the endpoint pins (SRAM pins by bus).", ""]
    lines += table(["endpoint", "cells", "area um2", "total mW", "pins reached"], rows, text_last=True)
    lines += [""]

    # Tie cells by load
    ties = defaultdict(lambda: [Sum(), Counter()])
    for name in sorted(name for name in added if kinds[name] == "tie cells"):
        if name.startswith("sram_tie_"):
            family = "sram_tie_*"
        elif name.startswith("region_buffer"):
            family = "region_buffer*_*"
        elif SPARE_NAME.match(name):
            family = "spare_c*_*"
        elif "." in name:
            family = "named after a flop"
        else:
            family = "other"
        family += " " + power[name][0].replace("sg13g2_", "")
        ties[family][0].add(power[name], sizes[power[name][0]])
        for load, pin in nets.sinks(name):
            if load and FLOP_CELL.match(nets.cells[load]) and pin == "RESET_B":
                ties[family][1]["RESET_B"] += 1
            elif load and nets.cells[load].startswith("RM_"):
                ties[family][1]["SRAM"] += 1
            else:
                ties[family][1]["other"] += 1
    rows = [[family, sums.count, sum(loads.values()), loads["RESET_B"], loads["SRAM"], loads["other"],
             f"{sums.area:.1f}", mw(sums.total)] for family, (sums, loads) in sorted(ties.items())]
    lines += ["Tie cells by the pins that they drive.", ""]
    lines += table(["tie cells", "cells", "pins", "flop RESET_B", "SRAM pins", "other", "area um2", "total mW"], rows)
    return lines + [""]


# 5. CELL AREA
def area_section(components, sizes, expected):
    area, placed = Counter(), Counter()
    for cell, is_placed in components.values():
        if not is_placed:
            continue
        if cell.startswith("RM_"):
            kind = "macros"
        elif cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
            kind = "fill"
        elif "antenna" in cell:
            kind = "antenna"
        elif "tap" in cell:
            kind = "tap"
        else:
            kind = "standard"
        area[kind] += sizes[cell]
        placed[kind] += 1
    rows = [[kind, placed[kind], f"{area[kind]:.4f}"] for kind in ("standard", "tap", "antenna", "fill", "macros")]
    lines = ["5. CELL AREA", "", "Placed components of the routed DEF, sized by the LEF files.", ""]
    lines += table(["components", "cells", "area um2"], rows)
    lines += [""]

    value, matches, absent = 0.0, [], []
    for label, part in (("standard cells", "standard"), ("with tap cells", "tap"), ("with antenna cells", "antenna"),
                        ("with fill cells", "fill"), ("with macros", "macros")):
        if part != "standard" and not placed[part]:
            absent.append(part)
            continue
        value += area[part]
        agree = abs(value - expected["cell_area_um2"]) <= 1.0
        lines.append(f"{label:<20} {value:16.4f} um2{'   agrees with report.json' if agree else ''}")
        if agree:
            matches.append(label)
    lines.append(f"{'report.json':<20} {expected['cell_area_um2']:16.4f} um2 (cell_area_um2)")
    if not matches:
        raise Failure(f"no count of the DEF's placed cells agrees with report.json cell_area_um2 "
                      f"{expected['cell_area_um2']:.4f} um2 within 1 um2")
    if absent:
        lines.append(f"No {' or '.join(absent)} cells are placed, so those counts add nothing.")
    if matches[0] == "standard cells":
        lines.append(f"Sign-off's cell area is that of the {placed['standard']} standard cells alone, "
                     "without fill cells and macros.")
    else:
        lines.append(f"Sign-off's cell area counts the placed cells {matches[0]}.")
    return lines


def report(arguments):
    folder = arguments.signoff
    json_path = need(os.path.join(folder, "report.json"), "sign-off report")
    power_path = need(os.path.join(folder, "power", "instances.tsv"), "power table")
    netlist_path = need(os.path.join(folder, "layout", "final.v"), "routed netlist")
    def_path = need(os.path.join(folder, "layout", "final.def"), "routed DEF")
    need(arguments.synth, "synthesized netlist")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cell_lef = need(os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"), "cell LEF")

    # The table alone settles section 1, so a bad table fails before the
    # netlists are read.
    expected = read_figures(json_path)
    power = read_power(power_path)
    lines = [f"Power and added cells of ldpc_core, from {os.path.abspath(folder)}",
             f"synthesized netlist {os.path.abspath(arguments.synth)}", ""]
    kinds_lines, whole = kind_section(power, expected)
    lines += kinds_lines

    sizes, outputs = {}, {}
    read_lef(cell_lef, sizes, outputs)
    for cell in sorted({row[0] for row in power.values() if row[0].startswith("RM_")}):
        read_lef(os.path.join(kit, "sg13g2_sram", "lef", f"{cell}.lef"), sizes, outputs)
    synthesized = synthesized_names(arguments.synth)
    cells, pins, ports = routed_netlist(netlist_path)
    components = read_components(def_path)
    for cell in {cell for cell, _ in components.values()} | {row[0] for row in power.values()}:
        if cell not in sizes:
            raise Failure(f"cell {cell} has no SIZE in the LEF files")
    unfilled = {name for name, row in power.items() if not ZERO_POWER_CELL.match(row[0])}
    # Antenna diodes are in the netlist, fillers and decaps are not
    listed = {name for name, cell in cells.items() if not ZERO_POWER_CELL.match(cell)}
    if unfilled != listed:
        example = sorted(unfilled - listed)[:3] + sorted(listed - unfilled)[:3]
        raise Failure(f"the power table and the routed netlist list different cells (for example {example})")
    if set(components) != set(power):
        example = sorted(set(power) ^ set(components))[:3]
        raise Failure(f"the power table and the routed DEF list different instances (for example {example})")
    nets = Nets(cells, pins, ports, outputs)
    added = {name for name in power if name not in synthesized}
    kinds = {name: added_kind(name, power[name][0]) for name in added}

    lines += unit_section(power, added, kinds, whole)
    lines += register_section(power, nets)
    lines += added_section(power, synthesized, added, kinds, sizes, nets)
    lines += area_section(components, sizes, expected)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of ldpc_core")
    parser.add_argument("--synth", required=True, help="synthesized netlist of ldpc_core")
    parser.add_argument("--out", required=True, help="report file")
    arguments = parser.parse_args()
    try:
        lines = report(arguments)
    except Failure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
