#!/usr/bin/env python3
"""Print each port group's side, layers and span from a level's pin table."""
import argparse
import csv
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    args = parser.parse_args()
    with open(args.table) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    signals = [row for row in rows if row["use"] == "signal"]

    # Bus bits together, each port on its own
    groups = {}
    for row in signals:
        name = re.sub(r"\[\d+\]$", "", row["port"])
        groups.setdefault((name, row["side"]), []).append(row)
    for (name, side), members in sorted(groups.items()):
        axis = "y" if side in ("west", "east") else "x"
        values = sorted(float(row[axis]) for row in members)
        layers = ",".join(sorted({row["layer"] for row in members}))
        print(f"{name:16s} {side:6s} {layers:14s} {len(members):4d}  {axis} {values[0]:8.1f} to {values[-1]:8.1f}")

    # Runs of neighbouring pins within a group, split where the gap passes 20 um
    print()
    for (name, side), members in sorted(groups.items()):
        if len(members) < 2:
            continue
        axis = "y" if side in ("west", "east") else "x"
        values = sorted(float(row[axis]) for row in members)
        runs = [[values[0], values[0]]]
        for value in values[1:]:
            if value - runs[-1][1] > 20.0:
                runs.append([value, value])
            else:
                runs[-1][1] = value
        print(f"{name:16s} " + ", ".join(f"{low:.1f} to {high:.1f}" for low, high in runs))


if __name__ == "__main__":
    main()
