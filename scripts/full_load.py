#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from period import read_periods
from scan_shift import ROOT, SIMULATE, cell_models

STALENESS_LIMIT = 320
LOADS = {
    "all_changing": "thresholds 1 to 7, every event a change",
    "random_profiles": "random thresholds, ring traffic",
    "uniform": "one profile, deltas 1 to 24",
}
LINE = re.compile(r"^FULL_LOAD load=(\w+) events_per_cycle=(\S+) changes_per_cycle=(\S+) "
                  r"staleness_max=(\d+) write_staleness_max=(\d+) ring_accesses=(\d+)\s*$", re.M)


def main():
    parser = argparse.ArgumentParser(description="events, level changes and staleness of the top under full event load")
    parser.add_argument("--work", default=str(ROOT / "build" / "full_load"))
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # the kit's clock gate cell, then the bench packages, the design and the bench
    design = json.loads((ROOT / "design.json").read_text())
    bench = [ROOT / name for name in design["bench"]["files"]]
    packages = [path for path in bench if path.name.endswith("_pkg.sv")]
    sources = cell_models(work) + packages + [ROOT / name for name in design["files"]]
    sources += [path for path in bench if path not in packages]
    listing = work / "sources.f"
    listing.write_text("".join(f"{path}\n" for path in sources))

    period = read_periods(ROOT / "constraints" / "csb_period.tcl")["clk"]
    command = [str(SIMULATE), design["bench"]["top"], str(listing), "+test=full_load", f"+period_ns={period}"]
    result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = result.stdout
    (work / "full_load.log").write_text(log)
    print(log, end="")

    failed = []
    if result.returncode != 0:
        failed.append(f"the simulation exited with {result.returncode}")
    if "BENCH FAIL" in log or "BENCH PASS" not in log:
        failed.append("the bench did not pass")
    found = {match.group(1): match.groups()[1:] for match in LINE.finditer(log)}
    missing = [name for name in LOADS if name not in found]
    if missing:
        failed.append(f"no figures for {', '.join(missing)}")
    if failed:
        for reason in failed:
            print(f"FAIL full_load: {reason}, log in {work / 'full_load.log'}")
        sys.exit(1)

    rows = []
    for name, description in LOADS.items():
        events, changes, staleness, from_write, ring = found[name]
        met = "yes" if int(staleness) <= STALENESS_LIMIT else "no"
        rows.append([name, description, events, changes, staleness, from_write, met])
    header = ["Load", "Traffic", "Events per cycle", "Changes per cycle", "Staleness max (cycles)",
              "From counter write (cycles)", f"Within {STALENESS_LIMIT}"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    table = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    text = ["Full event load", "===============", "",
            f"Every link is offered an event in every cycle, at a clk period of {period} ns. Rates are taken",
            "over a window of 3,000 cycles. Staleness runs from the port register's sampling of an event to",
            "the first flit at the four update outputs that carries its level change, and is also given from",
            "the counter write.", ""] + table
    (work / "full_load.rst").write_text("\n".join(text) + "\n")
    print("\n".join(table))


if __name__ == "__main__":
    main()
