#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# The ring loads only on product_valid_q, so holding it low while half_q is set
# drops every update of symbols 60 to 119 of each lane (column blocks 1, 3, 5).
FAULT_FILE = "ldpc_syndrome.v"
FAULT_FROM = "product_valid_q <= update & !clear;"
FAULT_TO = "product_valid_q <= update & !clear & !half_q;"

RUN_SECONDS = 120


def sim_models():
    # The SRAMs run on the project's model, as in the bench and sign-off, so
    # that the bench's fault runs can plant their cells.
    models = [os.path.join(ROOT, "sim", "sram", "ldpc_sram_models.sv"),
              os.path.join(ROOT, "tests", "unit", "common", "clock_gate_cell.v")]
    for model in models:
        if not os.path.isfile(model):
            sys.exit("FAIL model missing: %s" % model)
    return models


def copy_rtl(design, target, plant):
    rtl = os.path.join(ROOT, "rtl")
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for name in sorted(os.listdir(rtl)):
        if name.endswith((".v", ".vh", ".sv")):
            shutil.copy(os.path.join(rtl, name), target)
    for path in design["files"]:
        if not os.path.isfile(os.path.join(target, os.path.basename(path))):
            sys.exit("FAIL RTL file missing: %s" % path)
    if not plant:
        return
    path = os.path.join(target, FAULT_FILE)
    with open(path) as source:
        text = source.read()
    if text.count(FAULT_FROM) != 1:
        sys.exit("FAIL the fault site occurs %d times in %s, expected once" % (text.count(FAULT_FROM), FAULT_FILE))
    with open(path, "w") as source:
        source.write(text.replace(FAULT_FROM, FAULT_TO))
    print("planted in %s: %s" % (FAULT_FILE, FAULT_TO))


def build(design, rtl, folder):
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "-I" + rtl, "--top-module", bench["top"], "--Mdir", os.path.join(folder, "obj"), "-o", "bench"]
    command += sim_models()
    command += [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]
    command += [os.path.join(ROOT, path) for path in bench["files"]]
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        started = time.time()
        status = subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        sys.exit("FAIL build in %s, see %s/build.log" % (folder, folder))
    return time.time() - started


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def verdict(log_path, status):
    # Verilator's closing report starts each line with "- " and follows BENCH PASS.
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log if line.strip() and not line.startswith("- ")]
    if status is None:
        return "time-out", lines
    if any(line == "BENCH FAIL" or line.startswith("%Error") or "Assertion failed" in line for line in lines):
        return "fail", lines
    if status != 0:
        return "crash", lines
    if not lines or lines[-1] != "BENCH PASS":
        return "no result", lines
    return "pass", lines


def run(design, folder, plusargs, period):
    name = run_name(plusargs)
    log_path = os.path.join(folder, name + ".log")
    command = [os.path.join(folder, "obj", "bench")] + plusargs.split() + ["+period_ns=%s" % period]
    with open(log_path, "w") as log:
        started = time.time()
        try:
            status = subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            status = None
        seconds = time.time() - started
    result, lines = verdict(log_path, status)
    first_error = next((line for line in lines if line.startswith("ERROR")), "")
    return {"run": name, "result": result, "seconds": seconds, "error": first_error}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="scratch folder, under build/ or outside the repository")
    parser.add_argument("--runs", nargs="*", help="run names (test=...) to keep, default all of design.json")
    parser.add_argument("--expect", nargs="*", default=[], help="runs that must catch the fault")
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    plusargs = design["bench"]["plusargs"]
    if arguments.runs:
        plusargs = [entry for entry in plusargs if run_name(entry) in arguments.runs]
        if len(plusargs) != len(arguments.runs):
            sys.exit("FAIL unknown run among %s" % " ".join(arguments.runs))
    names = [run_name(entry) for entry in plusargs]
    unknown = [name for name in arguments.expect if name not in names]
    if unknown:
        sys.exit("FAIL expected run %s is not among the runs" % ", ".join(unknown))
    period = design["clocks"][0]["period_ns"]
    build_root = os.path.abspath(arguments.build)
    inside = build_root == ROOT or build_root.startswith(ROOT + os.sep)
    if inside and not build_root.startswith(os.path.join(ROOT, "build") + os.sep):
        sys.exit("FAIL the scratch folder must lie under build/ or outside the repository")

    # BUILDS
    results = {}
    for variant, plant in (("clean", False), ("fault", True)):
        folder = os.path.join(build_root, variant)
        os.makedirs(folder, exist_ok=True)
        copy_rtl(design, os.path.join(folder, "rtl"), plant)
        seconds = build(design, os.path.join(folder, "rtl"), folder)
        print("built %s bench in %.0f s" % (variant, seconds))

    # RUNS
    # One run at a time, so that each time is the run's own.
    for variant in ("clean", "fault"):
        folder = os.path.join(build_root, variant)
        results[variant] = [run(design, folder, entry, period) for entry in plusargs]

    # REPORT
    rows = []
    print("")
    print("%-22s %-10s %8s   %-10s %8s   %s" % ("run", "clean", "seconds", "fault", "seconds", "fault"))
    for clean, fault in zip(results["clean"], results["fault"]):
        caught = "caught" if fault["result"] != "pass" else "not caught"
        print("%-22s %-10s %8.1f   %-10s %8.1f   %s" % (clean["run"], clean["result"], clean["seconds"],
                                                       fault["result"], fault["seconds"], caught))
        rows.append((clean["run"], clean["result"], "%.1f" % clean["seconds"],
                     fault["result"], "%.1f" % fault["seconds"], caught, fault["error"]))
    total_clean = sum(entry["seconds"] for entry in results["clean"])
    total_fault = sum(entry["seconds"] for entry in results["fault"])
    print("%-22s %-10s %8.1f   %-10s %8.1f" % ("total", "", total_clean, "", total_fault))
    with open(os.path.join(build_root, "results.tsv"), "w") as table:
        table.write("# generated by tests/syndrome_fault/run_trial.py\n")
        table.write("run\tclean\tclean_s\tfault\tfault_s\tverdict\tfirst_error\n")
        for row in rows:
            table.write("\t".join(row) + "\n")

    catching = [entry["run"] for entry in results["fault"] if entry["result"] != "pass"]
    failing = [entry["run"] for entry in results["clean"] if entry["result"] != "pass"]
    print("")
    for entry in results["fault"]:
        if entry["error"]:
            print("%s on the fault: %s" % (entry["run"], entry["error"]))
    status = 0
    if failing:
        print("FAIL the clean RTL fails %s" % ", ".join(failing))
        status = 1
    if not catching:
        print("FAIL no run catches the syndrome fault")
        status = 1
    missed = [name for name in arguments.expect if name not in catching]
    if missed:
        print("FAIL the fault is not caught by %s" % ", ".join(missed))
        status = 1
    if status == 0:
        print("PASS clean RTL passes all %d runs, the fault is caught by %s" % (len(plusargs), ", ".join(catching)))
    return status


if __name__ == "__main__":
    sys.exit(main())
