#!/usr/bin/env python3
"""Compare the pins and the size of a level's LEF with a table of release 1.3's.

--write makes the table from release 1.3's LEF of the level. The check fails
on every pin that was moved, added, removed or put on another layer or
direction, and on another size of the outline.
"""
import argparse
import re
import sys
from pathlib import Path


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"FAIL lef: {path} has no SIZE")
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = found.group(1), found.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append(f"{layer}:{':'.join(words[1:5])}")
        if not shapes:
            raise SystemExit(f"FAIL lef: pin {name} of {path} has no shape")
        pins[name] = f"{direction.group(1) if direction else '-'} {' '.join(sorted(shapes))}"
    if not pins:
        raise SystemExit(f"FAIL lef: {path} has no pin")
    return f"{size.group(1)} {size.group(2)}", pins


def shift_pin(lef, pin, copy):
    lines = Path(lef).read_text().splitlines(keepends=True)
    inside = moved = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            lines[number] = line[:line.index("RECT")] + f"RECT  {x1 + 1:g} {y1:g} {x2 + 1:g} {y2:g} ;\n"
            moved = True
    if not moved:
        raise SystemExit(f"FAIL lef: {lef} has no shape of pin {pin}")
    Path(copy).write_text("".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the level's LEF")
    parser.add_argument("table", nargs="?", help="the table of release 1.3's pins")
    parser.add_argument("--write", action="store_true", help="write the table from the LEF")
    parser.add_argument("--shift-pin", nargs=2, metavar=("PIN", "COPY"),
                        help="write a copy of the LEF with this pin 1 um further along x, the bad case")
    arguments = parser.parse_args()
    if arguments.shift_pin:
        return shift_pin(arguments.lef, *arguments.shift_pin)
    size, pins = read_lef(arguments.lef)
    if arguments.write:
        lines = [f"# written by scripts/lef_pins.py --write from release 1.3's LEF ({len(pins)} pins)", f"SIZE {size}"]
        lines += [f"{name} {shape}" for name, shape in sorted(pins.items())]
        Path(arguments.table).write_text("\n".join(lines) + "\n")
        print(f"wrote {arguments.table}")
        return 0
    want_size, want = None, {}
    for line in Path(arguments.table).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        name, rest = line.split(" ", 1)
        if name == "SIZE":
            want_size = rest
        else:
            want[name] = rest
    if want_size is None or not want:
        print(f"FAIL table: {arguments.table} lacks the size or the pins")
        return 1
    failures = []
    if size != want_size:
        failures.append(f"FAIL size: {size}, release 1.3 {want_size}")
    for name in sorted(set(want) | set(pins)):
        if name not in pins:
            failures.append(f"FAIL {name}: removed")
        elif name not in want:
            failures.append(f"FAIL {name}: added")
        elif pins[name] != want[name]:
            failures.append(f"FAIL {name}: {pins[name]}, release 1.3 {want[name]}")
    for line in failures:
        print(line)
    if failures:
        return 1
    print(f"lef_pins: size {size} and all {len(pins)} pins as in release 1.3")
    return 0


if __name__ == "__main__":
    sys.exit(main())
