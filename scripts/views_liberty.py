import argparse
import re
import sys

CORNERS = {
    "slow": (1.08, 125.0),
    "typ": (1.20, 25.0),
    "fast": (1.32, -40.0),
}


class LibertyError(Exception):
    pass


# LIBERTY READING
# Groups, simple and complex attributes; anything else stops the reading.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match or match.end() == at:
            if text[at:].strip():
                raise LibertyError("unread text at %d: %r" % (at, text[at:at + 40]))
            return
        at = match.end()
        comment, string, symbol, _, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif symbol:
            yield ("symbol", symbol)
        elif word:
            yield ("word", word)


def parse(text):
    stream = list(tokens(text))
    group, at = parse_statement(stream, 0)
    return group


def parse_statement(stream, at):
    kind, name = stream[at]
    if kind != "word":
        raise LibertyError("expected a name, found %r" % name)
    at += 1
    if stream[at] == ("symbol", ":"):
        value = []
        at += 1
        while stream[at] != ("symbol", ";"):
            value.append(stream[at][1])
            at += 1
        return {"kind": "simple", "name": name, "value": " ".join(value)}, at + 1
    if stream[at] != ("symbol", "("):
        raise LibertyError("expected ( after %s" % name)
    args = []
    at += 1
    while stream[at] != ("symbol", ")"):
        if stream[at] != ("symbol", ","):
            args.append(stream[at][1])
        at += 1
    at += 1
    if at < len(stream) and stream[at] == ("symbol", "{"):
        group = {"kind": "group", "name": name, "args": args, "body": []}
        at += 1
        while stream[at] != ("symbol", "}"):
            statement, at = parse_statement(stream, at)
            group["body"].append(statement)
        return group, at + 1
    if at < len(stream) and stream[at] == ("symbol", ";"):
        at += 1
    return {"kind": "complex", "name": name, "args": args}, at


def children(group, name):
    return [item for item in group["body"] if item["kind"] == "group" and item["name"] == name]


def attribute(group, name):
    for item in group["body"]:
        if item["kind"] == "simple" and item["name"] == name:
            return item["value"]
    return None


def pins_of(cell):
    found = {}
    for item in children(cell, "pin"):
        found[item["args"][0]] = item
    for bus in children(cell, "bus"):
        for item in children(bus, "pin"):
            found[item["args"][0]] = item
    return found


def lef_signal_pins(path):
    with open(path) as handle:
        text = handle.read()
    pins = set()
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        if not re.search(r"USE (POWER|GROUND)", body):
            pins.add(name)
    if not pins:
        raise LibertyError("no signal pins in %s" % path)
    return pins


# CHECK
def check(args):
    failures = []
    pins_expected = lef_signal_pins(args.lef)
    insertion = {}
    for item in args.lib:
        corner, path = item.split("=", 1)
        volts, degrees = CORNERS[corner]
        with open(path) as handle:
            library = parse(handle.read())
        name = library["args"][0] if library["args"] else ""
        cells = children(library, "cell")
        voltage = float(attribute(library, "nom_voltage") or "nan")
        temperature = float(attribute(library, "nom_temperature") or "nan")
        print("%s: library %s, %d cell(s), %.2f V, %.0f C" % (path, name, len(cells), voltage, temperature))
        if name != "%s_%s" % (args.level, corner):
            failures.append("%s: library %s, not %s_%s" % (path, name, args.level, corner))
        if abs(voltage - volts) > 1e-6 or abs(temperature - degrees) > 1e-6:
            failures.append("%s: %.2f V and %.0f C, not the %s corner's %.2f V and %.0f C" % (
                path, voltage, temperature, corner, volts, degrees))
        if len(cells) != 1 or cells[0]["args"] != [args.level]:
            failures.append("%s: cells %s, not %s alone" % (path, [cell["args"] for cell in cells], args.level))
            continue
        pins = pins_of(cells[0])
        if set(pins) != pins_expected:
            failures.append("%s: %d pins only in the Liberty, %d only in the LEF" % (
                path, len(set(pins) - pins_expected), len(pins_expected - set(pins))))

        # Insertion delay: the clock-tree path of each clock pin at the least
        # input slew of its table
        for pin_name, pin in sorted(pins.items()):
            for timing in children(pin, "timing"):
                kind = attribute(timing, "timing_type")
                if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                    continue
                rise = children(timing, "cell_rise")
                if not rise:
                    failures.append("%s: %s %s has no cell_rise" % (path, pin_name, kind))
                    continue
                values = [item for item in rise[0]["body"] if item["kind"] == "complex" and item["name"] == "values"]
                first = float(values[0]["args"][0].split(",")[0])
                insertion.setdefault(pin_name, {}).setdefault(corner, {})[kind[:3]] = first
    if not insertion:
        failures.append("no clock-tree path in any view")

    print("insertion delay at the least input slew, ns (min / max clock-tree path)")
    for pin_name, corners in sorted(insertion.items()):
        print("  %-6s %s" % (pin_name, "   ".join(
            "%s %.3f / %.3f" % (corner, corners[corner].get("min", float("nan")), corners[corner].get("max", float("nan")))
            for corner in CORNERS if corner in corners)))
        if set(corners) != set(CORNERS):
            failures.append("%s has a clock-tree path at %s only" % (pin_name, " ".join(sorted(corners))))
            continue
        # Each view must hold its own corner's delays
        late = [corners[corner]["max"] for corner in ("fast", "typ", "slow")]
        if not late[0] < late[1] < late[2]:
            failures.append("%s: insertion delay does not rise from fast to typical to slow (%s)" % (
                pin_name, " ".join("%.3f" % value for value in late)))

    for line in args.session_log or []:
        with open(line) as handle:
            for text in handle:
                if text.startswith("insertion delay"):
                    print("  session: " + text.strip())

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        count = len(failures)
        print("summary: %s (%d fault%s)" % (failures[0], count, "" if count == 1 else "s"))
        return 1
    print("summary: %s at slow, typ and fast, %d pins each, insertion delay %s" % (
        args.level, len(pins_expected), ", ".join(
            "%s %.3f/%.3f/%.3f ns" % (pin_name, corners["fast"]["max"], corners["typ"]["max"], corners["slow"]["max"])
            for pin_name, corners in sorted(insertion.items()))))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs=3, required=True, metavar="CORNER=FILE")
    parser.add_argument("--session-log", nargs="*")
    args = parser.parse_args()
    try:
        return check(args)
    except (LibertyError, OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL %s" % error)
        print("summary: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
