#!/usr/bin/env python3
import argparse
import csv
import os
import statistics
import sys
from collections import defaultdict

# Registers on port paths must lie within 5% of the period or 30 ps of the
# mean clock arrival, whichever is larger, as sign-off holds the top's own
# port registers. Flat, the partition pins are held to the same window.
PERIOD_SHARE = 0.05
LEAST_WINDOW = 30.0
CORNERS = ["slow", "fast"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", nargs="*",
                        default=[f"build/measure/clock_arrivals_{corner}.tsv" for corner in CORNERS])
    args = parser.parse_args()

    passed = failed = 0

    def result(name, good, text):
        nonlocal passed, failed
        if good:
            passed += 1
        else:
            failed += 1
        print(f"{'pass' if good else 'FAIL'} {name}: {text}")

    missing = [path for path in args.arrivals if not os.path.isfile(path)]
    if missing:
        result("arrivals", False, f"no clock arrivals at {', '.join(missing)}; flat timing writes them")
        print(f"{passed} passed, {failed} failed")
        return 1

    # arrivals of each group of registers, and the mean over all registers,
    # from one file or one file for each corner
    stages = set()
    means, periods = {}, {}
    groups = defaultdict(dict)
    rows = []
    for path in args.arrivals:
        with open(path) as handle:
            rows += [row for row in csv.reader(handle, delimiter="\t") if row]
    for row in rows:
        if row[0].startswith("#"):
            words = row[0].split()
            if len(words) == 3 and words[1] == "stage":
                stages.add(words[2])
            continue
        if row[0] == "mode":
            continue
        mode, corner, clock, period, group, side, register, arrival = row
        periods[(mode, clock)] = float(period)
        if side == "mean":
            means[(mode, corner, clock)] = float(arrival)
        else:
            groups[(mode, group, side, clock)].setdefault(corner, {})[register] = float(arrival)

    if stages != {"final"}:
        result("arrivals", False, f"taken at the {' and '.join(sorted(stages)) or 'unknown'} stage, before the clock tree")
    elif not groups:
        result("arrivals", False, f"{', '.join(args.arrivals)} holds no register")
    if failed:
        print(f"{passed} passed, {failed} failed")
        return 1

    for mode in sorted({key[0] for key in groups}):
        print(f"mode {mode}")
        for clock in sorted({key[3] for key in groups if key[0] == mode}):
            figures = ", ".join(f"{corner} {means[(mode, corner, clock)]:.1f}" for corner in CORNERS
                                if (mode, corner, clock) in means)
            window = max(PERIOD_SHARE * periods[(mode, clock)], LEAST_WINDOW)
            figures = f"{figures} ps" if figures else "missing"
            print(f"  {clock}: mean arrival over all registers {figures}, window {window:.1f} ps")
        for key in sorted(key for key in groups if key[0] == mode):
            _, group, side, clock = key
            window = max(PERIOD_SHARE * periods[(mode, clock)], LEAST_WINDOW)
            name = f"{mode}/{group.replace(' ', '/')}" + ("" if side == "port" else f"/{side}") + f"/{clock}"
            parts, worst = [], 0.0
            count = len({register for arrivals in groups[key].values() for register in arrivals})
            for corner in CORNERS:
                arrivals = groups[key].get(corner)
                reference = means.get((mode, corner, clock))
                if not arrivals or reference is None:
                    parts.append(f"{corner} missing")
                    worst = float("inf")
                    continue
                values = list(arrivals.values())
                offset = max(abs(value - reference) for value in values)
                worst = max(worst, offset)
                parts.append(f"{corner} mean {statistics.mean(values):.1f} spread {max(values) - min(values):.1f} "
                             f"offset {offset:.1f}")
            registers = f"{count} register" + ("s" if count != 1 else "")
            result(name, worst <= window, f"{registers}, {', '.join(parts)} ps (window {window:.1f})")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
