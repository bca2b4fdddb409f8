#!/usr/bin/env python3
import argparse
import collections
import gzip
import itertools
import json
import os
import re
import sys
import tomllib
import types

LEVELS = ["csb_bank", "csb_bcast", "mallet_csb"]
TOP = "mallet_csb"
TOP_TARGET_MW = 150.0
AREA_CUT_PCT = 5.0
GROUP_MIN_FLOPS = 8
RATE_MARGIN = 1.02
RATE_FLOOR = 1e-4

GROUP_PATTERN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$')
VALUES = re.compile(r'values\s*\(\s*"([^"]*)"')
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
LIBERTY_LIST = re.compile(r'"(/[^"]*\.lib(?:\.gz)?)"')
CLOCK_PORT = re.compile(r"create_clock\b.*\[get_ports \{?([^}\]\s]+)\}?\]")
BIT_SUFFIX = re.compile(r"\[\d+\]$")
INDEX = re.compile(r"\[\d+\]")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_units(text):
    voltage = re.search(r'voltage_unit\s*:\s*"?1(m?)V', text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    scale = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
    volts = 1e-3 if voltage and voltage.group(1) else 1.0
    farads = float(capacitance.group(1)) * scale[capacitance.group(2).lower()] if capacitance else 1e-12
    return volts * volts * farads


# cells, pins and clock energy
def read_liberty(path, cells):
    text = read_text(path)
    joules = liberty_units(text)
    stack = []
    cell = pin = None
    power = None
    for line in text.splitlines():
        if "{" not in line and "}" not in line and ":" not in line and "values" not in line:
            continue
        group = GROUP_PATTERN.match(line)
        if group:
            kind, name = group.groups()
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "area": 0.0, "sequential": False, "gate": False})
            elif kind in ("pin", "bus") and cell is not None and stack.count("pin") + stack.count("bus") == 1:
                pin = cell["pins"].setdefault(name, {})
            elif kind in ("ff", "ff_bank", "latch", "latch_bank", "statetable") and cell is not None:
                cell["sequential"] = True
            elif kind in ("rise_power", "fall_power") and pin is not None and "internal_power" in stack:
                power = kind
        elif power and VALUES.search(line):
            numbers = [float(value) for value in VALUES.search(line).group(1).split(",")]
            pin.setdefault("energy", {})[power] = joules * sum(numbers) / len(numbers)
            power = None
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                key, value = attribute.groups()
                if stack[-1] == "cell" and cell is not None:
                    if key == "area":
                        cell["area"] = float(value)
                    elif key == "clock_gating_integrated_cell":
                        cell["gate"] = True
                elif stack[-1] in ("pin", "bus") and pin is not None:
                    pin[key] = value.strip()
        opened = line.count("{") - (1 if group else 0)
        stack.extend(["?"] * opened)
        for _ in range(line.count("}")):
            if not stack:
                break
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and "pin" not in stack and "bus" not in stack:
                pin = None
            elif kind in ("rise_power", "fall_power"):
                power = None
    return cells


class Library:
    def __init__(self):
        self.cells = {}
        self.read = set()
        self.compiled = {}

    def load(self, paths):
        for path in paths:
            if path not in self.read:
                read_liberty(path, self.cells)
                self.read.add(path)

    def outputs(self, cell):
        pins = self.cells.get(cell, {}).get("pins", {})
        return [name for name, pin in pins.items() if pin.get("direction") == "output"]

    def direction(self, cell, pin):
        return self.cells.get(cell, {}).get("pins", {}).get(pin, {}).get("direction")

    def is_sequential(self, cell):
        entry = self.cells.get(cell)
        return bool(entry and entry["sequential"] and not entry["gate"])

    def is_gate(self, cell):
        entry = self.cells.get(cell)
        return bool(entry and entry["gate"])

    def is_combinational(self, cell):
        entry = self.cells.get(cell)
        if not entry or entry["sequential"] or entry["gate"]:
            return False
        return any(entry["pins"][name].get("function") for name in self.outputs(cell))

    # register files and partitions
    def is_macro(self, cell):
        entry = self.cells.get(cell)
        if not entry or entry["sequential"] or entry["gate"]:
            return False
        outputs = self.outputs(cell)
        return bool(outputs) and not any(entry["pins"][name].get("function") for name in outputs)

    # fill and tap cells
    def is_physical(self, cell):
        return not self.outputs(cell)

    # single-output function
    def logic(self, cell):
        if cell not in self.compiled:
            self.compiled[cell] = None
            outputs = self.outputs(cell)
            if len(outputs) == 1 and not self.is_sequential(cell) and not self.is_gate(cell):
                text = self.cells[cell]["pins"][outputs[0]].get("function")
                if text:
                    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
                    body = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
                    self.compiled[cell] = (text, names, eval(f"lambda {', '.join(names)}: bool({body})"))
        return self.compiled[cell]

    # buffer or inverter polarity
    def repeater(self, cell):
        logic = self.logic(cell)
        if logic and logic[0] in ("A", "!A"):
            return logic[0] == "!A"
        return None


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def bits_of(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [bit for part in split_top(expression[1:-1]) for bit in bits_of(part)]
    return [expression.lstrip("\\").strip()]


class Netlist:
    def __init__(self, path, library):
        self.instances = {}
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            match = re.match(r"\s*(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match or match.group(1) in KEYWORDS:
                continue
            pins = {}
            for connection in split_top(match.group(3)):
                pin = re.match(r"\.(\w+)\s*\((.*)\)$", connection, re.S)
                if pin:
                    pins[pin.group(1)] = bits_of(pin.group(2))
            self.instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                output = library.direction(cell, pin) == "output"
                for net in nets:
                    if output:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def output_nets(self, library, name):
        cell, pins = self.instances[name]
        return [net for pin in library.outputs(cell) for net in pins.get(pin, [])]


# clock network cells
def clock_cells(netlist, library, ports):
    reached, cells, gated = set(ports), set(), set()
    pending = list(ports)
    while pending:
        net = pending.pop()
        for name, pin in netlist.loads[net]:
            cell = netlist.instances[name][0]
            if library.is_gate(cell):
                if library.cells[cell]["pins"].get(pin, {}).get("clock") != "true":
                    continue
            elif not library.is_combinational(cell):
                continue
            cells.add(name)
            for output in netlist.output_nets(library, name):
                if net in gated or library.is_gate(cell):
                    gated.add(output)
                if output not in reached:
                    reached.add(output)
                    pending.append(output)
    return cells, gated


def classify(cell, name, library, clocked):
    if library.is_macro(cell):
        return "macro"
    if name in clocked:
        return "clock"
    if library.is_sequential(cell):
        return "flop"
    if library.is_physical(cell):
        return "physical"
    return "logic"


# hold muxes by flop
def hold_muxes(netlist, library):
    found = {}
    for name, (cell, pins) in netlist.instances.items():
        if not library.is_sequential(cell) or not pins.get("D"):
            continue
        own = {net: pin == "QN" for pin in library.outputs(cell) for net in pins.get(pin, [])}
        frontier = dict(own)
        for _ in range(3):
            grown = {}
            for net, inverted in frontier.items():
                for load, _ in netlist.loads[net]:
                    polarity = library.repeater(netlist.instances[load][0])
                    if polarity is None:
                        continue
                    for output in netlist.output_nets(library, load):
                        if output not in own:
                            grown[output] = inverted ^ polarity
            own.update(grown)
            frontier = grown

        net, inverted = pins["D"][0], False
        while net in netlist.driver and library.repeater(netlist.instances[netlist.driver[net][0]][0]) is not None:
            source = netlist.driver[net][0]
            inverted ^= library.repeater(netlist.instances[source][0])
            net = netlist.instances[source][1]["A"][0]
        if net not in netlist.driver:
            continue
        mux = netlist.driver[net][0]
        logic = library.logic(netlist.instances[mux][0])
        if not logic:
            continue
        _, names, function = logic
        inputs = {pin: netlist.instances[mux][1].get(pin, ["1'b0"])[0] for pin in names}
        feedback = {pin: own[net] for pin, net in inputs.items() if net in own}
        if not feedback:
            continue
        free = sorted({net for net in inputs.values() if net not in own})

        def value(q, fixed):
            arguments = {pin: (q ^ feedback[pin]) if pin in feedback else fixed[inputs[pin]] for pin in names}
            return function(**arguments) ^ inverted

        def cases(fixed):
            rest = [net for net in free if net not in fixed]
            for combination in itertools.product((False, True), repeat=len(rest)):
                yield dict(fixed, **dict(zip(rest, combination)))

        # a select cuts the output off D at one value and passes it for some data at the other
        cutters = []
        for pin in names:
            net = inputs[pin]
            if net in own or any(cut[1] == net for cut in cutters):
                continue
            for hold in (False, True):
                cut = all(value(False, case) == value(True, case) for case in cases({net: not hold}))
                keeps = any(not value(False, case) and value(True, case) for case in cases({net: hold}))
                if cut and keeps:
                    cutters.append((pin, net, hold))
                    break
        if cutters:
            found[name] = (mux, cutters)
    return found


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_power(path):
    rows = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return rows


# module instances in the RTL
def read_hierarchy(folder):
    modules = {}
    for file in sorted(os.listdir(folder)):
        if file.endswith(".v"):
            text = re.sub(r"//[^\n]*", "", read_text(os.path.join(folder, file)))
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                modules[match.group(1)] = match.group(2)
    names = "|".join(sorted(modules, key=len, reverse=True))
    instance = re.compile(rf"\b({names})\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.S)
    return {module: {match.group(2): match.group(1) for match in instance.finditer(body)}
            for module, body in modules.items()}


def register_of(flop):
    return BIT_SUFFIX.sub("", flop.split("$")[0])


def module_of(register, level, hierarchy):
    module, path, start = level, register.split("."), 0
    for index, segment in enumerate(path[:-1]):
        child = hierarchy.get(module, {}).get(INDEX.sub("", segment))
        if child:
            module, start = child, index + 1
    return module, ".".join(path[start:])


def root_of(netlist, library, net):
    while net in netlist.driver:
        source = netlist.driver[net][0]
        if library.repeater(netlist.instances[source][0]) is None:
            break
        net = netlist.instances[source][1]["A"][0]
    return net


# clock port behind a net
def clock_source(netlist, library, net):
    while net in netlist.driver:
        source, _ = netlist.driver[net]
        cell, pins = netlist.instances[source]
        if library.is_gate(cell):
            clock = [pin for pin, entry in library.cells[cell]["pins"].items() if entry.get("clock") == "true"]
            net = pins[clock[0]][0]
        elif library.repeater(cell) is not None:
            net = pins["A"][0]
        else:
            break
    return net


def final_netlist(folder):
    for stage in ("eco", "final"):
        path = os.path.join(folder, f"{stage}.v")
        if os.path.isfile(path):
            return path
    return None


def macro_limits(path):
    if not os.path.isfile(path):
        return {}
    with open(path, "rb") as handle:
        return tomllib.load(handle).get("power", {}).get("macro_mw", {})


def render(title, headers, rows, left=1):
    cells = [[str(item) for item in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) if cells else len(headers[column])
              for column in range(len(headers))]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    lines.append("   " + " ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    lines.append(rule)
    for row in cells:
        text = []
        for column, (item, width) in enumerate(zip(row, widths)):
            text.append(item.ljust(width) if column < left else item.rjust(width))
        lines.append("   " + " ".join(text).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    print()


def mw(watts):
    return f"{watts * 1e3:,.2f}"


def analyse(name, signoff, build, limits, rtl, library):
    level = types.SimpleNamespace(name=name)
    folder = os.path.join(signoff, name)
    level.figures = figures_of(signoff, name)
    library.load(LIBERTY_LIST.findall(read_text(os.path.join(folder, "power", "power.tcl"))))
    level.power = read_power(os.path.join(folder, "power", "instances.tsv"))
    level.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    level.limits = macro_limits(os.path.join(limits, f"{name}.limits.toml"))
    level.netlist = Netlist(final_netlist(os.path.join(build, name)), library)
    ports = CLOCK_PORT.findall(read_text(os.path.join(folder, "power", "mode.sdc")))
    level.clocked, level.gated_nets = clock_cells(level.netlist, library, ports)

    level.groups = collections.Counter()
    level.leakage = 0.0
    level.macros = {}
    for instance, (cell, internal, switching, leakage, total) in level.power.items():
        group = classify(cell, instance, library, level.clocked)
        level.groups[group] += total
        level.leakage += leakage
        if group == "macro":
            level.macros[instance] = cell

    level.hierarchy = read_hierarchy(rtl)
    level.final_muxes = hold_muxes(level.netlist, library)
    synth = os.path.join(build, name, "synth.v")
    level.synth_muxes = hold_muxes(Netlist(synth, library), library) if os.path.isfile(synth) else None
    return level


# load duty of each select
def select_duties(level, mux, cutters):
    duties = []
    for pin, net, hold in cutters:
        activity = level.activity.get(f"{mux}.{pin}") or level.activity.get(net)
        if activity:
            duties.append((1.0 - activity[1] if hold else activity[1], net))
    return duties


# output changes per cycle
def change_rate(level, library, flop):
    cell, pins = level.netlist.instances[flop]
    cycles = level.activity.get(f"{flop}.CLK", (0.0, 0.0))[0] / 2
    toggles = max((level.activity.get(f"{flop}.{pin}", (0.0, 0.0))[0] for pin in library.outputs(cell)), default=0.0)
    return toggles / cycles if cycles else None


# gateable register groups
def gate_groups(level, library):
    registers = collections.defaultdict(list)
    for flop, (mux, cutters) in level.final_muxes.items():
        clock = level.netlist.instances[flop][1].get("CLK", [None])[0]
        if clock in level.gated_nets:
            continue
        selects = [(duty, root_of(level.netlist, library, net)) for duty, net in select_duties(level, mux, cutters)]
        if selects:
            registers[register_of(flop)].append((flop, mux, selects))
    groups = []
    for register, flops in registers.items():
        shared = collections.Counter(root for _, _, selects in flops for root in {root for _, root in selects})
        enable = max(shared, key=lambda root: (shared[root], root))
        members = []
        for flop, mux, selects in flops:
            duty = max((duty for duty, root in selects if root == enable), default=None)
            rate = change_rate(level, library, flop)
            # a flop that changes more often than its enable lets it load is a counter or a state register
            if duty is not None and rate is not None and rate <= duty * RATE_MARGIN + RATE_FLOOR:
                members.append((flop, mux, duty))
        if len(members) >= GROUP_MIN_FLOPS:
            groups.append((register, enable, members))
    return groups


# feedback repeaters of one mux
def feedback_area(level, library, flop, mux):
    area = 0.0
    cell, pins = level.netlist.instances[flop]
    for pin in library.outputs(cell):
        for net in pins.get(pin, []):
            for load, _ in level.netlist.loads[net]:
                if library.repeater(level.netlist.instances[load][0]) is None:
                    continue
                outputs = level.netlist.output_nets(library, load)
                if outputs and all(name == mux for output in outputs for name, _ in level.netlist.loads[output]):
                    area += library.cells[level.netlist.instances[load][0]]["area"]
    return area


def figures_of(signoff, name):
    with open(os.path.join(signoff, name, "report.json")) as handle:
        return json.load(handle)["figures"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--signoff")
    parser.add_argument("--build")
    parser.add_argument("--limits")
    parser.add_argument("--rtl")
    parser.add_argument("--before")
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    args = parser.parse_args()
    signoff = args.signoff or os.path.join(args.root, "build", "signoff")
    build = args.build or os.path.join(args.root, "build")
    limits = args.limits or os.path.join(args.root, "signoff")
    rtl = args.rtl or os.path.join(args.root, "rtl")
    before = args.before or signoff

    for name in args.levels:
        for path in (os.path.join(signoff, name, "report.json"), os.path.join(before, name, "report.json")):
            if not os.path.isfile(path):
                print(f"no sign-off report at {path}")
                return 1

    library = Library()
    levels = {name: analyse(name, signoff, build, limits, rtl, library) for name in args.levels}
    gates = [row for level in levels.values() for row in level.power.values() if library.is_gate(row[0])]
    gate_power = sum(row[4] for row in gates) / len(gates) if gates else 0.0
    gate_area = min((library.cells[row[0]]["area"] for row in gates), default=0.0)

    # power by group
    rows = []
    for level in levels.values():
        added = sum(level.limits.get(cell, 0.0) * 1e-3 for cell in level.macros.values())
        partitions = sum(figures_of(signoff, cell)["power_mw"] * 1e-3 for cell in level.macros.values() if cell in LEVELS)
        own = {group: watts for group, watts in level.groups.items() if group != "physical"}
        rows.append([level.name, mw(own.get("macro", 0.0)), mw(own.get("flop", 0.0)), mw(own.get("clock", 0.0)),
                     mw(own.get("logic", 0.0)), mw(level.leakage), mw(added), mw(partitions),
                     mw(sum(own.values()) + added + partitions), f"{level.figures['power_mw']:,.2f}"])
    render("Power at the workload by group, mW",
           ["Level", "Macros", "Flops", "Clock tree", "Logic", "Leakage", "Added", "Partitions", "Sum",
            "Sign-off"], rows)
    worst = max(abs(level.groups[group] * 1e3 - level.figures[figure])
                for level in levels.values()
                for group, figure in (("flop", "sequential_power_mw"), ("clock", "clock_power_mw"),
                                      ("logic", "combinational_power_mw")))
    print(f"Flops, clock tree and logic differ from the sign-off's sequential, clock and combinational power "
          f"by at most {worst:.4f} mW.")
    print()

    # register file clocks
    rows = []
    macro_saving = collections.Counter()
    for level in levels.values():
        for instance, cell in sorted(level.macros.items()):
            pins = library.cells[cell]["pins"]
            if "rclk" not in pins or "wclk" not in pins:
                continue
            now = free = gated = 0.0
            duty = {}
            for clock, enable in (("rclk", "ren_in"), ("wclk", "wen_in")):
                energy = pins[clock].get("energy", {})
                per_edge = (energy.get("rise_power", 0.0) + energy.get("fall_power", 0.0)) / 2
                net = level.netlist.instances[instance][1][clock][0]
                edges = level.activity.get(clock_source(level.netlist, library, net), (0.0, 0.0))[0]
                duty[enable] = level.activity.get(f"{instance}.{enable}", (0.0, 0.0))[1]
                now += per_edge * level.activity.get(f"{instance}.{clock}", (0.0, 0.0))[0]
                free += per_edge * edges
                gated += per_edge * edges * duty[enable] + (0.0 if net in level.gated_nets else gate_power)
            total = level.power[instance][4] + level.limits.get(cell, 0.0) * 1e-3
            macro_saving[level.name] += now - gated
            rows.append([level.name, instance, f"{duty['ren_in']:.3f}", f"{duty['wen_in']:.3f}",
                         f"{per_edge * 1e12:.3f}", mw(now), mw(total), mw(total - now + free),
                         mw(total - now + gated)])
    render("Register file clocks at the workload",
           ["Level", "Macro", "Read duty", "Write duty", "pJ per edge", "Clock pins, mW", "Macro, mW", "Free, mW",
            "Gated, mW"], rows, 2)

    # hold multiplexers
    modules = collections.OrderedDict()
    registers = collections.OrderedDict()
    group_saving = collections.Counter()
    area = collections.Counter()
    clock_gates = collections.Counter()
    all_muxes = collections.Counter()
    for level in levels.values():
        synth = level.synth_muxes or {}
        for flop, (cell, _) in sorted(level.netlist.instances.items()):
            if library.is_sequential(cell):
                module = module_of(register_of(flop), level.name, level.hierarchy)[0]
                summary = modules.setdefault((level.name, module), collections.Counter())
                summary["flops"] += 1
                summary["synth"] += flop in synth
                summary["final"] += flop in level.final_muxes
                if flop in level.final_muxes:
                    mux = level.final_muxes[flop][0]
                    all_muxes[level.name] += library.cells[level.netlist.instances[mux][0]]["area"]
        roots = set()
        for register, root, members in gate_groups(level, library):
            flops = [flop for flop, _, _ in members]
            duty = sum(duty for _, _, duty in members) / len(members)
            power = sum(level.power[flop][1] + level.power[mux][4] for flop, mux, _ in members)
            cost = 0.0 if root in roots else gate_power
            roots.add(root)
            saving = (1.0 - duty) * power - cost
            module, leaf = module_of(register, level.name, level.hierarchy)
            row = registers.setdefault((level.name, module, INDEX.sub("[n]", leaf)), collections.Counter())
            row["groups"] += 1
            row["flops"] += len(flops)
            row["duty"] += duty * len(flops)
            row["saving"] += saving
            summary = modules[(level.name, module)]
            summary["groups"] += 1
            summary["gated"] += len(flops)
            summary["duty"] += duty * len(flops)
            summary["saving"] += saving
            group_saving[level.name] += saving
            area[level.name] += sum(library.cells[level.netlist.instances[mux][0]]["area"]
                                    + feedback_area(level, library, flop, mux) for flop, mux, _ in members)
        clock_gates[level.name] = len(roots)

    rows = []
    for (name, module, leaf), row in registers.items():
        width = row["flops"] / row["groups"]
        rows.append([name, module, leaf, row["groups"], f"{width:.0f}" if width == int(width) else f"{width:.1f}",
                     row["flops"], f"{row['duty'] / row['flops']:.3f}", f"{row['saving'] * 1e3:.3f}"])
    render(f"Registers of at least {GROUP_MIN_FLOPS} flops on one load enable",
           ["Level", "Module", "Register", "Copies", "Width", "Flops", "Load duty", "Saving, mW"], rows, 3)
    rows = []
    for (name, module), summary in modules.items():
        if not summary["final"] and not summary["synth"]:
            continue
        duty = f"{summary['duty'] / summary['gated']:.3f}" if summary["gated"] else "n/a"
        rows.append([name, module, summary["flops"], summary["synth"], summary["final"], summary["groups"],
                     summary["gated"], duty, f"{summary['saving'] * 1e3:.2f}"])
    render("Hold multiplexers by module",
           ["Level", "Module", "Flops", "Muxes, synth", "Muxes, final", "Groups", "Flops gated", "Load duty",
            "Saving, mW"], rows, 2)

    # expected power and area
    rows = []
    saving = {}
    for level in levels.values():
        inner = sum(saving.get(cell, 0.0) for cell in level.macros.values())
        saving[level.name] = macro_saving[level.name] + group_saving[level.name] + inner
        now = level.figures["power_mw"]
        after = now - saving[level.name] * 1e3
        limit = figures_of(before, level.name)["power_mw"]
        if level.name == TOP:
            limit = min(limit, TOP_TARGET_MW)
        rows.append([level.name, mw(macro_saving[level.name]), mw(group_saving[level.name]), mw(inner),
                     f"{now:,.2f}", f"{after:,.2f}", f"{limit:,.2f}", "met" if after <= limit else "not met"])
    render("Expected power with gated clocks, mW",
           ["Level", "Register files", "Register groups", "Partitions", "Signed off", "Expected", "Target",
            "Verdict"], rows)
    rows = []
    for level in levels.values():
        reference = figures_of(before, level.name)["cell_area_um2"]
        now = level.figures["cell_area_um2"]
        added = gate_area * (clock_gates[level.name] + 2 * sum("rclk" in library.cells[cell]["pins"]
                                                               for cell in level.macros.values()))
        less = 100.0 * (reference - now + area[level.name] - added) / reference
        rows.append([level.name, f"{reference:,.0f}", f"{now:,.0f}", f"{all_muxes[level.name]:,.1f}",
                     f"{area[level.name]:,.1f}", f"{added:,.1f}", f"{less:.1f}", f"{AREA_CUT_PCT:g}",
                     "met" if less >= AREA_CUT_PCT else "not met"])
    render("Cell area, um2",
           ["Level", "Reference", "Signed off", "All hold muxes", "Removed", "Gates added", "Less, %", "Target, %",
            "Verdict"], rows)
    print(f"A clock gate is counted at {gate_power * 1e6:.2f} uW and {gate_area:.3f} um2, the mean power and the "
          f"smallest area of the clock gates in the netlists read.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
