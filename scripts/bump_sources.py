#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--points", type=int, default=5)
arguments = parser.parse_args()

# straps of each rail on the top layer of the grid
text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
die_width = (int(die.group(3)) - int(die.group(1))) / units
die_height = (int(die.group(4)) - int(die.group(2))) / units
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]

straps = {"VDD": [], "VSS": []}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    if net not in straps:
        continue
    for match in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (?:\*|\d+) (\d+) \)", block):
        straps[net].append((int(match.group(2)) / units, int(match.group(3)) / units, int(match.group(4)) / units))

for net, found in straps.items():
    if not found:
        sys.exit(f"no M9 straps of {net} in {arguments.def_file}")

# The bumps of each rail stand on a square grid, the two rails offset by half
# a pitch in both directions. Each bump feeds the straps of its rail under
# its pad at a few points along each strap.
offsets = {"VDD": (arguments.pitch / 2, arguments.pitch / 2), "VSS": (0.0, 0.0)}
half = arguments.pad / 2
lines = [
    "# written by scripts/bump_sources.py from the routed top level; run it again after the power grid changes",
    "[power]",
]
for net in ("VDD", "VSS"):
    start_x, start_y = offsets[net]
    points = []
    bump_y = start_y
    while bump_y <= die_height:
        bump_x = start_x
        while bump_x <= die_width:
            for x, bottom, top in straps[net]:
                if abs(x - bump_x) > half:
                    continue
                for step in range(arguments.points):
                    y = bump_y - half + arguments.pad * step / (arguments.points - 1)
                    if bottom <= y <= top:
                        points.append((x, y))
            bump_x += arguments.pitch
        bump_y += arguments.pitch
    if not points:
        sys.exit(f"no bump of {net} lies over one of its straps")
    body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
    lines.append(f"sources.{net} = [{body}]")

open(arguments.output, "w").write("\n".join(lines) + "\n")
print(f"{len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps, bumps every {arguments.pitch} um, written to {arguments.output}")
