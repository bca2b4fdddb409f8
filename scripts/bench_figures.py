#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

LATENCY_LIMIT = 9
STALENESS_LIMIT = 320
LEVELS = ["mallet_csb", "csb_bank", "csb_bcast"]
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)\s*$")
BANK_LINE = re.compile(r"^bank \d+ event latency .*$")
WORST_CASE = re.compile(r"^worst-case staleness (\d+) cycles")


# figures, bank lines and verdict of one run log
def read_run(path):
    figures, banks, passed = {}, [], False
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = FIGURE.match(line)
            worst = WORST_CASE.match(line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            elif worst:
                figures["worst_case_staleness"] = float(worst.group(1))
            elif BANK_LINE.match(line):
                banks.append(line)
            elif line.strip() == "BENCH PASS":
                passed = True
            elif line.startswith("BENCH FAIL"):
                passed = False
    return figures, banks, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=NAME",
                        help="a level's sign-off run under another name, such as an ECO's")
    args = parser.parse_args()
    runs = dict(entry.split("=", 1) for entry in args.run)

    passed = failed = 0

    def result(name, good, text):
        nonlocal passed, failed
        if good:
            passed += 1
        else:
            failed += 1
        print(f"{'pass' if good else 'FAIL'} {name}: {text}")

    # The RTL runs of every level are required. Gate-level runs of the
    # synthesized and final netlists are judged where sign-off has kept them.
    for level in LEVELS:
        run = runs.get(level, level)
        folders = [os.path.join(args.signoff, run, "bench")]
        folders += sorted(glob.glob(os.path.join(args.signoff, run, "gatesim", "*")))
        for folder in folders:
            name = os.path.relpath(folder, args.signoff)
            logs = sorted(glob.glob(os.path.join(folder, "run.*.log")))
            if not logs:
                result(name, False, f"no run logs in {folder}")
                continue

            values, banks, broken = {}, [], []
            for path in logs:
                figures, lines, good = read_run(path)
                if not good:
                    broken.append(os.path.basename(path))
                    continue
                for figure, value in figures.items():
                    values.setdefault(figure, []).append(value)
                banks += [line for line in lines if line not in banks]
            for line in banks:
                print(f"{name}: {line}")
            if broken:
                print(f"{name}: figures of runs that did not pass are left out: {', '.join(broken)}")

            latest = values.get("event_latency_max_cycles")
            earliest = values.get("event_latency_min_cycles")
            stale = values.get("staleness_max_cycles")
            if latest:
                result(f"{name}/latency", max(latest) <= LATENCY_LIMIT,
                       f"event_latency_max_cycles {max(latest):g} (at most {LATENCY_LIMIT})")
            else:
                result(f"{name}/latency", False, "no passing run prints event_latency_max_cycles")
            if latest and earliest:
                spread = max(latest) - min(earliest)
                result(f"{name}/spread", spread == 0,
                       f"{max(latest):g} - {min(earliest):g} = {spread:g} cycles (must be 0)")
            else:
                result(f"{name}/spread", False, "no passing run prints both latency figures")
            if stale:
                result(f"{name}/staleness", max(stale) <= STALENESS_LIMIT,
                       f"staleness_max_cycles {max(stale):g} (at most {STALENESS_LIMIT})")
            else:
                result(f"{name}/staleness", False, "no passing run prints staleness_max_cycles")
            worst = values.get("worst_case_staleness")
            if worst:
                result(f"{name}/worst_case", max(worst) <= STALENESS_LIMIT,
                       f"worst-case staleness {max(worst):g} cycles (at most {STALENESS_LIMIT})")
            else:
                result(f"{name}/worst_case", False, "no passing run prints the worst-case staleness")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
