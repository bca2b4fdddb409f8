#!/usr/bin/env python3
import argparse
import csv
import glob
import json
import os
import re
import shlex
import subprocess
import sys

from flat_timing import figure, table

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = ["setup", "hold"]
TOLERANCE_PS = 2.0


def run_sessions(command, level, handoff, work, partitions, extra):
    failed = []
    running = []
    for corner in CORNERS:
        for path in glob.glob(os.path.join(work, f"{corner}.*")):
            os.remove(path)
        environment = dict(os.environ, LEVEL=level, CORNER=corner, HANDOFF=handoff, WORK=work,
                           PARTITIONS=" ".join(partitions), EXTRA_SDC=extra or "")
        log = open(os.path.join(work, f"{corner}.log"), "w")
        running.append((corner, log, subprocess.Popen(shlex.split(command), env=environment, stdout=log,
                                                      stderr=subprocess.STDOUT)))
    for corner, log, process in running:
        if process.wait():
            failed.append(corner)
        log.close()
    return failed


def read_session(path):
    data = {"worst": {}, "input": [], "complete": False}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if not row:
                continue
            if row[0] == "worst":
                data["worst"][(row[1], row[2])] = float(row[3])
            elif row[0] == "input":
                data["input"].append(row[1])
            elif row[0] == "end":
                data["complete"] = True
    return data


# {group: ps} of the worst path of each path group in a report of the timer
def read_groups(path, scale):
    groups = {}
    group = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Path Group: (.+)$", line)
            if match:
                group = match.group(1).strip()
                continue
            match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match and group is not None:
                value = float(match.group(1)) * scale
                groups[group] = min(value, groups.get(group, value))
                group = None
    return groups


# Lines that read another file, take a variable or leave a time to the timer.
# Braced words are left out, since register names may hold a dollar sign.
def self_contained(path):
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            code = re.sub(r"\{[^{}]*\}", "", line.split("#", 1)[0])
            if re.search(r"\bsource\b|\$|-reference_pin|at_mean_arrival", code):
                problems.append(f"line {number}: {code.strip()}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--signoff-run", help="name of the level's sign-off run, the level's by default")
    parser.add_argument("--work", help="session results, by default build/LEVEL/handoff_timing")
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--run", help="command of one timing session, run for each corner")
    parser.add_argument("--extra-sdc", help="constraints read after the hand-off's, for a bad case")
    args = parser.parse_args()

    level = args.level
    work = args.work or os.path.join("build", level, "handoff_timing")
    os.makedirs(work, exist_ok=True)
    failures = []
    rows = []

    def fail(name, text):
        failures.append(name)
        print(f"FAIL {level}/{name}: {text}")

    def compare(name, row, ours, theirs):
        if ours is not None and theirs is not None and abs(ours - theirs) > TOLERANCE_PS:
            fail(name, f"hand-off {ours:.1f} ps, sign-off {theirs:.1f} ps")
        difference = None if ours is None or theirs is None else ours - theirs
        rows.append(row + [figure(ours), figure(theirs), figure(difference)])

    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.handoff, level, "constraints", f"{level}_{corner}.{mode}.sdc")
            if not os.path.isfile(path):
                fail(f"{mode}/{corner}/sdc", f"{path} is missing")
                continue
            problems = self_contained(path)
            if problems:
                fail(f"{mode}/{corner}/sdc", f"{path} is not self-contained, {problems[0]}")

    if args.run:
        for corner in run_sessions(args.run, level, args.handoff, work, args.partition, args.extra_sdc):
            print(f"session {corner} ended with an error, see {os.path.join(work, corner + '.log')}")

    run = os.path.join(args.signoff, args.signoff_run or level)
    report = os.path.join(run, "report.json")
    try:
        with open(report) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        figures = None
        fail("signoff", f"cannot read the figures of {report} ({error})")

    inputs = []
    for corner in CORNERS:
        path = os.path.join(work, f"{corner}.tsv")
        data = read_session(path) if os.path.isfile(path) else None
        if data is None or not data["complete"]:
            fail(f"{corner}/session", f"{path} {'not finished' if data else 'not written'}")
            continue
        inputs += [file for file in data["input"] if file not in inputs]
        for mode in MODES:
            timing = os.path.join(run, "timing", mode, SIGNOFF_CORNERS[corner])
            for check in CHECKS:
                name = f"{mode}/{corner}/{check}"
                key = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
                ours = data["worst"].get((mode, check))
                theirs = None
                if ours is None:
                    fail(name, f"no worst {check} slack in {path}")
                if figures is not None:
                    if isinstance(figures.get(key), (int, float)):
                        theirs = figures[key] * 1000
                    else:
                        fail(name, f"{report} has no figure {key}")
                compare(name, [mode, corner, check, "all"], ours, theirs)

                # worst path of each path group, the first in each report
                reports = [os.path.join(work, f"{corner}.{mode}_{check}.rpt"), os.path.join(timing, f"{check}.rpt")]
                missing = [file for file in reports if not os.path.isfile(file)]
                if missing:
                    fail(f"{name}/groups", f"{missing[0]} is missing")
                    continue
                ours, theirs = read_groups(reports[0], 1), read_groups(reports[1], 1000)
                if not ours or not theirs:
                    fail(f"{name}/groups", f"no path group in {reports[0] if not ours else reports[1]}")
                for group in sorted(set(ours) | set(theirs)):
                    if group not in ours or group not in theirs:
                        fail(f"{name}/{group}", f"only the {'hand-off' if group in ours else 'sign-off'} timing has this group")
                    compare(f"{name}/{group}", [mode, corner, check, group], ours.get(group), theirs.get(group))

    title = f"Hand-off timing of {level}"
    lines = [title, "=" * len(title), ""]
    lines += ["Slack in ps of the hand-off's own files against the sign-off's, by mode, corner, check and path group.",
              f"A difference over {TOLERANCE_PS:.0f} ps fails.", ""]
    lines += table(rows, ["mode", "corner", "check", "group", "hand-off", "sign-off", "difference"])
    lines += ["", "Inputs:", ""] + [f"- {file}" for file in inputs] + [""]
    lines.append(f"{len(failures)} failed" if failures else "passed")
    with open(os.path.join(work, "handoff_timing.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(work, "handoff_timing.tsv"), "w") as handle:
        handle.write("\t".join(["mode", "corner", "check", "group", "handoff_ps", "signoff_ps", "difference_ps"]) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    for line in table(rows, ["mode", "corner", "check", "group", "hand-off", "sign-off", "difference"]):
        print(line)
    print(f"{level}: {len(failures)} failed" if failures else f"{level}: hand-off timing within {TOLERANCE_PS:.0f} ps of sign-off")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
