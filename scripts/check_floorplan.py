#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# floorplan and scan targets by level
TARGETS = {
    "csb_bank": {
        "utilization": 52.0,
        "utilization_max": 53.0,
        "aspect": 2.0,
        "top_layer": "M6",
        "sides": [
            ("in*_*", "S"),
            ("chg_*", "S"),
            ("ready", "S"),
            ("clk", "S"),
            ("rst_n", "S"),
            ("bank_id", "S"),
            ("ring_*", "W"),
            ("scan_*", "W"),
        ],
        "chains": {"clk": range(0, 13), "ring_clk": range(13, 14)},
    },
    "csb_bcast": {
        "utilization": 54.0,
        "utilization_max": 55.0,
        "aspect": 1.0,
        "top_layer": "M6",
        "sides": [
            ("chg0_*", "W"),
            ("chg2_*", "W"),
            ("chg1_*", "E"),
            ("chg3_*", "E"),
            ("flit_*", "N"),
            ("ready", "N"),
            ("clk", "S"),
            ("rst_n", "S"),
            ("ring_*", "W"),
            ("scan_*", "W"),
        ],
        "chains": {"clk": range(0, 7), "ring_clk": range(7, 8)},
    },
    "mallet_csb": {
        "utilization": None,
        "aspect": 1.3,
        "top_layer": "M7",
        "sides": [
            ("enq0_*", "NW"),
            ("deq0_*", "NW"),
            ("upd0_*", "NW"),
            ("enq1_*", "NE"),
            ("deq1_*", "NE"),
            ("upd1_*", "NE"),
            ("enq2_*", "SW"),
            ("deq2_*", "SW"),
            ("upd2_*", "SW"),
            ("enq3_*", "SE"),
            ("deq3_*", "SE"),
            ("upd3_*", "SE"),
            ("ring_*", "W"),
            ("scan_*", "W"),
        ],
        "chains": {"clk": range(64, 79), "ring_clk": range(79, 80)},
        "blocked_m7": 1.0 / 3.0,
    },
}

UTILIZATION_POINTS = 3.0
LOGIC_DEPTH = 10.0
ROW_HEIGHT = 0.27
CHANNEL_LIMIT = 12.0
LOGIC_SHARE = 0.1
ASPECT_TOLERANCE = 0.03
CHAIN_LIMIT = 500
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
MEMORY = re.compile(r"^fake(ram|regfile)")
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d|CKINV)")


class Results:
    def __init__(self, level, rows):
        self.level = level
        self.rows = rows
        self.used = set()
        self.passed = 0
        self.failed = 0

    def check(self, name, good, text):
        key = f"floorplan/{self.level}/{name}"
        covering = [row for row in self.rows if glob_match(row, key)]
        if good:
            self.passed += 1
            print(f"pass {name}: {text}")
        elif covering:
            self.used.update(covering)
            print(f"open {name}: {text} ({self.rows[covering[0]]})")
        else:
            self.failed += 1
            print(f"FAIL {name}: {text}")

    def skip(self, name, text):
        print(f"skip {name}: {text}")

    def close(self):
        for row in sorted(set(self.rows) - self.used):
            self.failed += 1
            print(f"FAIL pending: the row {row} covers nothing that fails, so it must be removed")
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


# the project's own checks have pending keys without a colon
def read_pending(path, level):
    rows = {}
    if path and os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and ":" not in words[0] and words[0].startswith(f"floorplan/{level}/"):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def statements(text):
    return [part.strip() for part in text.split(";")]


def read_lef(paths):
    cells = {}
    for path in paths:
        with open(os.path.expandvars(path), errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match[1], match[2]
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            pins = {}
            shapes = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin[2])
                use = re.search(r"\bUSE\s+(\w+)", pin[2])
                pins[pin[1]] = direction[1] if direction else "INPUT"
                if not use or use[1] in ("SIGNAL", "CLOCK"):
                    for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin[2]):
                        shapes.append(tuple(float(value) for value in rect.groups()))
            cells[name] = {
                "width": float(size[1]) if size else 0.0,
                "height": float(size[2]) if size else 0.0,
                "class": kind[1] if kind else "CORE",
                "pins": pins,
                "shapes": shapes,
            }
    return cells


def read_def(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    section = {}
    for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
        found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
        section[name] = found[1] if found else ""

    points = [float(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text)[1])]
    xs, ys = points[0::2], points[1::2]
    die = (min(xs), min(ys), max(xs), max(ys))

    rows = []
    for row in re.finditer(r"^\s*ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y = float(row[2]) / units, float(row[3]) / units
        rows.append((row[1], x, y, int(row[4]), int(row[5]), float(row[6]) / units))

    components = {}
    for item in statements(section["COMPONENTS"]):
        head = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if not head:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
        components[head[1].replace("\\", "")] = {
            "master": head[2],
            "status": place[1] if place else "UNPLACED",
            "x": float(place[2]) / units if place else 0.0,
            "y": float(place[3]) / units if place else 0.0,
            "orient": place[4] if place else "N",
            "halo": tuple(float(value) / units for value in halo.groups()) if halo else None,
        }

    pins = {}
    for item in statements(section["PINS"]):
        head = re.match(r"-\s+(\S+)", item)
        if not head:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        pins[head[1].replace("\\", "")] = {
            "direction": direction[1] if direction else "INPUT",
            "use": use[1] if use else "SIGNAL",
            "layer": layer[1] if layer else None,
            "x": float(place[2]) / units if place else None,
            "y": float(place[3]) / units if place else None,
        }

    nets = {}
    for item in statements(section["NETS"]):
        head = re.match(r"-\s+(\S+)", item)
        if not head:
            continue
        body = item.split("+", 1)[0]
        nets[head[1].replace("\\", "")] = [(owner.replace("\\", ""), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]

    blockages = []
    for item in statements(section["BLOCKAGES"]):
        layer = re.match(r"-\s+LAYER\s+(\w+)", item)
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            box = tuple(float(value) / units for value in rect.groups())
            blockages.append((layer[1] if layer else "PLACEMENT", box))

    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "blockages": blockages}


def read_settings(path):
    values = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            make = re.match(r"(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*)", line)
            tcl = re.match(r"set\s+(?:::env\()?(\w+)\)?\s+(.*)", line)
            if make:
                values[make[1]] = make[2].strip()
            elif tcl:
                values[tcl[1]] = tcl[2].strip().strip('"{}')
    return values


def footprint(component, cell):
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_of(layout):
    if not layout["rows"]:
        return layout["die"]
    heights = sorted({round(row[2], 4) for row in layout["rows"]})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.27)
    return (min(row[1] for row in layout["rows"]), heights[0],
            max(row[1] + row[3] * row[5] for row in layout["rows"]), heights[-1] + pitch)


def overlaps(one, two):
    margin = 1e-3
    return one[0] < two[2] - margin and one[2] > two[0] + margin and one[1] < two[3] - margin and one[3] > two[1] + margin


# free run in front of the pin edge, up to the core edge or the next macro
def open_depth(box, facing, core, others):
    if facing == "W":
        limit = max([core[0]] + [other[2] for other in others if other[2] <= box[0] and other[1] < box[3] and other[3] > box[1]])
        return box[0] - limit
    if facing == "E":
        limit = min([core[2]] + [other[0] for other in others if other[0] >= box[2] and other[1] < box[3] and other[3] > box[1]])
        return limit - box[2]
    if facing == "S":
        limit = max([core[1]] + [other[3] for other in others if other[3] <= box[1] and other[0] < box[2] and other[2] > box[0]])
        return box[1] - limit
    limit = min([core[3]] + [other[1] for other in others if other[1] >= box[3] and other[0] < box[2] and other[2] > box[0]])
    return limit - box[3]


# gap to a box east or north of this one, where their spans overlap and no third box lies between
def channel(box, other, rest):
    if other[0] >= box[2] and other[1] < box[3] and other[3] > box[1]:
        gap = (box[2], max(box[1], other[1]), other[0], min(box[3], other[3]))
    elif other[1] >= box[3] and other[0] < box[2] and other[2] > box[0]:
        gap = (max(box[0], other[0]), box[3], min(box[2], other[2]), other[1])
    else:
        return None
    return None if any(overlaps(third, gap) for third in rest) else gap


def area_inside(shape, region):
    width = min(shape[2], region[2]) - max(shape[0], region[0])
    height = min(shape[3], region[3]) - max(shape[1], region[1])
    return width * height if width > 0 and height > 0 else 0.0


def glob_match(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


# side of the unrotated macro that holds its signal pins, if they share one
def pin_edge(cell):
    count = defaultdict(int)
    for shape in cell["shapes"]:
        gaps = {"W": shape[0], "E": cell["width"] - shape[2], "S": shape[1], "N": cell["height"] - shape[3]}
        count[min(gaps, key=gaps.get)] += 1
    if not count:
        return None
    side = max(count, key=count.get)
    return side if count[side] >= 0.9 * len(cell["shapes"]) else None


def turned(edge, orient):
    mirror_x = {"W": "E", "E": "W", "N": "N", "S": "S"}
    mirror_y = {"N": "S", "S": "N", "W": "W", "E": "E"}
    if orient == "FN":
        return mirror_x[edge]
    if orient == "FS":
        return mirror_y[edge]
    if orient == "S":
        return mirror_x[mirror_y[edge]]
    return edge


def side_of(pin, die):
    gaps = {"W": pin["x"] - die[0], "E": die[2] - pin["x"], "S": pin["y"] - die[1], "N": die[3] - pin["y"]}
    return min(gaps, key=gaps.get)


def drivers_and_loads(layout, cells):
    driver, loads = {}, defaultdict(list)
    for net, ends in layout["nets"].items():
        for owner, pin in ends:
            if owner == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append(("PIN", pin))
                else:
                    driver[net] = ("PIN", pin)
                continue
            master = layout["components"].get(owner, {}).get("master")
            if cells.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                driver[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))
    return driver, loads


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    target = TARGETS[args.level]
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef"))) + args.lef
    cells = read_lef(lefs)
    layout = read_def(args.def_file)
    settings = read_settings(args.settings)
    results = Results(args.level, read_pending(args.pending, args.level))
    components = layout["components"]
    die = layout["die"]
    core = core_of(layout)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    macros = {name: component for name, component in components.items() if cells.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    missing = sorted({component["master"] for component in components.values() if component["master"] not in cells})
    results.check("views", not missing, f"{len(cells)} LEF cells read" + (f", no LEF for {', '.join(missing[:5])}" if missing else ""))

    # utilization
    if target["utilization"] is not None:
        area = 0.0
        for component in components.values():
            cell = cells.get(component["master"])
            if cell and not re.search(r"WELLTAP|SPACER|ENDCAP", cell["class"]) and not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
                area += cell["width"] * cell["height"]
        measured = 100.0 * area / (core_width * core_height)
        wanted = target["utilization"]
        results.check("utilization", abs(measured - wanted) <= UTILIZATION_POINTS,
                      f"{measured:.1f}% of the core is cells and macros, target {wanted:.0f}% within {UTILIZATION_POINTS:.0f} points")
        # The 833 ps grade keeps release 1.3's outlines, on which the starting
        # utilization may grow by one point at most.
        if target.get("utilization_max") is not None:
            results.check("utilization/most", measured <= target["utilization_max"],
                          f"{measured:.1f}% of the core is cells and macros, at most {target['utilization_max']:.0f}%")
        stated = settings.get("CORE_UTILIZATION")
        if stated:
            results.check("utilization/setting", abs(float(stated) - wanted) < 0.5, f"CORE_UTILIZATION is {stated}, target {wanted:.0f}")

    # outline
    ratio = core_width / core_height
    results.check("aspect", abs(ratio / target["aspect"] - 1.0) <= ASPECT_TOLERANCE,
                  f"core {core_width:.2f} x {core_height:.2f} um is {ratio:.3f}:1, target {target['aspect']}:1")

    # macros
    if macros:
        rotated = [name for name, component in macros.items() if component["orient"] not in ("N", "FN", "S", "FS")]
        results.check("macros/orientation", not rotated, "no macro is turned by 90 degrees" if not rotated else "turned by 90 degrees: " + ", ".join(rotated))
        boxes = {name: footprint(component, cells[component["master"]]) for name, component in macros.items()}
        shallow, away = [], []
        centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
        for name, component in macros.items():
            edge = pin_edge(cells[component["master"]])
            if edge is None:
                continue
            facing = turned(edge, component["orient"])
            box = boxes[name]
            if MEMORY.match(component["master"]):
                depth = open_depth(box, facing, core, [other for key, other in boxes.items() if key != name])
                if depth < LOGIC_DEPTH:
                    shallow.append(f"{name} ({component['orient']}, pins {facing}, {depth:.1f} um)")
            else:
                middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                toward = {"W": centre[0] < middle[0], "E": centre[0] > middle[0], "S": centre[1] < middle[1], "N": centre[1] > middle[1]}
                if not toward[facing]:
                    away.append(f"{name} ({component['orient']}, pins {facing})")
        if any(MEMORY.match(component["master"]) for component in macros.values()):
            results.check("macros/pins_face_logic", not shallow,
                          f"every memory faces its pins to at least {LOGIC_DEPTH:.0f} um of logic" if not shallow else "pins face an edge or a macro: " + ", ".join(shallow))
        if any(not MEMORY.match(component["master"]) for component in macros.values()):
            results.check("macros/pins_face_middle", not away, "every partition with pins on one side faces them to the middle of the die" if not away else "pins face away from the middle: " + ", ".join(away))
        partitions = {name: boxes[name] for name, component in macros.items() if not MEMORY.match(component["master"])}
        if len(partitions) > 1:
            wide = []
            for name, box in partitions.items():
                for other, facing in partitions.items():
                    gap = channel(box, facing, [third for key, third in partitions.items() if key not in (name, other)])
                    if gap is None or gap[2] - gap[0] <= 0 or gap[3] - gap[1] <= 0:
                        continue
                    width = min(gap[2] - gap[0], gap[3] - gap[1])
                    if width <= CHANNEL_LIMIT:
                        continue
                    filled = sum(area_inside(footprint(placed, cells[placed["master"]]), gap) for placed in components.values()
                                 if cells.get(placed["master"], {}).get("class") == "CORE")
                    if filled < LOGIC_SHARE * (gap[2] - gap[0]) * (gap[3] - gap[1]):
                        wide.append(f"{name} to {other} ({width:.1f} um)")
            results.check("macros/channels", not wide, f"every plain channel between partitions is at most {CHANNEL_LIMIT:.0f} um wide" if not wide else "plain channels too wide: " + ", ".join(wide))

        loose = [name for name, component in macros.items() if component["status"] != "FIXED"]
        results.check("macros/fixed", not loose, "every macro is FIXED" if not loose else "not FIXED: " + ", ".join(loose))

        # keep-outs
        stated = (settings.get("MACRO_ROWS_HALO_X"), settings.get("MACRO_ROWS_HALO_Y"))
        zones = {}
        for name, component in macros.items():
            box = boxes[name]
            if component["halo"]:
                left, bottom, right, top = component["halo"]
            elif all(stated):
                left = right = float(stated[0])
                bottom = top = float(stated[1])
            else:
                continue
            zones[name] = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
        results.check("keepout/halo", len(zones) == len(macros),
                      f"every macro has a keep-out of {stated[0]} by {stated[1]} um" if len(zones) == len(macros) else "macros with neither a halo nor MACRO_ROWS_HALO_X and _Y: " + ", ".join(sorted(set(macros) - set(zones))))
        rows = [name for name, x, y, count, _, step in layout["rows"]
                if any(overlaps((x, y, x + count * step, y + ROW_HEIGHT), zone) for zone in zones.values())]
        results.check("keepout/rows", not rows, "no row runs into a keep-out" if not rows else f"{len(rows)} rows run into a keep-out, such as {', '.join(rows[:4])}")
        on_rows = {round(y, 3) for _, _, y, _, _, _ in layout["rows"]}
        standard = [placed for placed in components.values() if cells.get(placed["master"], {}).get("class") == "CORE" and placed["status"] == "PLACED"]
        off_rows = sum(1 for placed in standard if round(placed["y"], 3) not in on_rows)
        intruders = []
        for other, placed in components.items() if off_rows <= 0.01 * len(standard) else ():
            cell = cells.get(placed["master"])
            if other in macros or not cell or placed["status"] == "UNPLACED" or "WELLTAP" in cell["class"] or placed["master"].startswith("TAPCELL"):
                continue
            shape = footprint(placed, cell)
            if any(overlaps(shape, zone) for zone in zones.values()):
                intruders.append(other)
        if off_rows > 0.01 * len(standard):
            results.skip("keepout/cells", f"{off_rows} of {len(standard)} cells are off their rows, so the placement is not legalized yet and the cut rows keep the keep-outs")
        else:
            results.check("keepout/cells", not intruders, "no standard cell lies in a keep-out" if not intruders else f"{len(intruders)} cells in keep-outs, such as {', '.join(intruders[:5])}")

    # pin sides
    wrong, unplaced = [], []
    for pattern, wanted in target["sides"]:
        for name, pin in layout["pins"].items():
            if not glob_match(pattern, re.sub(r"\[\d+\]$", "", name)):
                continue
            if pin["x"] is None:
                unplaced.append(name)
                continue
            side = side_of(pin, die)
            if len(wanted) == 2:
                half = "W" if pin["x"] < (die[0] + die[2]) / 2 else "E"
                if side != wanted[0] or half != wanted[1]:
                    wrong.append(f"{name} on {side}{half}")
            elif side != wanted:
                wrong.append(f"{name} on {side}")
    results.check("pins/placed", not unplaced, f"{len(layout['pins'])} pins placed" if not unplaced else "unplaced: " + ", ".join(unplaced[:8]))
    results.check("pins/sides", not wrong, "every port group lies on its edge" if not wrong else f"{len(wrong)} pins on the wrong edge, such as {', '.join(wrong[:6])}")

    # routing layers
    top = target["top_layer"]
    stated = settings.get("MAX_ROUTING_LAYER")
    results.check("layers/setting", stated == top, f"MAX_ROUTING_LAYER is {stated}, target {top}")
    high = [name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > LAYERS.index(top)]
    results.check("layers/pins", not high, f"every pin is on {top} or below" if not high else f"pins above {top}: " + ", ".join(high[:8]))
    if "blocked_m7" in target:
        stripes = [box for layer, box in layout["blockages"] if layer == "M7"]
        covered = sum(box[2] - box[0] for box in stripes if box[3] - box[1] >= 0.9 * (die[3] - die[1]))
        share = covered / (die[2] - die[0])
        results.check("layers/m7_reserved", abs(share - target["blocked_m7"]) <= 0.02,
                      f"full-height M7 blockages cover {100 * share:.1f}% of the width, target {100 * target['blocked_m7']:.1f}%")

    # scan chains
    driver, loads = drivers_and_loads(layout, cells)
    flops = {name for name, component in components.items() if FLOP.match(component["master"])}
    scan = {name for name in flops if SCAN_FLOP.match(components[name]["master"])}
    stitched = scan & {owner for ends in layout["nets"].values() for owner, pin in ends if pin == "SI"}
    if not stitched:
        results.skip("scan", f"{len(scan)} scan flops of {len(flops)} flops, chains not stitched yet")
    else:
        pin_net = {}
        for net, ends in layout["nets"].items():
            for owner, pin in ends:
                pin_net[(owner, pin)] = net

        def forward(net):
            found, seen, queue = [], set(), [net]
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for owner, pin in loads.get(current, []):
                    master = components.get(owner, {}).get("master", "")
                    if owner == "PIN":
                        found.append(("PIN", pin))
                    elif pin == "SI":
                        found.append((owner, pin))
                    elif PASS_THROUGH.match(master):
                        outputs = [name for name, way in cells[master]["pins"].items() if way == "OUTPUT"]
                        queue.extend(pin_net[(owner, out)] for out in outputs if (owner, out) in pin_net)
            return found

        def clock_root(flop):
            net, depth = pin_net.get((flop, "CLK")), 0
            while net and depth < 64:
                owner, pin = driver.get(net, (None, None))
                if owner == "PIN":
                    return pin
                master = components.get(owner, {}).get("master", "")
                if master.startswith("ICG"):
                    net = pin_net.get((owner, "CLK"))
                elif PASS_THROUGH.match(master):
                    inputs = [name for name, way in cells[master]["pins"].items() if way == "INPUT"]
                    net = pin_net.get((owner, inputs[0])) if inputs else None
                else:
                    return None
                depth += 1
            return None

        chained = set()
        for clock, indices in target["chains"].items():
            for index in indices:
                port = f"scan_in[{index}]"
                net = pin_net.get(("PIN", port))
                members, ending = [], None
                while net:
                    reached = forward(net)
                    following = [owner for owner, pin in reached if pin == "SI" and owner not in members]
                    outputs = [pin for owner, pin in reached if owner == "PIN" and pin.startswith("scan_out")]
                    if following:
                        members.append(following[0])
                        net = pin_net.get((following[0], "QN")) or pin_net.get((following[0], "Q"))
                    else:
                        ending = outputs[0] if outputs else None
                        net = None
                chained.update(members)
                domains = {clock_root(flop) for flop in members}
                name = f"scan/chain{index}"
                if not members:
                    results.check(name, False, f"nothing is stitched from {port}")
                    continue
                results.check(f"{name}/length", 0 < len(members) <= CHAIN_LIMIT, f"{len(members)} flops, at most {CHAIN_LIMIT}")
                results.check(f"{name}/domain", domains == {clock}, f"clocked by {', '.join(sorted(str(domain) for domain in domains)) or 'nothing'}, expected {clock}")
                results.check(f"{name}/end", ending == f"scan_out[{index}]", f"ends at {ending}")
        left = sorted(flop for flop in flops - chained if not re.search(r"stage1", flop))
        results.check("scan/coverage", not left, f"{len(chained)} flops on chains" + (f", {len(left)} flops on none, such as {', '.join(left[:4])}" if left else ""))

    return results.close()


if __name__ == "__main__":
    sys.exit(main())
