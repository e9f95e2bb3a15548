#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("ldpc_core", "ldpc_core_6ns", "lawsonite_ldpc", "lawsonite_ldpc_6ns")
SUMMARY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "signoff_summary.py")


# COPIES
def copy_inputs(args, folder):
    shutil.rmtree(folder, ignore_errors=True)
    for level in LEVELS:
        os.makedirs(os.path.join(folder, "runs", level))
        report = os.path.join(args.runs, level, "report.json")
        if os.path.isfile(report):
            shutil.copy(report, os.path.join(folder, "runs", level))
    shutil.copytree(args.steps, os.path.join(folder, "steps"))
    shutil.copy(args.pending, os.path.join(folder, "pending"))


def summarize(folder):
    result = subprocess.run([sys.executable, SUMMARY, "--runs", os.path.join(folder, "runs"),
                             "--steps", os.path.join(folder, "steps"), "--pending", os.path.join(folder, "pending"),
                             "--out", os.path.join(folder, "summary.txt")], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edit_report(folder, level, change):
    path = os.path.join(folder, "runs", level, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    change(report)
    with open(path, "w") as handle:
        json.dump(report, handle)


def edit_step(folder, name, suffix, change):
    path = os.path.join(folder, "steps", name + suffix)
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(change(text))


# FAULTS
def block_fails(folder):
    edit_report(folder, "ldpc_core", lambda report: report.update(verdict="FAIL"))
    edit_step(folder, "ldpc_core", ".log",
              lambda text: re.sub(r"^SIGNOFF \w+ .*$", "SIGNOFF FAIL ldpc_core: 27 passed; failed: drc", text,
                                  flags=re.M))
    edit_step(folder, "ldpc_core", ".rc", lambda text: "1\n")


def block_cut_short(folder):
    edit_step(folder, "ldpc_core", ".log", lambda text: re.sub(r"^SIGNOFF .*\n?", "", text, flags=re.M))


def verdicts_disagree(folder):
    edit_report(folder, "ldpc_core", lambda report: report.update(verdict="FAIL"))


def stale_report(folder):
    def change(report):
        first = sorted(report["inputs"])[0]
        report["inputs"][first] = "0" * 64
    edit_report(folder, "ldpc_core", change)


def top_without_power(folder):
    edit_report(folder, "lawsonite_ldpc", lambda report: report["checks"].pop("power"))


def top_without_figures(folder):
    edit_report(folder, "lawsonite_ldpc", lambda report: report.pop("figures"))


def setup_open_unlisted(folder):
    def change(report):
        slack = report["checks"]["slack"]
        slack["status"] = "open"
        next(item for item in slack["items"] if item["name"].startswith("setup/"))["status"] = "fail"
    edit_report(folder, "lawsonite_ldpc", change)


# Under --release sign-off fails an item that a pending row covers instead of
# leaving it open. The planted row is new, so the undoctored copy cannot show it.
def release_fails_pending_row(folder):
    with open(os.path.join(folder, "pending"), "a") as handle:
        handle.write("lawsonite_ldpc:ir:drop/VDD  planted: failed by the release bars\n")

    def change(report):
        report.update(verdict="FAIL", release=True)
        report["checks"]["ir"]["status"] = "fail"
        next(item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD")["status"] = "fail"
    edit_report(folder, "lawsonite_ldpc", change)
    edit_step(folder, "lawsonite_ldpc", ".log",
              lambda text: re.sub(r"^SIGNOFF \w+ .*$", "SIGNOFF FAIL lawsonite_ldpc (not signed off): 30 passed; "
                                  "failed: ir", text, flags=re.M))
    edit_step(folder, "lawsonite_ldpc", ".rc", lambda text: "1\n")


def own_check_fails(folder):
    edit_step(folder, "scan_shift", ".rc", lambda text: "2\n")


def own_check_not_run(folder):
    os.remove(os.path.join(folder, "steps", "flat_timing.rc"))


def grade_block_fails(folder):
    edit_report(folder, "ldpc_core_6ns", lambda report: report.update(verdict="FAIL"))
    edit_step(folder, "ldpc_core_6ns", ".log",
              lambda text: re.sub(r"^SIGNOFF \w+ .*$", "SIGNOFF FAIL ldpc_core_6ns: 28 passed; failed: slack", text,
                                  flags=re.M))
    edit_step(folder, "ldpc_core_6ns", ".rc", lambda text: "1\n")


def grade_check_not_run(folder):
    os.remove(os.path.join(folder, "steps", "sram_timing_6ns.rc"))


FAULTS = (
    ("block sign-off fails", block_fails, r"^ldpc_core sign-off +FAIL +SIGNOFF FAIL"),
    ("block run cut short", block_cut_short, r"^ldpc_core sign-off +FAIL +no verdict line"),
    ("log and report disagree", verdicts_disagree, r"^ldpc_core sign-off +FAIL +.*report\.json says FAIL"),
    ("report of an earlier build", stale_report, r"^ldpc_core sign-off +FAIL +.*inputs changed since the run"),
    ("top report without power", top_without_power, r"^lawsonite_ldpc power +FAIL +no power check"),
    ("top report without figures", top_without_figures, r"^lawsonite_ldpc sign-off +FAIL +.*has no figures"),
    ("setup open with no pending row", setup_open_unlisted, r"^lawsonite_ldpc setup +FAIL +.*no pending row"),
    ("pending row failed under the release bars", release_fails_pending_row,
     r"^pending rows whose items sign-off failed rather than left open: .*lawsonite_ldpc:ir:drop/VDD(,|$)"),
    ("own check fails", own_check_fails, r"^own scan-shift +FAIL +exit 2"),
    ("own check not run", own_check_not_run, r"^own flat-timing 150mhz +NOT RUN"),
    ("grade's block sign-off fails", grade_block_fails, r"^ldpc_core_6ns sign-off +FAIL +SIGNOFF FAIL"),
    ("grade's own check not run", grade_check_not_run, r"^own sram-timing 6ns +NOT RUN"),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True)
    parser.add_argument("--steps", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--scratch", required=True)
    args = parser.parse_args()

    # A fault counts only where the summary fails and names the planted cause,
    # which the undoctored copy must not show already.
    base = os.path.join(args.scratch, "base")
    copy_inputs(args, base)
    _, clean = summarize(base)
    missed = 0
    for index, (name, plant, expect) in enumerate(FAULTS):
        folder = os.path.join(args.scratch, f"fault{index}")
        copy_inputs(args, folder)
        try:
            plant(folder)
        except (OSError, KeyError, ValueError, StopIteration) as error:
            print(f"MISSED  {name}: could not plant the fault ({error!r})")
            missed += 1
            continue
        status, output = summarize(folder)
        found = re.search(expect, output, re.M)
        if re.search(expect, clean, re.M):
            print(f"MISSED  {name}: the undoctored copy already shows it")
            missed += 1
        elif status == 0:
            print(f"MISSED  {name}: the summary exited 0")
            missed += 1
        elif not found:
            print(f"MISSED  {name}: no line matching '{expect}'")
            missed += 1
        else:
            print(f"caught  {name}: {' '.join(found.group(0).split())}")
    print(f"summary faults: {len(FAULTS) - missed} of {len(FAULTS)} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
