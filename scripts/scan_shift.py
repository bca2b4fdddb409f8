#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SIMULATE = ROOT / "tools" / "simulate.sh"
LEVELS = ["csb_bank", "csb_bcast", "mallet_csb"]
PARTITIONS = {"mallet_csb": ["csb_bank", "csb_bcast"]}
MACRO_MODELS = ["tb/csb_mem_pkg.sv", "tb/fakeregfile_128x64.sv", "tb/fakeregfile_64x64.sv"]
CHAIN_LIMIT = 500
RANDOM_SHIFTS = 64

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
SYNC_FIRST_STAGE = re.compile(r"\.stage1\b")
REPORT_LINE = re.compile(r"^chain (\d+): (\d+) flip-flops", re.M)

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X | re.S)


def cell_models(work):
    # The kit has behavioural models for its RVT cells only. The LVT and SLVT
    # cells share their function, so renamed copies stand in for them.
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    source = Path(platform) / "verilog" / "stdcell"
    folder = Path(work) / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for model in sorted(source.glob("asap7sc7p5t_*.v")) + [source / "empty.v"]:
        text = model.read_text()
        for vt in ("L", "R", "SL"):
            copy = folder / f"{model.stem}_{vt}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            files.append(copy)
    return files


def simulate(work, top, sources, plusargs=()):
    work = Path(work).resolve()
    listing = work / "sources.f"
    listing.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    command = [str(SIMULATE), top, str(listing)] + list(plusargs)
    result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "simulation.log").write_text(result.stdout)
    return result.returncode, result.stdout


class Element:
    def __init__(self, start, end, bits):
        self.start = start
        self.end = end
        self.bits = bits


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}

    def bits(self, pin):
        return [bit for element in self.pins.get(pin, []) for bit in element.bits]

    def net(self, pin):
        bits = self.bits(pin)
        return bits[0] if len(bits) == 1 else None


class Module:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}
        self.body = 0
        self.end = 0

    def vector(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def connect(self, modules):
        self.loads = {}
        self.drivers = {}
        self.port_bits = {}
        for port in self.ports:
            for bit in self.vector(port):
                self.port_bits[self.canonical(bit)] = (bit, self.directions[port])
        for instance in self.instances:
            sub = modules.get(instance.cell)
            for pin in instance.pins:
                bits = [self.canonical(bit) for bit in instance.bits(pin)]
                if sub is not None:
                    output = sub.directions.get(pin) == "output"
                else:
                    output = KIT_CELL.search(instance.cell) is not None and pin in CELL_OUTPUTS
                for position, bit in enumerate(bits):
                    entry = (instance, pin, len(bits) - 1 - position)
                    if output:
                        self.drivers[bit] = entry
                    else:
                        self.loads.setdefault(bit, []).append(entry)

    def scan_flops(self):
        return [instance for instance in self.instances if SCAN_FLOP.match(instance.cell)]


def number_bits(token):
    if "'" not in token:
        value = int(token)
        return [str((value >> index) & 1) for index in range(31, -1, -1)]
    width, rest = token.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    width = int(width) if width else 32
    if re.search(r"[xXzZ?]", digits):
        return ["x"] * width
    value = int(digits, base)
    return [str((value >> index) & 1) for index in range(width - 1, -1, -1)]


def parse_netlist(path):
    text = Path(path).read_text()
    tokens = [(match.lastgroup, match.group(), match.start(), match.end())
              for match in TOKEN.finditer(text) if match.lastgroup != "space"]
    modules = {}
    position = 0

    def peek():
        return tokens[position][1]

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token[1] != expected:
            raise SyntaxError(f"{path}: '{expected}' expected at offset {token[2]}, found '{token[1]}'")
        position += 1
        return token

    def bounds():
        take("[")
        high = int(take()[1])
        low = high
        if peek() == ":":
            take(":")
            low = int(take()[1])
        take("]")
        return high, low

    def expression(module):
        kind, value, _, _ = take()
        if value == "{":
            bits = []
            while True:
                bits += expression(module)
                if take()[1] == "}":
                    return bits
        if kind == "number":
            return number_bits(value)
        if peek() == "[":
            high, low = bounds()
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return module.vector(value)

    def element(module):
        start = tokens[position][2]
        bits = expression(module)
        return Element(start, tokens[position - 1][3], bits)

    while position < len(tokens):
        take("module")
        module = Module(take()[1], text)
        take("(")
        while peek() != ")":
            value = take()[1]
            if value != ",":
                module.ports.append(value)
        take(")")
        module.body = take(";")[3]

        while peek() != "endmodule":
            word = peek()
            if word in ("input", "output", "inout", "wire"):
                take()
                declared = bounds() if peek() == "[" else None
                while True:
                    net = take()[1]
                    if declared is not None:
                        module.ranges[net] = declared
                    if word != "wire":
                        module.directions[net] = word
                    if take()[1] == ";":
                        break

            elif word == "assign":
                take()
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                for target, source in zip(left, right):
                    if target != source:
                        module.aliases[target] = source

            else:
                cell = take()[1]
                instance = Instance(cell, take()[1])
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    elements = []
                    if peek() == "{":
                        take("{")
                        while True:
                            elements.append(element(module))
                            if take()[1] == "}":
                                break
                    elif peek() != ")":
                        elements.append(element(module))
                    take(")")
                    instance.pins[pin] = elements
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append(instance)

        module.end = take("endmodule")[2]
        modules[module.name] = module
    return modules


class ChainError(Exception):
    pass


class Design:
    def __init__(self, level, paths):
        self.level = level
        self.modules = {}
        for path in paths:
            self.modules.update(parse_netlist(path))
        for module in self.modules.values():
            module.connect(self.modules)
        self.top = self.modules[level]
        self.segments = {}
        self.clock_roots = {}

    def chain_count(self):
        return len(self.top.vector("scan_in"))

    def follow(self, module, net):
        # scan inputs and scan outputs that the net reaches through buffers and inverters
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            port = module.port_bits.get(net)
            if port is not None and port[0].startswith("scan_out["):
                found.append(("port", port[0], inverted))
            for instance, pin, bit in module.loads.get(net, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", (instance, pin, bit), inverted))
                elif BUFFER.match(instance.cell) and pin == "A":
                    stack.append((module.canonical(instance.net("Y")), inverted))
                elif INVERTER.match(instance.cell) and pin == "A":
                    stack.append((module.canonical(instance.net("Y")), inverted ^ 1))
                elif instance.cell in self.modules and pin == "scan_in":
                    found.append(("partition", (instance, pin, bit), inverted))
        return found

    def walk(self, module, port, prefix=""):
        chain = {"flops": [], "inverters": 0, "hops": [], "segments": []}
        net = module.canonical(port)
        visited = set()
        while True:
            found = self.follow(module, net)
            if not found:
                raise ChainError(f"{prefix}{net} reaches no scan input and no scan_out")
            if len(found) > 1:
                names = ", ".join(describe(kind, target) for kind, target, _ in found[:4])
                raise ChainError(f"{prefix}{net} forks to {names}")
            kind, target, inverted = found[0]
            chain["inverters"] += inverted
            if kind == "port":
                chain["end"] = target
                return chain

            instance, pin, bit = target
            if instance.name in visited:
                raise ChainError(f"{prefix}{instance.name} is reached twice")
            visited.add(instance.name)
            chain["hops"].append(target)
            if kind == "flop":
                chain["flops"].append(prefix + instance.name)
                net = module.canonical(instance.net("QN"))
                continue

            # through a partition, from its scan_in bit to the scan_out bit that the chain leaves by
            segment = self.segment(instance.cell, f"scan_in[{bit}]")
            chain["segments"].append((instance.cell, bit))
            chain["flops"] += [f"{prefix}{instance.name}/{flop}" for flop in segment["flops"]]
            chain["inverters"] += segment["inverters"]
            end = int(re.match(r"scan_out\[(\d+)\]", segment["end"]).group(1))
            outputs = instance.bits("scan_out")
            net = module.canonical(outputs[len(outputs) - 1 - end])

    def segment(self, cell, port):
        key = (cell, port)
        if key not in self.segments:
            self.segments[key] = self.walk(self.modules[cell], port, f"{cell}:")
        return self.segments[key]

    def clock_root(self, module, net):
        key = (module.name, net)
        if key in self.clock_roots:
            return self.clock_roots[key]
        root = None
        seen = set()
        while net not in seen:
            seen.add(net)
            port = module.port_bits.get(net)
            if port is not None and port[1] == "input":
                root = port[0]
                break
            driver = module.drivers.get(net)
            if driver is None:
                break
            instance = driver[0]
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = module.canonical(instance.net("A"))
            elif CLOCK_GATE.match(instance.cell):
                net = module.canonical(instance.net("CLK"))
            else:
                break
        self.clock_roots[key] = root
        return root

    def flop_domains(self):
        # clock port of every scan flip-flop, by its name in the chains
        domains = {}
        for flop in self.top.scan_flops():
            domains[flop.name] = self.clock_root(self.top, self.top.canonical(flop.net("CLK")))
        for instance in self.top.instances:
            sub = self.modules.get(instance.cell)
            if sub is None:
                continue
            for flop in sub.scan_flops():
                name = f"{instance.name}/{sub.name}:{flop.name}"
                domains[name] = self.clock_root(sub, sub.canonical(flop.net("CLK")))
        return domains


def describe(kind, target):
    if kind == "port":
        return target
    instance, pin, bit = target
    return f"{instance.name}.{pin}" + (f"[{bit}]" if kind == "partition" else "")


def read_reports(build, level):
    reports = {}
    # an ECO that adds flip-flops to the chains reports them again
    for name in [level] + PARTITIONS.get(level, []):
        for stage in ("eco", "gplace"):
            log = Path(build) / name / "logs" / f"{stage}.log"
            lengths = REPORT_LINE.findall(log.read_text()) if log.exists() else []
            if lengths:
                reports[name] = {int(chain): int(length) for chain, length in lengths}
                break
    return reports


def report_length(reports, level, index, chain):
    if level not in reports:
        return None
    total = reports[level].get(index, 0)
    for cell, bit in chain["segments"]:
        if bit not in reports.get(cell, {}):
            return None
        total += reports[cell][bit]
    return total


def verilog_net(net):
    if net in ("0", "1", "x"):
        return f"1'b{net}"
    if net.startswith("\\"):
        return net + " "
    return net


def break_chains(design, chains, cuts, inversions, work):
    # each chain is broken at the middle one of its connections in the level's own netlist
    module = design.top
    edits = []
    for index in cuts + inversions:
        chain = chains[index]
        if isinstance(chain, str) or not chain["hops"]:
            sys.exit(f"chain {index} has no connection of its own to break")
        instance, pin, bit = chain["hops"][len(chain["hops"]) // 2]
        elements = instance.pins[pin]
        width = sum(len(element.bits) for element in elements)
        offset = width - 1 - bit
        for element in elements:
            if offset < len(element.bits):
                break
            offset -= len(element.bits)
        where = f"{instance.name}.{pin}" + (f"[{bit}]" if width > 1 else "")

        bits = [verilog_net(net) for net in element.bits]
        if index in cuts:
            bits[offset] = "1'b0"
            print(f"chain {index} cut at {where}")
        else:
            inverted = f"scan_inverted_{index}"
            edits.append((module.body, module.body, f"\n wire {inverted};"))
            edits.append((module.end, module.end,
                          f" INVx1_ASAP7_75t_R scan_inverter_{index} (.A({bits[offset]}), .Y({inverted}));\n"))
            bits[offset] = inverted
            print(f"chain {index} inverted at {where}")
        text = bits[0] if len(bits) == 1 else "{" + ", ".join(bits) + "}"
        edits.append((element.start, element.end, text))

    text = module.text
    for start, end, replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + replacement + text[end:]
    path = Path(work) / f"{design.level}_broken.v"
    path.write_text(text)
    return path


def write_dut(design, work, shifts):
    module = design.top
    chains = design.chain_count()
    connections = []
    for port in module.ports:
        if port in ("clk", "ring_clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"        .{port}({port})")
        elif module.directions[port] == "input":
            connections.append(f"        .{port}({len(module.vector(port))}'d0)")
        else:
            connections.append(f"        .{port}()")
    lines = [
        f"`define SCAN_CHAINS {chains}",
        f"`define SCAN_SHIFTS {shifts}",
        "",
        "module scan_shift_dut (",
        "    input  wire clk,",
        "    input  wire ring_clk,",
        "    input  wire scan_en,",
        f"    input  wire [{chains - 1}:0] scan_in,",
        f"    output wire [{chains - 1}:0] scan_out",
        ");",
        "",
        f"    {module.name} u_dut (",
        ",\n".join(connections),
        "    );",
        "",
        "endmodule",
        "",
    ]
    path = Path(work) / "scan_shift_dut.v"
    path.write_text("\n".join(lines))
    return path


def write_patterns(lengths, work):
    # A one followed by as many zeros as the chain is long, then random bits.
    # Every chain shifts until the random part has come out of the longest.
    chains = len(lengths)
    longest = max([length for length in lengths if length is not None] + [0])
    shifts = 2 * (longest + 1) + RANDOM_SHIFTS
    stimulus = [[0] * chains for _ in range(shifts)]
    expected = [[0] * chains for _ in range(shifts + 1)]
    checked = [[0] * chains for _ in range(shifts + 1)]
    for index, length in enumerate(lengths):
        generator = random.Random(index)
        bits = [1] + [0] * (length or 0)
        bits += [generator.getrandbits(1) for _ in range(shifts - len(bits))]
        for shift in range(shifts):
            stimulus[shift][index] = bits[shift]
        if length is None:
            continue

        # every scan flip-flop feeds the next from QN, so an odd chain inverts
        parity = length % 2
        for shift in range(length, shifts + 1):
            expected[shift][index] = bits[shift - length] ^ parity
            checked[shift][index] = 1

    folder = Path(work) / "patterns"
    folder.mkdir(parents=True, exist_ok=True)
    for name, rows in (("stimulus", stimulus), ("expected", expected), ("checked", checked)):
        text = "".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in rows)
        (folder / f"{name}.mem").write_text(text)
    return shifts, folder


def main():
    parser = argparse.ArgumentParser(description="shift patterns through the scan chains of a netlist")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--stage", default="place", help="netlist of this stage (gplace, place, final)")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--work", help="simulation folder, build/LEVEL/scan_shift by default")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level's netlist from elsewhere, such as an ECO's")
    parser.add_argument("--cut", type=int, action="append", default=[], metavar="CHAIN",
                        help="cut the chain in a copy of the netlist")
    parser.add_argument("--invert", type=int, action="append", default=[], metavar="CHAIN",
                        help="add an inverter to the chain in a copy of the netlist")
    parser.add_argument("--case", metavar="FILE",
                        help="break the chains that FILE names (cut N, invert N), and pass only if "
                             "exactly they fail in the simulation")
    arguments = parser.parse_args()

    if arguments.case:
        for action, index in re.findall(r"^(cut|invert)\s+(\d+)", Path(arguments.case).read_text(), re.M):
            getattr(arguments, action).append(int(index))

    build = Path(arguments.build)
    work = Path(arguments.work or build / arguments.level / "scan_shift").resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlists = {level: build / level / f"{arguments.stage}.v" for level in [arguments.level] + PARTITIONS.get(arguments.level, [])}
    for entry in arguments.netlist:
        level, _, path = entry.partition("=")
        if level not in netlists or not path:
            sys.exit(f"--netlist {entry}: not LEVEL=FILE for a level of {arguments.level}")
        netlists[level] = Path(path)
    partitions = [netlists[part] for part in PARTITIONS.get(arguments.level, [])]
    netlist = netlists[arguments.level]
    for path in partitions + [netlist]:
        if not path.exists():
            sys.exit(f"{path} is missing")

    # chains as the flow stitched them
    design = Design(arguments.level, partitions + [netlist])
    chains = design.chain_count()
    stitched = []
    for index in range(chains):
        try:
            stitched.append(design.walk(design.top, f"scan_in[{index}]"))
        except ChainError as error:
            stitched.append(str(error))

    if arguments.cut or arguments.invert:
        netlist = break_chains(design, stitched, arguments.cut, arguments.invert, work)
        design = Design(arguments.level, partitions + [netlist])

    # expected lengths, from the flow's report where there is one
    reports = read_reports(build, arguments.level)
    if arguments.level not in reports:
        print(f"no chain report in {build / arguments.level / 'logs'}, lengths from the netlist alone")
    problems = {index: [] for index in range(chains)}
    lengths = []
    for index, chain in enumerate(stitched):
        if isinstance(chain, str):
            lengths.append(None)
            continue
        reported = report_length(reports, arguments.level, index, chain)
        if reported is not None and reported != len(chain["flops"]):
            problems[index].append(f"{len(chain['flops'])} flip-flops in the netlist, {reported} in the report")
        lengths.append(len(chain["flops"]) if reported is None else reported)

    # structure of the netlist that is simulated
    domains = design.flop_domains()
    traced = {}
    for index in range(chains):
        try:
            chain = design.walk(design.top, f"scan_in[{index}]")
        except ChainError as error:
            problems[index].append(f"trace: {error}")
            continue
        traced[index] = chain
        flops = chain["flops"]
        if chain["end"] != f"scan_out[{index}]":
            problems[index].append(f"ends at {chain['end']}")
        if lengths[index] is not None and len(flops) != lengths[index]:
            problems[index].append(f"{len(flops)} flip-flops, {lengths[index]} expected")
        if chain["inverters"] % 2:
            count = chain["inverters"]
            problems[index].append(f"{count} inverter{'s' if count > 1 else ''} besides the flip-flops")
        clocks = sorted({str(domains.get(flop)) for flop in flops})
        chain["domain"] = "+".join(clocks)
        if len(clocks) > 1:
            problems[index].append(f"mixes the clocks {', '.join(clocks)}")
        if len(flops) > CHAIN_LIMIT:
            problems[index].append(f"over {CHAIN_LIMIT} flip-flops")
        firsts = [flop for flop in flops if SYNC_FIRST_STAGE.search(flop)]
        if firsts:
            problems[index].append(f"holds the synchronizer stage {firsts[0]}")

    in_chains = [flop for chain in traced.values() for flop in chain["flops"]]
    missing = sorted(set(domains) - set(in_chains))
    doubled = len(in_chains) - len(set(in_chains))

    # shift simulation
    shifts, folder = write_patterns(lengths, work)
    dut = write_dut(design, work, shifts)
    sources = cell_models(work) + [ROOT / model for model in MACRO_MODELS] + partitions
    sources += [netlist, dut, ROOT / "tests" / "cases" / "scan_shift_bench.sv"]
    status, log = simulate(work, "scan_shift_bench", sources, [f"+patterns={folder}"])
    results = {int(index): (int(wrong), int(seen), rest) for index, wrong, seen, rest
               in re.findall(r"^chain (\d+): (\d+) of (\d+) shifts wrong(.*)$", log, re.M)}

    passed = 0
    failed = []
    mismatched = []
    if status != 0 or not results:
        print(log[-4000:])
        print(f"FAIL simulation, log in {work / 'simulation.log'}")
        failed.append("simulation")

    for index in range(chains):
        if index not in results:
            problems[index].append("no result from the simulation")
        elif lengths[index] is None:
            problems[index].append("length unknown, not simulated")
        else:
            wrong, seen, rest = results[index]
            if not seen:
                problems[index].append("no shift checked")
            elif wrong:
                mismatched.append(index)
                problems[index].append(f"scan_out[{index}] wrong in {wrong} of {seen} shifts{rest}")

        chain = traced.get(index)
        length = len(chain["flops"]) if chain else lengths[index]
        if length is None:
            summary = f"chain {index}"
        else:
            domain = chain["domain"] if chain else "clock unknown"
            inverting = "inverting" if length % 2 else "not inverting"
            summary = f"chain {index} ({domain}, {length} flip-flops, {inverting})"
        if problems[index]:
            failed.append(index)
            print(f"FAIL {summary}: {'; '.join(problems[index])}")
        else:
            passed += 1
            print(f"PASS {summary}")

    if missing or doubled:
        failed.append("stitching")
        first = f" ({missing[0]} first)" if missing else ""
        print(f"FAIL stitching: {len(missing)} scan flip-flops in no chain{first}, {doubled} in two chains")
    else:
        passed += 1
        print(f"PASS stitching: all {len(in_chains)} scan flip-flops in one chain each")

    by_domain = {}
    for chain in traced.values():
        by_domain.setdefault(chain["domain"], []).append(len(chain["flops"]))
    for domain, counts in sorted(by_domain.items()):
        if len(counts) == 1:
            print(f"{domain}: 1 chain of {counts[0]} flip-flops")
        else:
            print(f"{domain}: {len(counts)} chains of {min(counts)} to {max(counts)} flip-flops, {sum(counts)} in all")
    print(f"{passed} passed, {len(failed)} failed")

    if arguments.case:
        broken = sorted(set(arguments.cut + arguments.invert))
        chain_failures = [index for index in failed if isinstance(index, int)]
        if chain_failures != broken or mismatched != broken:
            print(f"broken chains {', '.join(map(str, broken))}, failed {', '.join(map(str, failed))}, "
                  f"wrong in the simulation {', '.join(map(str, mismatched))}")
            return 1
        print(f"chains {', '.join(map(str, broken))} failed as they must")
        return 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
