#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from period import read_periods
from scan_shift import LEVELS, MACRO_MODELS, ROOT, cell_models, simulate

OUTPUTS = [f"{link}{port}_{signal}" for link, signal in
           (("enq", "credit"), ("enq", "ready"), ("deq", "credit"), ("deq", "ready"))
           for port in range(4)]
OUTPUTS += [f"upd{port}_valid" for port in range(4)] + ["ring_out_valid"]
RESET_BRANCH = re.compile(r"^(\s*)if\s*\(\s*!\s*\w*(rst|reset)\w*\s*\)\s*begin")


def drop_reset(path, register, work):
    # the register's assignments inside every reset branch of the file are removed
    lines = Path(path).read_text().splitlines(keepends=True)
    kept = []
    dropped = 0
    indent = None
    for line in lines:
        match = RESET_BRANCH.match(line)
        if indent is None and match:
            indent = match.group(1)
        elif indent is not None and re.match(rf"^{indent}end\b", line):
            indent = None
        elif indent is not None and re.match(rf"^\s*{re.escape(register)}\s*(\[[^\]]*\])?\s*<=", line):
            dropped += 1
            continue
        kept.append(line)
    if not dropped:
        sys.exit(f"{path} resets no register {register}")
    copy = Path(work) / "rtl" / Path(path).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text("".join(kept))
    print(f"{register} in {Path(path).name} loses its reset")
    return copy


def main():
    parser = argparse.ArgumentParser(description="four-state check of the top's control outputs after both resets")
    parser.add_argument("sources", nargs="*", help="RTL files, all of rtl/ by default")
    parser.add_argument("--netlist", metavar="STAGE", help="simulate the netlists of this stage in place of the RTL")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--file", action="append", default=[], metavar="LEVEL=FILE",
                        help="with --netlist, a level's netlist from elsewhere, such as an ECO's")
    parser.add_argument("--work", help="simulation folder, build/mallet_csb/reset_xcheck by default")
    parser.add_argument("--drop-reset", metavar="FILE:REGISTER",
                        help="take the reset off a register in a copy of the RTL")
    parser.add_argument("--case", metavar="FILE",
                        help="break the RTL as FILE says (drop-reset FILE REGISTER), and pass only if every "
                             "output that FILE names (unknown OUTPUT) is seen unknown")
    arguments = parser.parse_args()

    expected = []
    if arguments.case:
        text = Path(arguments.case).read_text()
        match = re.search(r"^drop-reset\s+(\S+)\s+(\S+)", text, re.M)
        if match:
            arguments.drop_reset = f"{match.group(1)}:{match.group(2)}"
        expected = re.findall(r"^unknown\s+(\S+)", text, re.M)

    build = Path(arguments.build)
    work = Path(arguments.work or build / "mallet_csb" / "reset_xcheck").resolve()
    work.mkdir(parents=True, exist_ok=True)
    if arguments.netlist:
        netlists = {level: build / level / f"{arguments.netlist}.v" for level in LEVELS}
        for entry in arguments.file:
            level, _, path = entry.partition("=")
            if level not in netlists or not path:
                sys.exit(f"--file {entry}: not LEVEL=FILE for one of {' '.join(LEVELS)}")
            netlists[level] = Path(path)
        design = [netlists[level] for level in LEVELS]
        for path in design:
            if not path.exists():
                sys.exit(f"{path} is missing")
    else:
        design = [Path(source) for source in arguments.sources] or sorted((ROOT / "rtl").glob("*.v"))
    if arguments.drop_reset:
        name, register = arguments.drop_reset.split(":")
        matches = [path for path in design if path.name in (name, f"{name}.v")]
        if len(matches) != 1:
            sys.exit(f"no single source file {name} to break")
        design[design.index(matches[0])] = drop_reset(matches[0], register, work)

    # the RTL takes its clock gate cells from the kit too
    sources = cell_models(work) + [ROOT / model for model in MACRO_MODELS] + design
    sources.append(ROOT / "tests" / "cases" / "reset_xcheck_bench.sv")
    periods = read_periods(ROOT / "constraints" / "csb_period.tcl")
    plusargs = [f"+clk_period_ns={periods['clk']}", f"+ring_period_ns={periods['ring_clk']}"]
    status, log = simulate(work, "reset_xcheck_bench", sources, plusargs)
    results = {name: (int(unknown), int(samples), rest) for name, unknown, samples, rest
               in re.findall(r"^(\w+): (\d+) of (\d+) samples unknown(.*)$", log, re.M)}

    passed = 0
    failed = []
    if status != 0 or not results:
        print(log[-4000:])
        print(f"FAIL simulation, log in {work / 'simulation.log'}")
        failed.append("simulation")

    for name in OUTPUTS:
        if name not in results:
            failed.append(name)
            print(f"FAIL {name}: no result from the simulation")
            continue
        unknown, samples, rest = results[name]
        if unknown:
            failed.append(name)
            print(f"FAIL {name}: unknown in {unknown} of {samples} samples{rest}")
        else:
            passed += 1
            print(f"PASS {name}: known in all {samples} samples")
    for line in re.findall(r"^(?:links|updates) .*$", log, re.M):
        print(line)
    print(f"{passed} passed, {len(failed)} failed")

    if arguments.case:
        missed = [name for name in expected if name not in failed]
        if missed or not expected or "simulation" in failed:
            print(f"not seen unknown: {', '.join(missed) or 'no output named'}")
            return 1
        print(f"the {len(expected)} outputs that the case names were seen unknown, as they must")
        return 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
