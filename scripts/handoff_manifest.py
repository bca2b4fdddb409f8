#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import sys

from handoff_timing import MODES, SIGNOFF_CORNERS, TOLERANCE_PS

CORNERS = ["slow", "typical", "fast"]
GENERATOR = "scripts/handoff_sdc.tcl"


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head(path, size=1 << 16):
    with open(path, "rb") as data:
        return data.read(size).decode("latin-1")


def read(path):
    with open(path, encoding="latin-1") as text:
        return text.read()


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def check_liberty(path, level):
    text = read(path)
    problems = []
    if not re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(level), text, re.M):
        problems.append(f"no cell {level}")
    if "timing()" not in text:
        problems.append("no timing arcs")
    values = {}
    for name in ["nom_voltage", "nom_temperature"]:
        match = re.search(r"^\s*%s\s*:\s*([-\d.]+)" % name, text, re.M)
        if match:
            values[name] = float(match.group(1))
        else:
            problems.append(f"no {name}")
    return problems, values


# supply pins with their layers, and the obstructed layers with their number
# of rectangles
def check_lef(path, level):
    text = read(path)
    problems = []
    if f"MACRO {level}\n" not in text:
        problems.append(f"no macro {level}")
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S)
    supplies = {}
    uses = set()
    for name, body in pins:
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = sorted(set(re.findall(r"LAYER (\S+) ;", body)))
            uses.add(use.group(1))
    problems += [f"no {use.lower()} pin" for use in ("POWER", "GROUND") if use not in uses]
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    layer = None
    for line in block.group(1).splitlines() if block else []:
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            obstructions.setdefault(layer, 0)
        elif line.strip().startswith("RECT") and layer:
            obstructions[layer] += 1
    if not obstructions:
        problems.append("no obstructions")
    return problems, len(pins), supplies, obstructions


def instances(path, masters):
    counts = dict.fromkeys(masters, 0)
    if not masters:
        return counts
    pattern = re.compile(r"^\s*(%s)\s" % "|".join(map(re.escape, masters)), re.M)
    for match in pattern.finditer(read(path)):
        counts[match.group(1)] += 1
    return counts


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--timing", required=True, help="table of scripts/handoff_timing.py")
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--signoff-run", help="name of the level's sign-off run, the level's by default")
    parser.add_argument("--release", required=True, help="the release that the files belong to, as a sentence")
    args = parser.parse_args()

    level, stage, build = args.level, args.stage, args.build
    folder = os.path.join(args.handoff, level)
    database = os.path.join(build, f"{stage}.odb")
    failures = []

    # file, view, source, stage, corner, timing
    rows = [
        [f"{level}.gds", "merged GDS", f"{stage}.gds", stage, "all", ""],
        [f"{level}.lef", "LEF abstract", f"{stage}.odb", stage, "all", ""],
    ]
    rows += [[f"{level}_{corner}.lib", "Liberty", f"{stage}.odb, {stage}.spef", stage, corner, "estimate"] for corner in CORNERS]
    rows += [
        [f"{level}.v", "netlist", f"{stage}.v", stage, "all", ""],
        *[[f"{level}_{corner}.spef", "parasitics", f"parasitics/{SIGNOFF_CORNERS[corner]}.spef", "sign-off", corner, ""]
          for corner in ("slow", "fast")],
        *[[f"constraints/{level}_{corner}.{mode}.sdc", f"SDC, mode {mode}", f"constraints/{level}.{mode}.sdc", stage, corner, ""]
          for corner in ("slow", "fast") for mode in MODES],
        ["pin_order.txt", "pin order", "pin_order.txt", "floorplan", "", ""],
    ]
    paths = {}
    for row in rows:
        path = os.path.join(folder, row[0])
        if os.path.isfile(path) and os.path.getsize(path) > 0:
            paths[row[0]] = path
        else:
            failures.append(f"{row[0]}: missing or empty")

    # contents
    corners = {}
    for corner in CORNERS:
        name = f"{level}_{corner}.lib"
        if name in paths:
            problems, corners[corner] = check_liberty(paths[name], level)
            failures += [f"{name}: {problem}" for problem in problems]
    if f"{level}.lef" in paths:
        problems, pins, supplies, obstructions = check_lef(paths[f"{level}.lef"], level)
        failures += [f"{level}.lef: {problem}" for problem in problems]
    if f"{level}.gds" in paths and head(paths[f"{level}.gds"], 4) != "\x00\x06\x00\x02":
        failures.append(f"{level}.gds: no GDSII header")
    if f"{level}.v" in paths and not re.search(r"^module %s\b" % re.escape(level), read(paths[f"{level}.v"]), re.M):
        failures.append(f"{level}.v: no module {level}")
    for corner in ("slow", "fast"):
        name = f"{level}_{corner}.spef"
        if name in paths and f'*DESIGN "{level}"' not in head(paths[name]):
            failures.append(f"{name}: not the parasitics of {level}")
        for mode in MODES:
            name = f"constraints/{level}_{corner}.{mode}.sdc"
            if name in paths and not head(paths[name], 200).startswith(f"# generated by {GENERATOR}"):
                failures.append(f"{name}: not written by {GENERATOR}")

    # worst slack of each mode, corner and check against the sign-off's
    slack = {}
    try:
        with open(args.timing) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["group"] == "all":
                    slack[(row["mode"], row["corner"], row["check"])] = (row["handoff_ps"], row["signoff_ps"])
    except (OSError, KeyError) as error:
        failures.append(f"{args.timing}: {error}")
    missing = [key for key in ((mode, corner, check) for mode in MODES for corner in ("slow", "fast")
                               for check in ("setup", "hold")) if key not in slack]
    if missing:
        failures.append(f"{args.timing}: no worst slack of {'/'.join(missing[0])}")
    if failures:
        for failure in failures:
            print(f"FAIL {level}/{failure}")
        sys.exit(1)

    for row in rows:
        row.insert(5, f"{os.path.getsize(paths[row[0]]):,}")

    # register file macros, through the partitions' netlists of this hand-off
    macros = instances(paths[f"{level}.v"], args.macro + args.partition)
    for part in args.partition:
        inside = instances(os.path.join(args.handoff, part, f"{part}.v"), args.macro)
        for name in args.macro:
            macros[name] += macros[part] * inside[name]
    macros = {name: macros[name] for name in args.macro if macros[name]}
    macro_list = " and ".join(f"{count} of {name}" for name, count in macros.items())

    metals = [layer for layer in obstructions if re.fullmatch(r"M\d+", layer)]
    banded = "".join(
        f", but {layer} only in {count} bands, which leave the level's routing blockages on it free to the chip"
        for layer, count in obstructions.items()
        if layer in metals and count > 1
    )
    layers = {}
    for name, on in supplies.items():
        layers.setdefault(" and ".join(on), []).append(name)
    supply_list = ", ".join(f"{' and '.join(names)} on {on}" for on, names in layers.items())
    corner_list = ", ".join(
        f"{corner} ({values['nom_voltage']:.2f} V, {values['nom_temperature']:g} C)" for corner, values in corners.items()
    )
    partitions = ", ".join(args.partition)

    title = f"{level} hand-off views"
    text = [
        title,
        "=" * len(title),
        "",
        f"Generated by scripts/handoff_manifest.py (make handoff) from the results of {level} in {shown(build)},",
        f"stage {stage}, whose database {stage}.odb has the sha1 sum {sha1(database)}. Sources are named",
        f"within that folder, the parasitics within the sign-off run's folder {shown(os.path.join(args.signoff, args.signoff_run or level))},",
        "and the constraints within the repository. Edits are lost on the next hand-off.",
        "",
        args.release,
        "",
        table(["File", "View", "Source", "Stage", "Corner", "Bytes", "Timing"], rows),
        "",
        "Timing views",
        "------------",
        "",
        "Each Liberty view was written by flow/abstract.tcl in a session that loaded only its own corner:",
        f"{corner_list}. The constraints were those of mode func without set_driving_cell, and the",
        "parasitics those of the stage.",
    ]
    if partitions:
        text.append(f"The partitions ({partitions}) were read as their Liberty views of this hand-off.")
    text += [
        "",
        f"The register file macros ({macro_list}) have one typical Liberty view, which every corner",
        "reads with a derate of 10%, as every SDC here sets it. Every Liberty view here rests on them and is an",
        "estimate.",
        "",
        "The SPEF files are the extraction that the sign-off run timed. The kit has one set of extraction rules,",
        "so one extraction serves every corner and the two files are the same. The sign-off counts the resistance",
        "of the vias, which the flow's own extraction, and so the Liberty views, leave out.",
        "",
        "Layout and netlist",
        "------------------",
        "",
        "The GDS holds the layouts of the standard cells" + (f" and of the partitions ({partitions})" if partitions else "") + ".",
        "The register file macros have no layout and are empty cells in it.",
        "",
        f"The LEF abstract has {pins} pins, of which {supply_list} are the supply pins of the power grid.",
        f"It obstructs {metals[0]} to {metals[-1]} over the outline{banded}.",
        "",
        "The netlist is the routed one with scan, without fill cells and without supply connections.",
        "The pin order is the one that the floorplan step wrote.",
        "",
        "Constraints",
        "-----------",
        "",
        f"Each SDC holds the constraints of one mode at one corner and reads no other file. {GENERATOR} wrote it",
        "from the project's constraints of the mode and the files they source, whose comments it keeps, the reason",
        "for each exception among them. Every value is a number, times in ps and capacitances in fF, and the clocks",
        "are propagated. The typical corner has no SDC, since it has no SPEF here.",
        "",
        "The port budgets count from the clock's arrival at the register nearest the mean arrival over the level's",
        "registers, which the sign-off run chose at each corner. Each port delay takes in that arrival, the late one",
        "for -max and the early one for -min, added at an input and taken off at an output. Each file names the",
        "register and the two arrivals.",
        "",
        "scripts/handoff_timing.py timed the netlist, the SPEF and the SDC of this folder"
        + (f", on the partitions' Liberty views of this hand-off ({partitions})," if partitions else "")
        + " with the kit's Liberty,",
        "in both modes at both corners. Each worst slack of a check or path group was within",
        f"{TOLERANCE_PS:g} ps of the sign-off run's. Worst slack in ps:",
        "",
        table(["Mode", "Corner", "Setup", "Sign-off", "Hold", "Sign-off"],
              [[mode, corner, *slack[(mode, corner, "setup")], *slack[(mode, corner, "hold")]]
               for mode in MODES for corner in ("slow", "fast")]),
        "",
    ]
    with open(os.path.join(folder, "manifest.rst"), "w") as out:
        out.write("\n".join(text))
    print(f"{shown(folder)}/manifest.rst: {len(rows)} files")


if __name__ == "__main__":
    main()
