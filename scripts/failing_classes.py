#!/usr/bin/env python3
"""Sorts the failing endpoints of a stage's failing_ends.rpt into classes.

Each class gets its count, its worst slack and its worst paths. The classes
are those of the 6.0 ns trial: reads from the SRAMs, paths into the SRAMs,
the check-node datapath, the shuffle, the memory BIST, ports, clk to aclk,
and the rest by unit. Usage: failing_classes.py REPORT [--paths N].
"""
import argparse
import re
import sys

CLASSES = (
    ("clk to aclk", lambda launch, capture, start, end: launch != capture),
    ("port", lambda launch, capture, start, end: is_port(start) or is_port(end)),
    ("SRAM read", lambda launch, capture, start, end: ".u_macro/" in start),
    ("into an SRAM", lambda launch, capture, start, end: ".u_macro/" in end),
    ("memory BIST", lambda launch, capture, start, end: "u_mbist" in start or "u_mbist" in end
     or re.search(r"\.(fail|expect\w*)_q", end) is not None),
    ("shuffle", lambda launch, capture, start, end: "u_shuffle" in start or "u_shuffle" in end),
    ("check-node datapath", lambda launch, capture, start, end: ".u_cnu." in end),
)


def is_port(name):
    # A port of the level, or a port of ldpc_core seen from the top (u_core/NAME)
    return re.fullmatch(r"(u_core/)?\w+(\[\d+\])?", name) is not None


def unit(name):
    parts = re.split(r"[./]", name)
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--paths", type=int, default=3)
    args = parser.parse_args()
    rows = []
    with open(args.report) as handle:
        header = handle.readline()
        if not header.split()[:3] == ["slack", "launch", "capture"]:
            print(f"FAIL {args.report}: not a list of failing endpoints")
            return 1
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 5:
                print(f"FAIL {args.report} line {number}: {len(fields)} fields")
                return 1
            rows.append((float(fields[0]), *fields[1:]))
    classes = {}
    for slack, launch, capture, start, end in rows:
        name = next((title for title, test in CLASSES if test(launch, capture, start, end)), None)
        if name is None:
            name = f"other: {unit(end)}"
        classes.setdefault(name, []).append((slack, start, end))
    print(f"{len(rows)} failing endpoints in {args.report}")
    for name, members in sorted(classes.items(), key=lambda item: min(m[0] for m in item[1])):
        members.sort()
        print(f"{name}: {len(members)} ends, worst {members[0][0]:+.3f} ns")
        for slack, start, end in members[:args.paths]:
            print(f"    {slack:+.3f}  {start}  ->  {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
