import argparse
import os
import sys

CORNER_NAMES = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}


class SpefError(Exception):
    pass


def header(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
            words = line.split()
            if words and words[0] in ("*DESIGN", "*C_UNIT", "*R_UNIT", "*T_UNIT"):
                found[words[0]] = words[1:]
    for key in ("*DESIGN", "*C_UNIT", "*R_UNIT"):
        if key not in found:
            raise SpefError("%s has no %s" % (path, key))
    return found


def cap_unit(words, path):
    scale = {"PF": 1.0, "FF": 1e-3}
    if len(words) != 2 or words[1].upper() not in scale:
        raise SpefError("unread *C_UNIT %s in %s" % (" ".join(words), path))
    return float(words[0]) * scale[words[1].upper()]


def totals(path):
    nets = 0
    total = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                nets += 1
                total += float(words[2])
    return nets, total


# CORNERS
# Sign-off's RC corners differ from the nominal extraction only in the unit of
# capacitance, so each corner's file is the nominal one with its own *C_UNIT.
def write_corners(args):
    nominal = header(args.nominal)
    unit = cap_unit(nominal["*C_UNIT"], args.nominal)
    for item in args.scale:
        corner, factor = item.split("=")
        out = "%s_%s.spef" % (args.out_prefix, corner)
        replaced = False
        with open(args.nominal) as source, open(out, "w") as target:
            for line in source:
                if not replaced and line.startswith("*C_UNIT"):
                    line = "*C_UNIT %.6g PF\n" % (unit * float(factor))
                    replaced = True
                target.write(line)
        print("%s: capacitance %.6g times the nominal extraction" % (out, float(factor)))
    return 0


# CHECK
def check(args):
    failures = []
    scales = dict(item.split("=") for item in args.scale)
    found = {}
    for item in args.spef:
        corner, path = item.split("=", 1)
        head = header(path)
        unit = cap_unit(head["*C_UNIT"], path)
        nets, total = totals(path)
        found[corner] = (unit, nets, total * unit)
        print("%s: design %s, C unit %.6g pF, R unit %s, %d nets, %.3f pF in all" % (
            path, head["*DESIGN"][0].strip('"'), unit, " ".join(head["*R_UNIT"]), nets, total * unit))
        name = os.path.basename(path)
        if head["*DESIGN"][0].strip('"') != args.level:
            failures.append("%s is of design %s" % (name, head["*DESIGN"][0]))
        if nets == 0:
            failures.append("%s holds no net" % name)

        # Sign-off's file of the same corner sets the factor
        theirs = os.path.join(args.signoff, "parasitics", CORNER_NAMES[corner] + ".spef")
        their_unit = cap_unit(header(theirs)["*C_UNIT"], theirs)
        if abs(their_unit - unit) > 1e-9:
            failures.append("%s: C unit %.6g pF, sign-off's %s has %.6g pF" % (
                name, unit, os.path.basename(theirs), their_unit))
        if abs(float(scales[corner]) - unit) > 1e-9:
            failures.append("%s: C unit %.6g pF, not %s" % (name, unit, scales[corner]))

    if len({value[1] for value in found.values()}) != 1:
        failures.append("the corners hold different nets: %s" % {key: value[1] for key, value in found.items()})

    # The nominal extraction against sign-off's own
    theirs = os.path.join(args.signoff, "parasitics", CORNER_NAMES["typ"] + ".spef")
    their_nets, their_total = totals(theirs)
    their_total *= cap_unit(header(theirs)["*C_UNIT"], theirs)
    unit, nets, total = found["typ"]
    print("sign-off's %s: %d nets, %.3f pF in all" % (theirs, their_nets, their_total))
    if nets != their_nets or abs(total - their_total) > 0.01 * their_total:
        failures.append("typ: %d nets and %.3f pF, sign-off's extraction %d nets and %.3f pF" % (
            nets, total, their_nets, their_total))

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        count = len(failures)
        print("summary: %s (%d fault%s)" % (failures[0], count, "" if count == 1 else "s"))
        return 1
    print("summary: %s, %d nets; C unit %s pF at slow, typ and fast as in sign-off's run; %.1f pF nominal, sign-off's %.1f" % (
        args.level, nets, "/".join("%.6g" % found[corner][0] for corner in ("slow", "typ", "fast")), total, their_total))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("corners")
    writing.add_argument("--nominal", required=True)
    writing.add_argument("--out-prefix", required=True)
    writing.add_argument("--scale", nargs="+", required=True, metavar="CORNER=FACTOR")
    checking = commands.add_parser("check")
    checking.add_argument("--level", required=True)
    checking.add_argument("--spef", nargs=3, required=True, metavar="CORNER=FILE")
    checking.add_argument("--scale", nargs=3, required=True, metavar="CORNER=FACTOR")
    checking.add_argument("--signoff", required=True)
    args = parser.parse_args()
    try:
        if args.command == "corners":
            return write_corners(args)
        return check(args)
    except (SpefError, OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL %s" % error)
        print("summary: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
