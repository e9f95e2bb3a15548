#!/usr/bin/env python3
"""Worst flat paths beside each level's own sign-off slack at the same endpoint.

Reads a flat timing report of make flat-timing (MODE_CORNER_paths.rpt) and the
sta.tsv of each level's sign-off run at that corner, and prints one row per
path: startpoint, endpoint, flat slack, and the slack that the endpoint's own
level reports (ldpc_core for endpoints inside u_core, the top for the rest).
A path whose endpoint is missing from its level's table, or a report without
paths, is an error.
"""
import argparse
import re
import sys


def flat_paths(path):
    """(startpoint, endpoint, slack) of each path in a report_checks report."""
    paths = []
    start = end = None
    with open(path) as report:
        for line in report:
            match = re.match(r"Startpoint: (\S+)", line)
            if match:
                start = match.group(1)
                continue
            match = re.match(r"Endpoint: (\S+)", line)
            if match:
                end = match.group(1)
                continue
            match = re.match(r"\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if start is None or end is None:
                    raise ValueError(f"{path}: a slack without its start and end")
                paths.append((start, end, float(match.group(1))))
                start = end = None
    if not paths:
        raise ValueError(f"{path}: no path")
    return paths


def level_slacks(path, delay):
    """Least slack at each endpoint pin in a sign-off sta.tsv, for max or min paths."""
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[0] != "slack" or fields[1] != delay:
                continue
            endpoint = fields[5]
            value = float(fields[4])
            if endpoint not in slacks or value < slacks[endpoint]:
                slacks[endpoint] = value
    if not slacks:
        raise ValueError(f"{path}: no {delay} slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", required=True, help="flat timing MODE_CORNER_paths.rpt")
    parser.add_argument("--core", required=True, help="ldpc_core sign-off sta.tsv at the same corner")
    parser.add_argument("--top", required=True, help="top sign-off sta.tsv at the same corner")
    parser.add_argument("--delay", choices=["max", "min"], required=True)
    parser.add_argument("--count", type=int, default=5, help="worst paths over all groups")
    parser.add_argument("--ends", choices=["all", "top", "ldpc_core"], default="all",
                        help="only paths that end at this level")
    args = parser.parse_args()

    try:
        paths = sorted(flat_paths(args.flat), key=lambda path: path[2])
        if args.ends != "all":
            paths = [path for path in paths if path[1].startswith("u_core/") == (args.ends == "ldpc_core")]
        paths = paths[:args.count]
        core = level_slacks(args.core, args.delay)
        top = level_slacks(args.top, args.delay)
    except (OSError, ValueError) as error:
        print(f"Error: {error}")
        return 1

    # Endpoint pins from the report's path lines: the last pin before the
    # required time, of the endpoint's cell
    pins = {}
    with open(args.flat) as report:
        text = report.read()
    for block in text.split("Startpoint: ")[1:]:
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        arrival = block.split("data arrival time")[0]
        found = re.findall(r"[v^] (" + re.escape(end) + r"(?:/\w+)?) \(", arrival)
        if found:
            pins[end] = found[-1]

    status = 0
    print(f"{'startpoint':<64} {'endpoint':<64} {'flat':>7} {'level':>7}  level")
    for start, end, slack in paths:
        pin = pins.get(end)
        if pin is None:
            print(f"Error: no endpoint pin for {end}")
            return 1
        if pin.startswith("u_core/"):
            level, name, table = "ldpc_core", pin[len("u_core/"):], core
        else:
            level, name, table = "top", pin, top
        if name not in table:
            print(f"{start:<64} {end:<64} {slack:7.3f} {'-':>7}  {level} (endpoint not in its table)")
            status = 1
            continue
        print(f"{start:<64} {end:<64} {slack:7.3f} {table[name]:7.3f}  {level}")
    return status


if __name__ == "__main__":
    sys.exit(main())
