#!/usr/bin/env python3
import argparse
import re
import sys

# One planted fault in each copy of the DEF, each in the PINS section only,
# and one in a copy of the LEF
LEF_FAULT = ("size", "in_data[31]")
FAULTS = {
    "moved": "out_data[20]",
    "layer": "in_valid",
    "missing": "out_last",
}


def pin_block(lines, port):
    start = next((index for index, line in enumerate(lines)
                  if re.match(r"\s+- %s \+ NET " % re.escape(port), line)), None)
    if start is None:
        raise SystemExit("error: no pin %s in the DEF" % port)
    end = start
    while not lines[end].rstrip().endswith(";"):
        end += 1
    return start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.design) as design:
        lines = design.readlines()

    for fault, port in FAULTS.items():
        copy = list(lines)
        start, end = pin_block(copy, port)
        block = "".join(copy[start:end + 1])
        if fault == "moved":
            # one Metal3 track, 0.42 um north
            changed = re.sub(r"\+ (PLACED|FIXED) \( (\d+) (\d+) \)",
                             lambda match: "+ %s ( %s %d )" % (match.group(1), match.group(2), int(match.group(3)) + 420),
                             block, count=1)
        elif fault == "layer":
            changed = re.sub(r"\+ LAYER Metal3 ", "+ LAYER Metal4 ", block, count=1)
        else:
            changed = ""
            count = next(index for index, line in enumerate(copy) if line.startswith("PINS "))
            total = int(copy[count].split()[1])
            copy[count] = "PINS %d ;\n" % (total - 1)
        if changed == block:
            raise SystemExit("error: fault %s changed nothing in pin %s" % (fault, port))
        copy[start:end + 1] = [changed] if changed else []
        with open("%s/%s.def" % (arguments.out, fault), "w") as out:
            out.writelines(copy)
        print("planted %s on %s" % (fault, port))

    # The LEF pin's first rectangle 0.02 um wider
    if arguments.lef:
        fault, port = LEF_FAULT
        with open(arguments.lef) as lef:
            text = lef.read()
        start = text.find("  PIN %s\n" % port)
        if start < 0:
            raise SystemExit("error: no pin %s in the LEF" % port)
        end = text.index("  END %s\n" % port, start)
        block = text[start:end]
        changed = re.sub(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;",
                         lambda match: "RECT %s %s %.3f %s ;" % (match.group(1), match.group(2),
                                                                 float(match.group(3)) + 0.02, match.group(4)),
                         block, count=1)
        if changed == block:
            raise SystemExit("error: fault %s changed nothing in pin %s" % (fault, port))
        with open("%s/%s.lef" % (arguments.out, fault), "w") as out:
            out.write(text[:start] + changed + text[end:])
        print("planted %s on %s in the LEF" % (fault, port))
    return 0


if __name__ == "__main__":
    sys.exit(main())
