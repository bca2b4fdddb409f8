#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

DROP_LIMIT = 2.5
TOP = "mallet_csb"
PARTITIONS = ["csb_bank", "csb_bcast"]
SHARE = re.compile(r"^\s*(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %")


# {rail: percent} from the ir check of one level, or a reason why there is none
def drops_of(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None, f"no report at {path}"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path} cannot be read ({error})"
    check = report.get("checks", {}).get("ir")
    if not check:
        return None, f"{path} has no ir check"
    drops, broken = {}, []
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = SHARE.match(item.get("text", ""))
        if match:
            drops[rail] = float(match.group(1))
        else:
            broken.append(f"{rail}: {item.get('text', '')}")
    if broken:
        return None, f"{path} gives no drop for " + "; ".join(broken)
    if not drops:
        return None, f"{path} has an ir check ({check.get('status')}) with no drop per rail"
    return drops, path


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

    # drops of each level
    levels = {}
    for level in [TOP] + PARTITIONS:
        drops, source = drops_of(os.path.join(args.signoff, runs.get(level, level)))
        if drops is None:
            result(f"ir/{level}", False, source)
            continue
        levels[level] = drops
        rails = ", ".join(f"{rail} {value:.3f} %" for rail, value in sorted(drops.items()))
        print(f"drop {level}: {rails} ({source})")

    # top and partition in series, rail by rail
    for part in PARTITIONS:
        if TOP not in levels or part not in levels:
            result(f"ir/{TOP}+{part}", False, "not summed, since a level has no drop")
            continue
        for rail in sorted(set(levels[TOP]) | set(levels[part])):
            name = f"ir/{TOP}+{part}/{rail}"
            if rail not in levels[TOP] or rail not in levels[part]:
                absent = TOP if rail not in levels[TOP] else part
                result(name, False, f"{absent} gives no drop for {rail}")
                continue
            total = levels[TOP][rail] + levels[part][rail]
            result(name, total <= DROP_LIMIT, f"{levels[TOP][rail]:.3f} + {levels[part][rail]:.3f} = "
                   f"{total:.3f} % (at most {DROP_LIMIT:g} %)")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
