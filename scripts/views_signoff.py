import argparse
import hashlib
import json
import os
import re
import sys

CORNER_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--same", nargs="+", required=True, metavar="RECORDED=FILE")
    parser.add_argument("--cell-lib", nargs=2, required=True, metavar="CORNER=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    failures = []

    try:
        with open(os.path.join(args.run, "report.json")) as handle:
            report = json.load(handle)
        figures = report["figures"]
        inputs = report["inputs"]
        print("%s: %s, verdict %s" % (args.run, report.get("name"), report.get("verdict")))
        if report.get("top") != args.level:
            failures.append("the run is of %s" % report.get("top"))

        # The run must have judged the files the views come from
        for item in args.same:
            recorded, path = item.split("=", 1)
            if recorded not in inputs:
                failures.append("the run does not record %s" % recorded)
                continue
            found = digest(path)
            same = inputs[recorded] == found
            print("  %-45s %s %s (%s, recorded %s)" % (
                recorded, "is" if same else "is not", path, found[:12], inputs[recorded][:12]))
            if not same:
                failures.append("the run judged another layout: its %s (%s) is not %s (%s)" % (
                    recorded, inputs[recorded][:12], path, found[:12]))

        # and timed the cells with the same Liberty
        for item in args.cell_lib:
            corner, path = item.split("=", 1)
            script = os.path.join(args.run, "timing", args.modes[0], CORNER_NAMES[corner], "sta.tcl")
            with open(script) as handle:
                listed = re.search(r"^set ::so::libs \[list (.*)\]$", handle.read(), re.M)
            if not listed:
                failures.append("no Liberty list in %s" % script)
                continue
            cells = [name for name in re.findall(r'"([^"]+)"', listed.group(1)) if "sg13g2_stdcell" in name]
            if len(cells) != 1 or not os.path.isfile(cells[0]) or digest(cells[0]) != digest(path):
                failures.append("at %s the run timed the cells with %s, not %s" % (corner, " ".join(cells), path))
            else:
                print("  cells at %-4s %s, as here" % (corner, cells[0]))

        lines = []
        for mode in args.modes:
            for corner, check in (("slow", "setup"), ("fast", "hold")):
                key = "%s_slack_%s_%s_ns" % (check, mode, CORNER_NAMES[corner])
                if key not in figures:
                    failures.append("no figure %s" % key)
                    continue
                lines.append("%s %s %.6f" % (mode, corner, figures[key]))
                print("  %-45s %.6f ns" % (key, figures[key]))
    except (OSError, ValueError, KeyError) as error:
        failures.append(str(error))

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        count = len(failures)
        print("summary: %s (%d fault%s)" % (failures[0], count, "" if count == 1 else "s"))
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("summary: %s (verdict %s) judged this layout; %d slack figures for %s" % (
        args.run, report.get("verdict"), len(lines), " ".join(args.modes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
