#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        elif token[1] in ("module", "endmodule") and token[0] == "name":
            if statement:
                yield statement
            statement = [token]
        else:
            statement.append(token)
    if statement:
        yield statement


def net_names(items):
    # a name, optionally with a bit select, from each comma-separated item
    names = []
    index = 0
    while index < len(items):
        kind, value = items[index]
        if kind == "name":
            if items[index + 1:index + 2] == [("symbol", "[")]:
                close = items.index(("symbol", "]"), index)
                value += "[" + "".join(item[1] for item in items[index + 2:close]) + "]"
                index = close
            names.append(value)
        elif kind == "number":
            names.append(value)
        index += 1
    return names


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.loads = defaultdict(list)
        self.ports = set()
        self.assigned = set()


def read_netlist(path):
    modules = []
    module = None
    for statement in statements(open(path).read()):
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            modules.append(module)
        elif module is None or head in ("endmodule", "wire", "supply0", "supply1"):
            continue
        elif head in ("input", "output", "inout"):
            for name in net_names([item for item in statement[1:] if item[1] != ","]):
                module.ports.add(name)
        elif head == "assign":
            for name in net_names(statement[1:]):
                module.assigned.add(name)
        else:
            master, instance = statement[0][1], statement[1][1]
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == ("symbol", ".") and statement[index + 2] == ("symbol", "("):
                    pin = statement[index + 1][1]
                    depth = 0
                    end = index + 2
                    while True:
                        if statement[end] == ("symbol", "("):
                            depth += 1
                        elif statement[end] == ("symbol", ")"):
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    nets = net_names(statement[index + 3:end])
                    pins[pin] = nets
                    for net in nets:
                        module.loads[net].append((instance, pin))
                    index = end
                index += 1
            module.instances[instance] = (master, pins)
    return modules


def check_module(module, macros, gates, clock_pins):
    failures = []
    checked = 0
    for instance, (master, pins) in sorted(module.instances.items()):
        if not fnmatch.fnmatch(master, macros):
            continue
        for pin in clock_pins:
            checked += 1
            where = f"{instance}/{pin}"
            nets = pins.get(pin, [])
            if len(nets) != 1:
                failures.append(f"FAIL {where}: not connected")
                continue
            net = nets[0]
            others = [load for load in module.loads[net] if load != (instance, pin)]
            if net in module.ports:
                failures.append(f"FAIL {where}: on port {net}, not on a clock gate")
                continue
            if net in module.assigned:
                failures.append(f"FAIL {where}: net {net} is assigned, not driven by a clock gate")
                continue
            drivers = [(name, port) for name, port in others if port == "GCLK"
                       and fnmatch.fnmatch(module.instances[name][0], gates)]
            if len(drivers) != 1:
                found = ", ".join(f"{name}/{port}" for name, port in others) or "nothing"
                failures.append(f"FAIL {where}: net {net} is not driven by a clock gate ({found})")
            elif len(others) != 1:
                extra = ", ".join(f"{name}/{port}" for name, port in others if (name, port) != drivers[0])
                failures.append(f"FAIL {where}: gate {drivers[0][0]} also drives {extra}")
    return checked, failures


def main():
    parser = argparse.ArgumentParser(
        description="Checks that each register file clock pin is driven by a clock gate of its own.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--macros", default="fakeregfile_*", help="masters of the macros")
    parser.add_argument("--gates", default="ICG*", help="masters of the clock gates")
    parser.add_argument("--pins", default="rclk,wclk", help="clock pins of each macro")
    args = parser.parse_args()

    status = 0
    for path in args.netlists:
        for module in read_netlist(path):
            checked, failures = check_module(module, args.macros, args.gates, args.pins.split(","))
            for line in failures:
                print(line)
            if failures:
                print(f"FAIL {module.name}: {len(failures)} of {checked} macro clock pins not on a clock gate of "
                      f"their own ({path})")
                status = 1
            else:
                print(f"PASS {module.name}: {checked} macro clock pins, each on a clock gate of its own ({path})")
    return status


if __name__ == "__main__":
    sys.exit(main())
