#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

from handoff_timing import read_groups

MARGIN_PS = 15.0
TOLERANCE_PS = 3.0
PERIOD_FILE = os.path.join("constraints", "csb_period.tcl")
PERIOD_LINE = re.compile(r"^set func_clk_period [0-9.]+$", re.MULTILINE)

# fields after the tag of each row of a timing table
FIELDS = {"input": 2, "clock": 2, "group": 1, "end": 8, "start": 3, "stage": 13, "done": 0}
NUMBERS = {"clock": [1], "end": [3], "stage": [2, 5, 6, 7, 8]}
COUNTS = {"start": [1, 2], "stage": [3, 4, 9, 10]}
CLASSES = ["clk", "ring_clk", "path delay", "input to register", "register to output", "input to output"]


class Failure(Exception):
    pass


def figure(value):
    return "n/a" if value is None else f"{value:+.1f}"


def write_table(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def project_period(root):
    with open(os.path.join(root, PERIOD_FILE)) as handle:
        found = PERIOD_LINE.findall(handle.read())
    if len(found) != 1:
        raise Failure(f"{PERIOD_FILE} sets func_clk_period {len(found)} times")
    return float(found[0].split()[-1])


# The constraints of the tree, with the core period of the copied period
# file replaced, so that the level's SDC takes it as it is committed.
def stage_constraints(root, work, period):
    copy = os.path.join(work, "root")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(root, "constraints"), os.path.join(copy, "constraints"))
    path = os.path.join(copy, PERIOD_FILE)
    with open(path) as handle:
        text = handle.read()
    text, count = PERIOD_LINE.subn(f"set func_clk_period {period:g}", text)
    if count != 1:
        raise Failure(f"{PERIOD_FILE} sets func_clk_period {count} times")
    with open(path, "w") as handle:
        handle.write(text)
    return copy


def run_timer(command, args, root, work):
    for name in ["timing.tsv", "timing.log"]:
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    environment = dict(os.environ, LEVEL=args.level, LAYOUT_DB=os.path.abspath(args.layout),
                       SPEF=os.path.abspath(args.spef), CONSTRAINTS_ROOT=os.path.abspath(root),
                       WORK=os.path.abspath(work))
    with open(os.path.join(work, "timing.log"), "w") as log:
        status = subprocess.call(shlex.split(command), env=environment, stdout=log, stderr=subprocess.STDOUT)
    if status:
        raise Failure(f"the timer ended with status {status}, see {work}/timing.log")


def read_timing(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    rows = {tag: [] for tag in FIELDS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            row = line.rstrip("\n").split("\t")
            tag = row[0]
            if tag not in FIELDS or len(row) != FIELDS[tag] + 1:
                raise Failure(f"{path} line {number} is not a row of a timing table: {line.strip()[:80]}")
            if rows["done"]:
                raise Failure(f"{path} line {number} follows the end of the table")
            try:
                for index in NUMBERS.get(tag, []):
                    row[index + 1] = float(row[index + 1])
                for index in COUNTS.get(tag, []):
                    row[index + 1] = int(row[index + 1])
            except ValueError:
                raise Failure(f"{path} line {number} has a field that is not a number: {line.strip()[:80]}")
            rows[tag].append(row[1:])
    missing = [tag for tag, found in rows.items() if not found]
    if missing:
        raise Failure(f"{path} has no {', '.join(missing)} rows")
    return rows


def path_class(group, start_kind, end_kind):
    if group == "path delay":
        return group
    if start_kind == "port":
        return "input to output" if end_kind == "port" else "input to register"
    if end_kind == "port":
        return "register to output"
    return group


def counts(slacks, margin):
    return [len(slacks), min(slacks), sum(value < 0 for value in slacks), sum(value < margin for value in slacks)]


def tables(rows, margin):
    classes = {}
    for group, start_kind, end_kind, slack, start_unit, end_unit, start, end in rows["end"]:
        name = path_class(group, start_kind, end_kind)
        ends = classes.setdefault(name, {})
        ends[end] = min(slack, ends.get(end, slack))
    order = CLASSES + sorted(set(classes) - set(CLASSES))
    groups = [[name] + counts(list(classes[name].values()), margin) for name in order if name in classes]

    ending = {}
    units = {}
    for group, start_kind, end_kind, slack, start_unit, end_unit, start, end in rows["end"]:
        worst = units.setdefault(end_unit, {})
        if end not in worst or slack < worst[end][0]:
            worst[end] = (slack, end)
        ending[end_unit] = min(ending.get(end_unit, (slack, end)), (slack, end))
    starting = {}
    for unit, objects, targets in rows["start"]:
        starting[unit] = {"objects": objects, "worst": None, "failing": 0}
    for stage in rows["stage"]:
        unit, slack, failing = stage[0], stage[2], stage[4]
        entry = starting.get(unit)
        if entry is None:
            raise Failure(f"stage from {unit}, which has no start row")
        entry["worst"] = slack if entry["worst"] is None else min(entry["worst"], slack)
        entry["failing"] += failing
    seen = {row[4] for row in rows["end"]} - set(starting)
    if seen:
        raise Failure(f"paths start in units without a start row: {', '.join(sorted(seen))}")
    unit_rows = []
    for unit in sorted(set(units) | set(starting)):
        ends = [value[0] for value in units.get(unit, {}).values()]
        end_part = counts(ends, margin) + [ending[unit][1]] if ends else [0, None, 0, 0, ""]
        start = starting.get(unit, {"objects": 0, "worst": None, "failing": 0})
        unit_rows.append([unit] + end_part + [start["objects"], start["worst"], start["failing"]])
    unit_rows.sort(key=lambda row: min(value for value in [row[2], row[7], float("inf")] if value is not None))

    stage_rows = sorted(rows["stage"], key=lambda row: row[2])
    return groups, unit_rows, stage_rows


def compare_signoff(run, rows, scale):
    failures = []
    with open(os.path.join(run, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    theirs = figures["period_clk_ns"] * 1000.0
    ours = {name: period for name, period in rows["clock"]}["clk"]
    if abs(theirs - ours) > 0.01:
        raise Failure(f"the sign-off timed clk at {theirs:g} ps and the timer at {ours:g} ps")
    groups = read_groups(os.path.join(run, "timing", "func", "SS", "setup.rpt"), scale)
    if not groups:
        raise Failure(f"{run}/timing/func/SS/setup.rpt has no path group")
    worst = {}
    for group, start_kind, end_kind, slack, *rest in rows["end"]:
        worst[group] = min(slack, worst.get(group, slack))
    lines = []
    for group in sorted(set(groups) | set(worst)):
        mine, signed = worst.get(group), groups.get(group)
        difference = None if mine is None or signed is None else mine - signed
        lines.append([group, figure(mine), figure(signed), figure(difference)])
        if difference is None or abs(difference) > TOLERANCE_PS:
            failures.append(f"group {group}: timer {figure(mine)} ps, sign-off {figure(signed)} ps")
    overall = figures["setup_slack_func_SS_ns"] * 1000.0
    lines.append(["level", figure(min(worst.values())), figure(overall), figure(min(worst.values()) - overall)])
    if abs(min(worst.values()) - overall) > TOLERANCE_PS:
        failures.append(f"worst slack {figure(min(worst.values()))} ps, sign-off {figure(overall)} ps")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--layout", help="routed database of the level")
    parser.add_argument("--spef", help="parasitics of the slow corner")
    parser.add_argument("--work", required=True)
    parser.add_argument("--root", default=".", help="project root whose constraints are read")
    parser.add_argument("--period", type=float, help="core period in ps in place of the period file's")
    parser.add_argument("--run", help="command of the timer run")
    parser.add_argument("--timing", help="tables from this timing table, without running the timer")
    parser.add_argument("--signoff", help="sign-off run folder timed at the same period, to compare with")
    parser.add_argument("--margin", type=float, default=MARGIN_PS)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    for name in ["groups.tsv", "units.tsv", "stages.tsv", "signoff.tsv"]:
        if os.path.exists(os.path.join(args.work, name)):
            os.remove(os.path.join(args.work, name))
    try:
        if args.timing:
            timing = args.timing
            period = args.period
        else:
            if not (args.layout and args.spef and args.run):
                raise Failure("--layout, --spef and --run are needed to run the timer")
            for path in [args.layout, args.spef]:
                if not os.path.isfile(path):
                    raise Failure(f"{path} is missing")
            root = args.root
            period = project_period(root)
            if args.period is not None:
                root = stage_constraints(args.root, args.work, args.period)
                period = args.period
            run_timer(args.run, args, root, args.work)
            timing = os.path.join(args.work, "timing.tsv")
        rows = read_timing(timing)
        clocks = {name: value for name, value in rows["clock"]}
        if "clk" not in clocks or (period is not None and abs(clocks["clk"] - period) > 0.01):
            raise Failure(f"the timer timed clk at {clocks.get('clk')} ps, not {period:g} ps")
        groups, units, stages = tables(rows, args.margin)
    except (Failure, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL {args.level}/timing: {error}")
        return 1

    work = args.work
    write_table(os.path.join(work, "groups.tsv"),
                ["class", "endpoints", "worst_ps", "below_0", f"below_{args.margin:g}"], groups)
    write_table(os.path.join(work, "units.tsv"),
                ["unit", "endpoints", "worst_ps", "below_0", f"below_{args.margin:g}", "worst_endpoint",
                 "start_objects", "worst_from_ps", "failing_from"], units)
    write_table(os.path.join(work, "stages.tsv"),
                ["start_unit", "end_unit", "worst_ps", "endpoints", "below_0", "data_ps", "launch_ps", "cells_ps",
                 "wires_ps", "depth", "buffers", "startpoint", "endpoint"], stages)

    print(f"{args.level}: clk {clocks['clk']:g} ps, ring_clk {clocks.get('ring_clk', 0):g} ps")
    for name, endpoints, worst, below, marginal in groups:
        print(f"  {name:20s} {endpoints:6d} ends, worst {worst:+8.1f} ps, {below} below 0, "
              f"{marginal} below {args.margin:g}")
    for row in stages[:15]:
        print(f"  {row[2]:+8.1f} ps  {row[0]} -> {row[1]}, data {row[5]:.1f} ps, depth {row[9]}")

    if args.signoff:
        try:
            lines, failures = compare_signoff(args.signoff, rows, 1000.0)
        except (Failure, OSError, KeyError, json.JSONDecodeError) as error:
            print(f"FAIL {args.level}/signoff: {error}")
            return 1
        write_table(os.path.join(work, "signoff.tsv"), ["group", "timer_ps", "signoff_ps", "difference_ps"], lines)
        for line in lines:
            print("  sign-off " + "  ".join(line))
        for text in failures:
            print(f"FAIL {args.level}/signoff: {text}")
        if failures:
            return 1
    print(f"wrote {work}/groups.tsv, units.tsv, stages.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
