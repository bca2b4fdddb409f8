#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}
SESSIONS = ["flat", "flat_top_reference", "views"]
CHECKS = ["setup", "hold"]
BANK = re.compile(r"^u_bank[0-9]+ ")


def run_sessions(command, folder):
    # two sessions at a time, the slow and the fast corner of one kind
    failed = []
    for session in SESSIONS:
        running = []
        for corner in CORNERS:
            environment = dict(os.environ, SESSION=session, CORNER=corner, MEASURE_DIR=folder)
            log = open(os.path.join(folder, f"{session}_{corner}.log"), "w")
            running.append((f"{session}_{corner}", log,
                            subprocess.Popen(shlex.split(command), env=environment, stdout=log,
                                             stderr=subprocess.STDOUT)))
        for name, log, process in running:
            if process.wait():
                failed.append(name)
            log.close()
    return failed


def read_session(path):
    data = {"slack": {}, "reference": {}, "path": {}, "crossing": [], "annotation": {},
            "input": [], "complete": False}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            kind = row[0]
            if kind == "slack":
                data["slack"][(row[1], row[2])] = (float(row[3]), float(row[4]))
            elif kind == "reference":
                data["reference"][(row[1], row[2])] = (row[3], float(row[4]), float(row[5]), float(row[6]))
            elif kind == "path":
                data["path"][(row[1], row[2], row[4])] = (row[3], float(row[5]), row[6], row[7])
            elif kind == "crossing":
                data["crossing"].append((row[1], row[2], float(row[3]), row[4], row[5]))
            elif kind == "annotation":
                data["annotation"][row[1]] = (int(row[2]), row[3:])
            elif kind == "input":
                data["input"].append(row[1])
            elif kind == "end":
                data["complete"] = True
    return data


# {check: ps} of the worst slack of one mode and corner in the sign-off run
def read_signoff(folder, mode, corner):
    path = os.path.join(folder, mode, SIGNOFF_CORNERS[corner], "sta.tsv")
    if not os.path.isfile(path):
        return None, f"no sign-off timing at {path}"
    worst = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if row and row[0] == "worst":
                worst[{"max": "setup", "min": "hold"}[row[1]]] = float(row[2]) * 1000
    if set(worst) != set(CHECKS):
        return None, f"{path} gives no worst setup and hold slack"
    return worst, path


def kind_of(group):
    words = group.split()
    if len(words) == 3:
        return "partition inputs" if words[2] == "in" else "partition outputs"
    family, direction = words
    if family.startswith("scan"):
        return f"scan {direction}puts"
    if family.startswith("ring"):
        return f"ring {direction}puts"
    return f"core {direction}puts"


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def figure(value):
    return "-" if value is None else f"{round(value, 1) + 0.0:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("measure", nargs="?", default="build/measure")
    parser.add_argument("--run", help="command of one timing session, run for every session and corner")
    parser.add_argument("--signoff", default="build/signoff/mallet_csb/timing")
    args = parser.parse_args()

    passed = failed = 0

    def result(name, good, text):
        nonlocal passed, failed
        if good:
            passed += 1
        else:
            failed += 1
        print(f"{'pass' if good else 'FAIL'} {name}: {text}")

    os.makedirs(args.measure, exist_ok=True)
    if args.run:
        for name in run_sessions(args.run, args.measure):
            print(f"session {name} ended with an error, see {os.path.join(args.measure, name + '.log')}")

    # sessions, with every input present and every loaded net annotated
    sessions = {}
    for session in SESSIONS:
        for corner in CORNERS:
            name = f"{session}_{corner}"
            path = os.path.join(args.measure, f"{name}.tsv")
            data = read_session(path) if os.path.isfile(path) else None
            if data is None or not data["complete"]:
                reason = "not finished" if data else "not written"
                log = os.path.join(args.measure, f"{name}.log")
                if os.path.isfile(log):
                    with open(log) as handle:
                        lines = [line.strip() for line in handle if line.startswith(("FAIL", "Error", "[ERROR"))]
                    reason += f" ({lines[0]})" if lines else f", see {log}"
                result(f"inputs/{name}", False, f"{path} {reason}")
                continue
            sessions[(session, corner)] = data
            for mode in MODES:
                count, examples = data["annotation"].get(mode, (None, []))
                label = f"{mode}/{corner}/parasitics" if session == "flat" else f"{session}/{mode}/{corner}/parasitics"
                if count is None:
                    result(label, False, "not checked")
                else:
                    result(label, count == 0, f"{count} drivers of loaded nets without parasitics"
                           + (f", such as {', '.join(examples)}" if count else ""))

    signoff = {}
    for mode in MODES:
        for corner in CORNERS:
            worst, source = read_signoff(args.signoff, mode, corner)
            if worst is None:
                result(f"inputs/signoff/{mode}/{corner}", False, source)
            else:
                signoff[(mode, corner)] = worst

    # Flat slack is judged with the port budgets counted from the top's own
    # registers, as the top and its views count them. The mean over every
    # register, partitions included, moves the reference and is only reported.
    for mode in MODES:
        for corner in CORNERS:
            data = sessions.get(("flat_top_reference", corner))
            for check in CHECKS:
                if data is None or (mode, check) not in data["slack"]:
                    result(f"{mode}/{corner}/{check}", False, "no flat slack")
                    continue
                worst, total = data["slack"][(mode, check)]
                result(f"{mode}/{corner}/{check}", worst >= 0, f"worst slack {worst:.1f} ps, tns {total:.1f} ps")

    lines = ["Flat timing of mallet_csb", "=========================", ""]
    flat_inputs = sorted({file for (session, _), data in sessions.items() if session == "flat" for file in data["input"]})
    lines += [
        "The top's routed netlist after its ECO and the routed netlists of the four banks and the broadcaster are",
        "linked into one design, with each level's extracted parasitics (each partition's read once for every copy).",
        "One corner is loaded in each session, and both modes are timed in it with the committed constraints and",
        "propagated clocks. Slack is in ps.",
        "",
        "Inputs: " + (", ".join(flat_inputs) if flat_inputs else "none read") + ".",
        "",
        "Slack",
        "-----",
        "",
    ]

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            flat = sessions.get(("flat", corner), {}).get("slack", {})
            views = sessions.get(("views", corner), {}).get("slack", {})
            fixed = sessions.get(("flat_top_reference", corner), {}).get("slack", {})
            own = signoff.get((mode, corner), {})
            row = [mode, corner]
            for check in CHECKS:
                worst, total = flat.get((mode, check), (None, None))
                row += [figure(worst), figure(total)]
            for check in CHECKS:
                row += [figure(own.get(check)), figure(views.get((mode, check), (None,))[0]),
                        figure(fixed.get((mode, check), (None,))[0])]
            rows.append(row)
    lines += table(rows, ["mode", "corner", "setup", "setup tns", "hold", "hold tns",
                          "setup top", "views", "top ref.", "hold top", "views", "top ref."])
    lines += [
        "",
        "The first four figures are flat, with the port budgets counted from the mean over every register of the",
        "clock. The verdict takes the \"top ref.\" figures, the flat design with its port budgets counted from the",
        "top's own registers as the top and its views count them. \"top\" is the top's own sign-off run on the",
        "partitions' views, with the",
        "sign-off extraction of the top. \"views\" is the same top timed here on the views with the flow's",
        "parasitics, and \"top ref.\" the flat design with its port budgets counted from the top's own registers.",
        "",
        "Worst paths across partition boundaries",
        "---------------------------------------",
        "",
    ]
    rows = []
    for corner in CORNERS:
        data = sessions.get(("flat", corner))
        if data is None:
            continue
        for mode, check, slack, start, end in data["crossing"]:
            rows.append([mode, corner, check, f"{slack:.1f}", start, end])
    ordered = sorted(rows, key=lambda row: (MODES.index(row[0]), CORNERS.index(row[1]), CHECKS.index(row[2])))
    lines += table(ordered, ["mode", "corner", "check", "slack", "startpoint", "endpoint"]) if rows else ["none"]

    # reference registers of the port budgets
    lines += ["", "Port budget references", "----------------------", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for clock in ["clk", "ring_clk"]:
                row = [mode, corner, clock]
                for session in ["flat", "views"]:
                    found = sessions.get((session, corner), {}).get("reference", {}).get((mode, clock))
                    row += [found[0], f"{found[1]:.1f}", f"{found[3]:.1f}"] if found else ["-", "-", "-"]
                rows.append(row)
    lines += table(rows, ["mode", "corner", "clock", "flat register", "early", "mean", "views register",
                          "early", "mean"])
    lines += [
        "",
        "Input and output delays count from the register nearest the mean clock arrival over the registers that a",
        "session sees. The views hide the partitions' registers, and flat timing counts them.",
        "",
    ]

    # views less flat for every port and partition pin, as loss
    losses = defaultdict(lambda: defaultdict(lambda: None))
    worst_flat = defaultdict(lambda: None)
    pins = defaultdict(set)
    detail = []
    for corner in CORNERS:
        views = sessions.get(("views", corner))
        if views is None:
            continue
        for key, (group, slack, start, end) in views["path"].items():
            mode, check, item = key
            merged = BANK.sub("u_bank* ", group)
            pins[merged].add(item)
            values = [slack]
            for session in ["flat", "flat_top_reference"]:
                found = sessions.get((session, corner), {}).get("path", {}).get(key)
                values.append(found[1] if found else None)
                if found is None:
                    continue
                loss = slack - found[1]
                slot = (session, check, corner)
                previous = losses[merged][slot]
                losses[merged][slot] = loss if previous is None else max(previous, loss)
                if session == "flat":
                    previous = worst_flat[(merged, check)]
                    worst_flat[(merged, check)] = found[1] if previous is None else min(previous, found[1])
            detail.append([mode, corner, check, group, item] + ["" if value is None else f"{value:.3f}" for value in values])
    with open(os.path.join(args.measure, "flat_ports.tsv"), "w") as handle:
        handle.write("\t".join(["mode", "corner", "check", "group", "pin", "views", "flat", "flat_top_reference"]) + "\n")
        for row in sorted(detail):
            handle.write("\t".join(row) + "\n")

    lines += [
        "Port path groups",
        "----------------",
        "",
        "Each group holds the paths through one interface of the top or of a partition, the four banks together.",
        "The loss is the slack of the top on views less the flat slack of the same path, the largest over the",
        "pins of the group and both modes. A positive loss is slack that the views promise and flat timing does",
        "not find. The last two columns are the losses once the port budgets count from the top's own registers.",
        "",
    ]
    rows = []
    for group in sorted(losses, key=lambda group: (kind_of(group), group)):
        slot = losses[group]
        rows.append([group, len(pins[group]),
                     figure(slot[("flat", "hold", "slow")]), figure(slot[("flat", "hold", "fast")]),
                     figure(slot[("flat", "setup", "slow")]), figure(slot[("flat", "setup", "fast")]),
                     figure(worst_flat[(group, "hold")]), figure(worst_flat[(group, "setup")]),
                     figure(max((value for (session, check, _), value in slot.items()
                                 if session == "flat_top_reference" and check == "hold" and value is not None), default=None)),
                     figure(max((value for (session, check, _), value in slot.items()
                                 if session == "flat_top_reference" and check == "setup" and value is not None), default=None))])
    lines += table(rows, ["group", "pins", "hold slow", "hold fast", "setup slow", "setup fast",
                          "flat hold", "flat setup", "hold, top ref.", "setup, top ref."]) if rows else ["none"]

    # margins by kind of port path
    lines += ["", "Margins", "-------", ""]
    kinds = defaultdict(lambda: defaultdict(lambda: None))
    for group, slot in losses.items():
        for (session, check, corner), value in slot.items():
            if value is None:
                continue
            key = (session, check)
            previous = kinds[kind_of(group)][key]
            kinds[kind_of(group)][key] = value if previous is None else max(previous, value)
    rows = [[kind, figure(slot[("flat", "hold")]), figure(slot[("flat", "setup")]),
             figure(slot[("flat_top_reference", "hold")]), figure(slot[("flat_top_reference", "setup")])]
            for kind, slot in sorted(kinds.items())]
    lines += table(rows, ["port paths", "hold loss", "setup loss", "hold loss, top ref.", "setup loss, top ref."]) if rows else ["none"]
    every = {key: max((slot[key] for slot in kinds.values() if slot[key] is not None), default=None)
             for key in [("flat", "hold"), ("flat", "setup"), ("flat_top_reference", "hold"), ("flat_top_reference", "setup")]}
    lines += [
        "",
        f"A margin that covers every port path must be at least {figure(every[('flat', 'hold')])} ps for hold and "
        f"{figure(every[('flat', 'setup')])} ps for setup,",
        f"or {figure(every[('flat_top_reference', 'hold')])} ps and {figure(every[('flat_top_reference', 'setup')])} ps "
        "once the port budgets count from the top's own registers at every level.",
        "",
        f"{passed} passed, {failed} failed",
    ]
    report = os.path.join(args.measure, "flat_timing.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {report}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
