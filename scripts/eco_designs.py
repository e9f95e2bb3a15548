#!/usr/bin/env python3
"""Writes the design descriptions of release 1.5.1's ECO from the frozen ones.

eco/design.json comes from design.json and eco/designs/NAME.json from
designs/NAME.json. Each names the patched copies under build/eco/src in
place of rtl/, tb/ and model/, and the bench runs that the ECO's bench
patch adds a second test to. --check compares the committed files instead.
"""
import argparse
import json
import os
import sys

PAIRS = (
    ("design.json", "eco/design.json"),
    ("designs/ldpc_core.json", "eco/designs/ldpc_core.json"),
    ("designs/ldpc_core_6ns.json", "eco/designs/ldpc_core_6ns.json"),
    ("designs/lawsonite_ldpc_6ns.json", "eco/designs/lawsonite_ldpc_6ns.json"),
)
COPIES = ("rtl/", "tb/", "model/")
COPY_ROOT = "build/eco/src/"
SECOND_TESTS = {"+test=converge": "+test=converge +then=limit_zero",
                "+test=uncorrected": "+test=uncorrected +then=irq_uncorrected"}


def copied(value):
    if isinstance(value, str):
        if value.startswith(COPIES) or value in ("rtl", "tb", "model"):
            return COPY_ROOT + value
        return value
    if isinstance(value, list):
        return [copied(item) for item in value]
    if isinstance(value, dict):
        return {key: copied(item) for key, item in value.items()}
    return value


def eco_design(design):
    out = {}
    for key, value in design.items():
        out[key] = value if key in ("spec", "lineage", "flow") else copied(value)
    bench = out["bench"]
    found = set()
    plusargs = []
    for entry in bench["plusargs"]:
        words = entry.split()
        if words and words[0] in SECOND_TESTS:
            found.add(words[0])
            entry = " ".join([SECOND_TESTS[words[0]]] + words[1:])
        plusargs.append(entry)
    if found != set(SECOND_TESTS):
        raise ValueError("runs %s not found in the bench's plusargs" % sorted(set(SECOND_TESTS) - found))
    bench["plusargs"] = plusargs
    return json.dumps(out, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--root", default=".")
    arguments = parser.parse_args()

    stale = []
    for source, target in PAIRS:
        try:
            with open(os.path.join(arguments.root, source)) as text:
                content = eco_design(json.load(text))
        except (OSError, ValueError, KeyError) as error:
            print("FAIL %s: %s" % (source, error))
            return 2
        path = os.path.join(arguments.root, target)
        if arguments.check:
            try:
                current = open(path).read()
            except OSError:
                current = None
            if current != content:
                stale.append(target)
            continue
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as output:
            output.write(content)
    if arguments.check:
        for target in stale:
            print("FAIL %s is not what scripts/eco_designs.py writes" % target)
        if not stale:
            print("PASS %d ECO design descriptions are current" % len(PAIRS))
        return 1 if stale else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
