#!/usr/bin/env python3
"""Writes the 6.0 ns grade's design descriptions from the 150 MHz ones.

designs/lawsonite_ldpc_6ns.json comes from design.json and
designs/ldpc_core_6ns.json from designs/ldpc_core.json. Each differs from its
source only in the clocks' periods (clk 6.0 ns, aclk 12.0 ns), the flow's
functional constraints and the bench's runs, each of which gains
+period_ns=6.0 so that the bench clocks at the grade's period. Both are
generated files: edit the sources and run this script, never the outputs.
With --check it writes nothing and fails if a committed output differs from
what it would write.
"""
import argparse
import json
import sys

GRADE_PERIODS = {"clk": 6.0, "aclk": 12.0}
PERIOD_PLUSARG = "+period_ns=6.0"
PAIRS = [
    ("design.json", "designs/lawsonite_ldpc_6ns.json",
     "constraints/lawsonite_ldpc.func.sdc", "constraints/lawsonite_ldpc_6ns.func.sdc"),
    ("designs/ldpc_core.json", "designs/ldpc_core_6ns.json",
     "constraints/ldpc_core.func.sdc", "constraints/ldpc_core_6ns.func.sdc"),
]


def grade(design, sdc_from, sdc_to):
    out = json.loads(json.dumps(design))
    seen = set()
    for clock in out["clocks"]:
        port = clock["port"]
        if port not in GRADE_PERIODS:
            raise SystemExit(f"clock {port} has no period at the grade")
        clock["period_ns"] = GRADE_PERIODS[port]
        clock["target_ns"] = GRADE_PERIODS[port]
        seen.add(port)
    if "clk" not in seen:
        raise SystemExit("no clk among the clocks")
    runs = out["bench"]["plusargs"]
    if not runs:
        raise SystemExit("the bench has no runs")
    for i, run in enumerate(runs):
        if "period_ns" in run:
            raise SystemExit(f"run {i} already sets a period: {run}")
        runs[i] = f"{run} {PERIOD_PLUSARG}"
    sdcs = out["flow"]["sdc"]
    if sdcs != [sdc_from]:
        raise SystemExit(f"flow constraints {sdcs}, expected [{sdc_from}]")
    out["flow"]["sdc"] = [sdc_to]
    return json.dumps(out, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()
    failed = False
    for source, target, sdc_from, sdc_to in PAIRS:
        with open(f"{args.root}/{source}") as handle:
            text = grade(json.load(handle), sdc_from, sdc_to)
        path = f"{args.root}/{target}"
        if args.check:
            try:
                with open(path) as handle:
                    committed = handle.read()
            except OSError as error:
                print(f"FAIL {target}: {error}")
                failed = True
                continue
            if committed != text:
                print(f"FAIL {target} differs from what {source} gives")
                failed = True
            else:
                print(f"PASS {target} equals what {source} gives")
        else:
            with open(path, "w") as handle:
                handle.write(text)
            print(f"wrote {target}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
