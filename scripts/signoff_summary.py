#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import time

# One sign-off run for each level and grade: 150 MHz (the level's name) and
# the 6.0 ns grade (the name with _6ns)
LEVELS = ("ldpc_core", "ldpc_core_6ns", "lawsonite_ldpc", "lawsonite_ldpc_6ns")
GRADES = (("", "150mhz"), ("_6ns", "6ns"))
VERDICT_LINE = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b.*$", re.M)
REPORT_KEYS = ("name", "verdict", "not_run", "figures", "checks", "inputs")
CLASS_ORDER = ("function", "logic", "layout", "decks", "timing", "project")
SLACK = re.compile(r"^(-?\d+(?:\.\d*)?(?:e[-+]?\d+)?) ns\b")
DROP = re.compile(r"^(\d+(?:\.\d*)?(?:e[-+]?\d+)?) % \(at most ([\d.]+)\), ([\d.]+) mV")


class Row:
    def __init__(self, name, verdict, figure, keys=(), failing=()):
        self.name = name
        self.verdict = verdict
        self.figure = figure
        self.keys = list(keys)
        self.failing = list(failing)


# PENDING LIST
def read_pending(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                rows.append(line.split()[0])
    return rows


def pending_keys(pending, name, check, item):
    keys = []
    for key in pending:
        parts = key.split(":", 2)
        if len(parts) < 2 or parts[1] != check:
            continue
        if not (fnmatch.fnmatchcase(name, parts[0]) or name.startswith(parts[0] + "-")):
            continue
        if len(parts) == 3 and not fnmatch.fnmatchcase(item, parts[2]):
            continue
        keys.append(key)
    return keys


# CHECK CLASSES
# The class of each check is taken from the sign-off command's own list, so
# that a check added to it lands in its class here without an edit.
def read_classes():
    result = subprocess.run(["signoff", "help", "checks"], capture_output=True, text=True, timeout=60)
    classes = {}
    section = None
    for line in result.stdout.splitlines():
        if re.match(r"^\S.*:$", line):
            section = line[:-1]
            continue
        match = re.match(r"^\s+(\w+)\s+\((\w+)\)", line)
        if section == "block" and match:
            classes[match.group(1)] = match.group(2)
    if result.returncode != 0 or not classes:
        raise RuntimeError("signoff help checks gave no check classes")
    return classes


# VERDICT OF A GROUP OF CHECKS
# A check that signoff left open passes here only while every failing item
# under it still has a row in signoff/pending. With only, the verdict is that
# of the items it selects. Under --release sign-off fails the items that a
# pending row covers instead of leaving them open, so those rows are returned
# as failing, not as rows with nothing under them.
def judge(name, checks, pending, only=None):
    failed, opened, keys, failing = [], [], [], []
    for check, body in checks:
        status = body.get("status")
        items = [item for item in body.get("items", []) if only is None or only(item.get("name", ""))]
        bad = [item for item in items if item.get("status") not in ("pass", "n/a")]
        if (only is None and status in ("pass", "n/a")) or (only is not None and not bad):
            continue
        if status != "open":
            failed.append(check if only is None else ", ".join(item.get("name", "") for item in bad))
            for item in bad:
                found = pending_keys(pending, name, check, item.get("name", ""))
                failing.extend(key for key in found if key not in failing)
            continue
        if not bad:
            failed.append(f"{check} open with no failing item")
        for item in bad:
            found = pending_keys(pending, name, check, item.get("name", ""))
            if item.get("status") == "fail" and found:
                keys.extend(key for key in found if key not in keys)
                opened.append(check)
            else:
                failed.append(f"{check}:{item.get('name')} open with no pending row")
    if failed:
        return "FAIL", failed, [], failing
    if opened:
        return "OPEN", sorted(set(opened)), keys, []
    return "PASS", [], [], []


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_step(steps, name):
    log_path = os.path.join(steps, name + ".log")
    rc_path = os.path.join(steps, name + ".rc")
    log = open(log_path, errors="replace").read() if os.path.isfile(log_path) else None
    rc = None
    if os.path.isfile(rc_path):
        text = open(rc_path).read().strip()
        rc = int(text) if re.fullmatch(r"-?\d+", text) else text
    return rc, log


def not_started(log):
    reason = re.search(r"^not started: .*$", log, re.M)
    return reason.group(0) if reason else f"no exit code recorded, the log ends: {last_line(log)}"


def last_line(log):
    lines = [line for line in (log or "").splitlines() if line.strip() and not line.startswith("make")]
    return lines[-1].strip() if lines else "empty log"


# SIGN-OFF RUN OF ONE LEVEL
def level_rows(level, runs, steps, pending, classes):
    class_names = [name for name in CLASS_ORDER if name in classes.values()]
    class_names += [name for name in dict.fromkeys(classes.values()) if name not in class_names]
    details = [f"{name} checks" for name in class_names] + ["setup", "hold", "power", "IR drop"]

    def give_up(verdict, figure, detail):
        return [Row(f"{level} sign-off", verdict, figure)] + [Row(f"{level} {name}", verdict, detail)
                                                              for name in details], False

    rc, log = read_step(steps, level)
    if log is None:
        return give_up("NOT RUN", f"no log in {steps}", "no sign-off log")
    if rc is None:
        return give_up("NOT RUN", not_started(log), "the run was not started")
    found = [match.group(0).strip() for match in VERDICT_LINE.finditer(log)]
    if not found:
        return give_up("FAIL", f"no verdict line in the log (exit {rc}), last: {last_line(log)}",
                       "the run gave no verdict")
    verdict_line = found[-1]
    verdict = VERDICT_LINE.match(verdict_line).group(1)

    path = os.path.join(runs, level, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return give_up("FAIL", f"{verdict_line}; report not read: {error}", "no report")
    missing = [key for key in REPORT_KEYS if key not in report]
    if missing:
        return give_up("FAIL", f"{verdict_line}; the report has no {', '.join(missing)}", "report incomplete")

    # A report that is not this run's, or not of what is built now, is never read as a pass.
    problems = []
    if report["name"] != level:
        problems.append(f"the report is of {report['name']}")
    if report["verdict"] != verdict:
        problems.append(f"report.json says {report['verdict']}")
    if rc != {"PASS": 0, "OPEN": 0, "PARTIAL": 0, "FAIL": 1, "ERROR": 2}[verdict]:
        problems.append(f"exit {rc}")
    changed = [name for name, sha in report["inputs"].items() if not os.path.isfile(name) or digest(name) != sha]
    if changed:
        problems.append(f"{len(changed)} inputs changed since the run, first {changed[0]}")
    if problems:
        return give_up("FAIL", f"{verdict_line}; {'; '.join(problems)}", "report not of this run or build")

    checks = report["checks"]
    rows = []
    if verdict == "PASS":
        rows.append(Row(f"{level} sign-off", "PASS", verdict_line))
    elif verdict == "OPEN":
        open_checks = [(name, body) for name, body in checks.items() if body.get("status") == "open"]
        state, named, keys, failing = judge(level, open_checks, pending)
        if not open_checks:
            state, named = "FAIL", ["no check is open in the report"]
        rows.append(Row(f"{level} sign-off", state,
                        verdict_line if state == "OPEN" else f"{verdict_line}; {', '.join(named)}", keys, failing))
    else:
        rows.append(Row(f"{level} sign-off", "FAIL", verdict_line))

    # CHECKS BY CLASS
    absent = [name for name in classes if name not in checks]
    for class_name in class_names:
        members = [(name, checks[name]) for name in classes if classes[name] == class_name and name in checks]
        state, named, keys, failing = judge(level, members, pending)
        passed = [name for name, body in members if body.get("status") == "pass"]
        not_applicable = [name for name, body in members if body.get("status") == "n/a"]
        parts = [f"{len(passed)} passed"]
        if not_applicable:
            parts.append(f"{len(not_applicable)} n/a ({', '.join(not_applicable)})")
        if state != "PASS":
            parts.append(f"{'open' if state == 'OPEN' else 'failed'}: {', '.join(named)}")
        lost = [name for name in absent if classes[name] == class_name]
        if lost:
            state = "FAIL"
            parts.append(f"missing from the report: {', '.join(lost)}")
        rows.append(Row(f"{level} {class_name} checks", state, ", ".join(parts), keys, failing))
    extra = [name for name in checks if name not in classes]
    if extra:
        state, named, keys, failing = judge(level, [(name, checks[name]) for name in extra], pending)
        figure = f"{len(extra)} of no known class ({', '.join(extra)})"
        rows.append(Row(f"{level} other checks", state,
                        figure + (f", {'open' if state == 'OPEN' else 'failed'}: {', '.join(named)}"
                                  if state != "PASS" else ""), keys, failing))

    # TIMING
    for kind in ("setup", "hold"):
        name = f"{level} {kind}"
        if "slack" not in checks:
            rows.append(Row(name, "FAIL", "no slack check in the report"))
            continue
        items = [item for item in checks["slack"].get("items", []) if item.get("name", "").startswith(kind + "/")]
        slacks = [(SLACK.match(item.get("text", "")), item) for item in items]
        unread = [item["name"] for match, item in slacks if match is None]
        if not items or unread:
            rows.append(Row(name, "FAIL", f"no {kind} item in the slack check" if not items
                            else f"slack not read from {unread[0]}"))
            continue
        worst, item = min(((float(match.group(1)), item) for match, item in slacks), key=lambda pair: pair[0])
        _, mode, corner = item["name"].split("/", 2)
        state, named, keys, failing = judge(level, [("slack", checks["slack"])], pending,
                                            only=lambda text, kind=kind: text.startswith(kind + "/"))
        figure = f"{worst:+.3f} ns, {mode} at {corner}, worst of {len(items)} modes and corners"
        rows.append(Row(name, state, figure + (f", failed: {', '.join(named)}" if state == "FAIL" else ""),
                        keys, failing))

    # POWER
    name = f"{level} power"
    power = report["figures"].get("power_mw")
    if "power" not in checks:
        rows.append(Row(name, "FAIL", "no power check in the report"))
    elif power is None:
        rows.append(Row(name, "FAIL", "no power_mw figure in the report"))
    else:
        state, named, keys, failing = judge(level, [("power", checks["power"])], pending)
        total = [item.get("text", "") for item in checks["power"].get("items", []) if item.get("name") == "total"]
        run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total[0]) if total else None
        figure = f"{power:.1f} mW" + (f" on {run.group(1)}, {run.group(2)} at {run.group(3)}" if run else "")
        rows.append(Row(name, state, figure + (f", failed: {', '.join(named)}" if state == "FAIL" else ""),
                        keys, failing))

    # IR DROP
    name = f"{level} IR drop"
    items = [item for item in checks.get("ir", {}).get("items", []) if item.get("name", "").startswith("drop/")]
    drops = [(DROP.match(item.get("text", "")), item) for item in items]
    unread = [item["name"] for match, item in drops if match is None]
    if "ir" not in checks:
        rows.append(Row(name, "FAIL", "no ir check in the report"))
    elif not items or unread:
        rows.append(Row(name, "FAIL", "no drop item in the ir check" if not items
                        else f"drop not read from {unread[0]}"))
    else:
        state, named, keys, failing = judge(level, [("ir", checks["ir"])], pending)
        limits = {match.group(2) for match, _ in drops}
        figure = ", ".join(f"{item['name'][5:]} {float(match.group(1)):.3g} %"
                           + ("" if len(limits) == 1 else f" (at most {match.group(2)} %)") for match, item in drops)
        figure += f" (at most {limits.pop()} %)" if len(limits) == 1 else ""
        rows.append(Row(name, state, figure + (f", failed: {', '.join(named)}" if state == "FAIL" else ""),
                        keys, failing))
    return rows, True


# OWN CHECKS
def scan_shift(log):
    chains = re.findall(r"^chain\s+\d+:\s+(\d+) flops, \d+ bits compared, (\d+) wrong", log, re.M)
    if not chains:
        return None, "no chain line in the log"
    if not re.search(r"^scan shift: every chain passes, and a cut chain fails$", log, re.M):
        return None, "no pass line in the log"
    flops = sum(int(flops) for flops, _ in chains)
    wrong = sum(int(wrong) for _, wrong in chains)
    return wrong == 0, f"{len(chains)} chains, {flops} flops, {wrong} wrong bits, and a cut chain fails"


def decoder_off(log):
    cycles = re.search(r"^(\d+) clk cycles checked for unknown values$", log, re.M)
    frames = re.findall(r"^frame \d+ decoded", log, re.M)
    if not cycles or not re.search(r"^decoder off: no unknown output", log, re.M):
        return None, "no pass line in the log"
    return True, (f"{cycles.group(1)} clk cycles with no unknown, {len(frames)} frames decoded, "
                  f"and a missing isolation fails")


def bist_netlist(log):
    ended = re.search(r"^BIST ended (\d+) clk cycles after the request, STATUS (\S+)$", log, re.M)
    if not ended or not re.search(r"^memory BIST: pass on the netlist", log, re.M):
        return None, "no pass line in the log"
    return True, f"pass {ended.group(1)} clk cycles after the request, and a defective macro fails"


def flat_timing(log):
    runs = re.findall(r"^flat (\S+)\s+(\S+)\s+(setup|hold)\s+worst\s+(-?\d+\.\d+) ns\s+failing\s+(\d+)", log, re.M)
    setup = [run for run in runs if run[2] == "setup"]
    hold = [run for run in runs if run[2] == "hold"]
    if not setup or not hold:
        return None, "no setup and hold lines in the log"
    worst_setup = min(setup, key=lambda run: float(run[3]))
    worst_hold = min(hold, key=lambda run: float(run[3]))
    failing = sum(int(run[4]) for run in runs)
    errors = re.findall(r"^Error.*$", log, re.M)
    passed = failing == 0 and not errors and min(float(run[3]) for run in runs) >= 0.0
    figure = (f"setup {float(worst_setup[3]):+.3f} ns ({worst_setup[0]} at {worst_setup[1]}), "
              f"hold {float(worst_hold[3]):+.3f} ns ({worst_hold[0]} at {worst_hold[1]}), "
              f"{failing} failing ends in {len(runs)} runs")
    return passed, figure + (f", {errors[0]}" if errors else "")


def ir_maps(log):
    total = re.compile(r"^{}\s+worst drop\s+([\d.]+) mV =\s+([\d.]+)%\s+limit ([\d.]+)%", re.M)
    both = total.pattern.format(re.escape("VDD_DEC, both levels"))
    always_on = total.pattern.format("VDD")
    scale = re.search(r"^static IR drop at ([\d.]+) times", log, re.M)
    both, always_on = re.search(both, log, re.M), re.search(always_on, log, re.M)
    if not both or not always_on or not scale:
        return None, "no drop lines in the log"
    passed = re.search(r"^IR MAPS PASS$", log, re.M) is not None
    return passed, (f"VDD_DEC over both levels {both.group(2)} %, VDD {always_on.group(2)} %, "
                    f"limit {both.group(3)} %, at {scale.group(1)} times peak power")


def check_layout(log):
    count = re.search(r"^(\d+) passed, (\d+) failed$", log, re.M)
    if not count:
        return None, "no count line in the log"
    failures = re.findall(r"^FAIL .*$", log, re.M)
    figure = f"{count.group(1)} passed, {count.group(2)} failed"
    passed = count.group(2) == "0" and not failures
    return passed, figure + (f", first: {' '.join(failures[0].split())}" if failures else "")


def sram_timing(log):
    corners = re.findall(r"^corner\s+(\S+)$", log, re.M)
    verdicts = re.findall(r"^SRAM TIMING (PASS|FAIL)$", log, re.M)
    hold = re.findall(r"^hold into the SRAMs\s+([-+]\d+\.\d+) ns$", log, re.M)
    setup = re.findall(r"^setup from the SRAMs\s+([-+]\d+\.\d+) ns$", log, re.M)
    lead = re.search(r"^clock lead\s+(\d+\.\d+) to (\d+\.\d+) ns", log, re.M)
    if sorted(corners) != ["fast", "slow"] or len(verdicts) != 2 or len(hold) != 2 or len(setup) != 2 or not lead:
        return None, "no report of both corners in the log"
    return all(v == "PASS" for v in verdicts), (
        f"hold into the SRAMs {min(hold, key=float)} ns, read setup {min(setup, key=float)} ns, "
        f"clock lead {lead.group(1)} to {lead.group(2)} ns at slow")


def clock_balance(log):
    lines = re.findall(r"^balance (\S+)\s+top clk against block\s+([-+]\d+\.\d+) ns\s+bound ([\d.]+)\s+(pass|FAIL)$",
                       log, re.M)
    if sorted(corner for corner, _, _, _ in lines) != ["fast", "slow", "typ"]:
        return None, "no balance line of each corner in the log"
    insertion = re.findall(r"^(PASS|FAIL) insertion delay L of ldpc_core (\d+\.\d+) ns at slow \(at most ([\d.]+) ns\)$",
                           log, re.M)
    if len(insertion) != 1:
        return None, "no line of ldpc_core's insertion delay in the log"
    figure = ", ".join(f"{corner} {skew} ns" for corner, skew, _, _ in lines)
    passed = all(verdict == "pass" for _, _, _, verdict in lines) and insertion[0][0] == "PASS"
    return passed, (f"top clk against block {figure} (bound {lines[0][2]} ns), "
                    f"L {insertion[0][1]} ns at slow (at most {insertion[0][2]} ns)")


def power_groups(log):
    agree = re.search(r"^group sum ([\d.]+) mW, table total ([\d.]+) mW, report.json power_mw ([\d.]+) mW: agree", log, re.M)
    flops = re.search(r"^flops: (\d+), (\d+) without enable and (\d+) with enable$", log, re.M)
    if not agree or not flops:
        return None, "no agreement line in the log"
    return True, f"{agree.group(3)} mW summed by group, {flops.group(1)} flops"


# Checks of the one netlist and layout run once; those whose figures depend
# on the period run at each grade, with the grade's suffix on the step.
ONCE = (
    ("scan_shift", "scan-shift", scan_shift),
    ("decoder_off", "decoder-off", decoder_off),
    ("bist_netlist", "bist-netlist", bist_netlist),
    ("check_layout", "check-layout", check_layout),
)
EACH_GRADE = (
    ("flat_timing", "flat-timing", flat_timing),
    ("ir_maps", "ir-maps", ir_maps),
    ("sram_timing", "sram-timing", sram_timing),
    ("clock_balance", "clock-balance", clock_balance),
    ("power_groups", "power-groups", power_groups),
)
OWN_CHECKS = ONCE + tuple((key + suffix, f"{title} {grade}", parse)
                          for suffix, grade in GRADES for key, title, parse in EACH_GRADE)


def own_rows(steps, pending):
    rows = []
    for key, title, parse in OWN_CHECKS:
        name = f"own {title}"
        rc, log = read_step(steps, key)
        if rc is None:
            rows.append(Row(name, "NOT RUN", not_started(log) if log is not None else f"no log in {steps}"))
            continue
        passed, figure = parse(log)
        if rc == 0 and passed:
            rows.append(Row(name, "PASS", figure))
            continue
        if rc == 0:
            figure = f"exit 0, but {figure}" if passed is None else figure
        elif passed is None:
            figure = f"exit {rc}, {last_line(log)}"
        else:
            figure = f"exit {rc}, {figure}"
        # Output that could not be read is a check that did not run, which no pending row excuses.
        if key in pending and passed is not None:
            rows.append(Row(name, "OPEN", figure, [key]))
        else:
            rows.append(Row(name, "FAIL", figure))
    return rows


# STALE PENDING ROWS
# Only the levels whose report was read, and the own checks that ran, can
# show that a row has nothing left under it.
def unused_rows(pending, rows, judged):
    used = {key for row in rows for key in row.keys + row.failing}
    ran = {key for key, title, _ in OWN_CHECKS if any(row.name == f"own {title}" and row.verdict != "NOT RUN"
                                                      for row in rows)}
    return [key for key in pending if key not in used
            and (key in ran or (":" in key and any(fnmatch.fnmatchcase(level, key.split(":")[0]) for level in judged)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="folder holding each level's sign-off folder")
    parser.add_argument("--steps", required=True, help="folder of each step's log and exit code")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--suffix", default="", help="_eco for the configurations of release 1.5.1's ECO")
    args = parser.parse_args()
    levels = tuple(level + args.suffix for level in LEVELS)

    rows = []
    try:
        pending = read_pending(args.pending)
    except OSError as error:
        rows.append(Row("pending list", "FAIL", str(error)))
        pending = []
    try:
        classes = read_classes()
    except (OSError, RuntimeError, subprocess.SubprocessError) as error:
        rows.append(Row("check classes", "FAIL", str(error)))
        classes = {}

    groups, judged = [], []
    for level in levels:
        level_group, read = level_rows(level, args.runs, args.steps, pending, classes)
        groups.append(level_group)
        if read:
            judged.append(level)
    groups.append(own_rows(args.steps, pending))
    if rows:
        groups.insert(0, rows)
    every = [row for group in groups for row in group]

    # TABLE
    width = max(len(row.name) for row in every) + 2
    lines = []
    for level in levels:
        path = os.path.join(args.runs, level, "report.json")
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path))) if os.path.isfile(path) \
            else "missing"
        lines.append(f"{level + ' run':{width}s}{path}, {stamp}")
    lines.append(f"{'own checks':{width}s}{args.steps}")
    lines.append("")
    lines.append(f"{'check':{width}s}{'verdict':9s}figure")
    for group in groups:
        for row in group:
            lines.append(f"{row.name:{width}s}{row.verdict:9s}{row.figure}")
            if row.keys:
                lines.append(f"{'':{width + 9}s}pending: {', '.join(row.keys)}")
            if row.failing:
                lines.append(f"{'':{width + 9}s}pending but failed: {', '.join(row.failing)}")
        lines.append("")

    failing = list(dict.fromkeys(key for row in every for key in row.failing))
    if failing:
        lines.append(f"pending rows whose items sign-off failed rather than left open: {', '.join(failing)}")
        lines.append("")
    stale = unused_rows(pending, every, judged)
    if stale:
        lines.append(f"pending rows with nothing failing under them: {', '.join(stale)}")
        lines.append("")
    counts = {verdict: sum(row.verdict == verdict for row in every) for verdict in ("PASS", "OPEN", "FAIL", "NOT RUN")}
    failed = counts["FAIL"] + counts["NOT RUN"]
    overall = "FAIL" if failed else "OPEN" if counts["OPEN"] else "PASS"
    lines.append(f"SIGNOFF SUMMARY {overall}: {counts['PASS']} pass, {counts['OPEN']} open, "
                 f"{counts['FAIL']} fail, {counts['NOT RUN']} not run")

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
