#!/usr/bin/env python3
"""Write or check the clock periods that the design files give.

constraints/csb_period.tcl is the one place that gives the functional periods
of clk and ring_clk. The design files (design.json and designs/*.json) are
JSON and can't read it, so this script writes their periods from it, and with
--check fails where a design file or a level's limits give another period.
"""
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_FILE = ROOT / "constraints" / "csb_period.tcl"
CLOCK_VARIABLES = {"clk": "func_clk_period", "ring_clk": "func_ring_period"}


def read_periods(path):
    """The periods in ns, by clock port, from the Tcl file's plain sets."""
    values = {}
    for line in path.read_text().splitlines():
        found = re.fullmatch(r"\s*set\s+(\w+)\s+([0-9.]+)\s*", line)
        if found:
            values[found.group(1)] = float(found.group(2))
    periods = {}
    for port, variable in CLOCK_VARIABLES.items():
        if variable not in values:
            raise SystemExit(f"FAIL period: {path} sets no {variable}")
        periods[port] = values[variable] / 1000.0
    return periods


def limits_period(path):
    """The period of clk in mode func that a level's limits give, in ns."""
    text = path.read_text()
    for block in text.split("[[timing.clock]]")[1:]:
        block = block.split("[[")[0]
        if re.search(r'^name\s*=\s*"clk"', block, re.M):
            found = re.search(r"^period_ns\s*=\s*([0-9.]+)", block, re.M)
            if found:
                return float(found.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail on a period that differs, write nothing")
    parser.add_argument("--root", type=Path, default=ROOT, help="project tree to read, this one by default")
    arguments = parser.parse_args()
    root = arguments.root
    periods = read_periods(root / "constraints" / "csb_period.tcl")
    failures = []
    design_files = [root / "design.json"] + sorted((root / "designs").glob("*.json"))
    for path in design_files:
        design = json.loads(path.read_text())
        changed = False
        for clock in design.get("clocks", []):
            want = periods.get(clock["port"])
            if want is None:
                failures.append(f"FAIL period: {path.relative_to(root)} has clock {clock['port']}, which the period file lacks")
                continue
            for key in ("period_ns", "target_ns"):
                if clock.get(key) != want:
                    if arguments.check:
                        failures.append(f"FAIL period: {path.relative_to(root)} gives {clock['port']} {key} "
                                        f"{clock.get(key)}, the period file {want}")
                    clock[key] = want
                    changed = True
        if changed and not arguments.check:
            path.write_text(json.dumps(design, indent=2) + "\n")
            print(f"wrote {path.relative_to(root)}")
    for path in sorted((root / "signoff").glob("*.limits.toml")):
        given = limits_period(path)
        if given is None:
            failures.append(f"FAIL period: {path.relative_to(root)} gives no period of clk")
        elif abs(given - periods["clk"]) > 1e-9:
            failures.append(f"FAIL period: {path.relative_to(root)} gives clk {given} ns, the period file {periods['clk']}")
    for line in failures:
        print(line)
    if failures:
        return 1
    print(f"period: clk {periods['clk']} ns and ring_clk {periods['ring_clk']} ns in every design file and limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
