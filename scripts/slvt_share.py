#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

SLVT_LIMIT = 32.0
LEVELS = ["mallet_csb", "csb_bank", "csb_bcast"]
COPIES = {"mallet_csb": 1, "csb_bank": 4, "csb_bcast": 1}
# leakage at the workload's corner (TT) of release 1.3's sign-off runs (run 18),
# in mW, the top's without its partitions
RELEASE_1_3_LEAKAGE = {"mallet_csb": 0.0262, "csb_bank": 0.5464, "csb_bcast": 0.5258}
RUNS = {"mallet_csb": "mallet_csb", "csb_bank": "csb_bank", "csb_bcast": "csb_bcast"}
STAGES = ["final", "place"]
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def count_cells(path):
    counts = {"SL": 0, "L": 0, "R": 0}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            flavour = CELL.search(master)
            if flavour and not PHYSICAL.match(master):
                counts[flavour.group(1)] += 1
    return counts


# A final netlist older than the placed one is left from an earlier run.
def netlist_of(folder):
    paths = [os.path.join(folder, f"{stage}.v") for stage in STAGES]
    paths = [path for path in paths if os.path.isfile(path)]
    if len(paths) == 2 and os.path.getmtime(paths[0]) < os.path.getmtime(paths[1]):
        return paths[1]
    return paths[0] if paths else None


def percent(counts, flavour):
    total = sum(counts.values())
    return f"{100.0 * counts[flavour] / total:.1f} %" if total else "-"


def leakage(signoff, level):
    report = os.path.join(signoff, RUNS[level], "report.json")
    if not os.path.isfile(report):
        return f"leakage not read, {report} is missing"
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    value = figures.get("leakage_power_mw")
    if value is None:
        return f"leakage not read, {report} gives no leakage_power_mw"
    return f"leakage {value:.4f} mW against release 1.3's {RELEASE_1_3_LEAKAGE[level]:.4f} mW"


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off runs, for the leakage")
    args = parser.parse_args()

    passed = failed = 0
    block = {"SL": 0, "L": 0, "R": 0}

    def judge(name, value, text):
        nonlocal passed, failed
        good = value is not None and value <= SLVT_LIMIT
        if good:
            passed += 1
        else:
            failed += 1
        figure = "no cells" if value is None else f"{value:.2f} %"
        print(f"{'pass' if good else 'FAIL'} slvt/{name}: {figure} (at most {SLVT_LIMIT:g} %), {text}")

    # levels, each from its latest netlist
    missing = []
    for level in LEVELS:
        path = netlist_of(os.path.join(args.build, level))
        if not path:
            failed += 1
            missing.append(level)
            print(f"FAIL slvt/{level}: no final or placed netlist in {os.path.join(args.build, level)}")
            continue
        counts = count_cells(path)
        total = sum(counts.values())
        judge(level, share(counts),
              f"{counts['SL']} of {total} cells (LVT {counts['L']} or {percent(counts, 'L')}, "
              f"RVT {counts['R']} or {percent(counts, 'R')}) in {path}; {leakage(args.signoff, level)}")
        for flavour in block:
            block[flavour] += COPIES[level] * counts[flavour]

    # whole block, with the bank counted once for each of its four instances
    if missing:
        failed += 1
        print(f"FAIL slvt/block: not counted, since {', '.join(missing)} has no netlist")
    else:
        total = sum(block.values())
        judge("block", share(block), f"{block['SL']} of {total} cells with the bank counted four times")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
