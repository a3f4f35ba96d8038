#!/usr/bin/env python3
# Flat timing of the top with its four slices

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SESSION = os.path.join(ROOT, "scripts/checks/flat_timing.tcl")
CORNERS = {"ss": "SS", "ff": "FF"}
# Physical-only cells have no Liberty view and are linked as empty boxes
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7")
# Clock tree synthesis adds these to balance a branch and leaves their outputs open
DUMMY_LOAD = re.compile(r"clkload\d+")


def session(args, corner, mode):
    out = os.path.join(args.out, "%s_%s" % (corner, mode))
    os.makedirs(out, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "SIGNOFF_CORNER": CORNERS[corner],
        "SIGNOFF_MODE": mode,
        "FLAT_OUT": out,
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_SLICE_NETLIST": args.slice_netlist,
        "FLAT_TOP_SPEF": args.top_spef.replace("{corner}", corner).replace("{CORNER}", CORNERS[corner]),
        "FLAT_SLICE_SPEF": args.slice_spef.replace("{corner}", corner).replace("{CORNER}", CORNERS[corner]),
    })
    for key in ("FLAT_TOP_NETLIST", "FLAT_SLICE_NETLIST", "FLAT_TOP_SPEF", "FLAT_SLICE_SPEF"):
        if not os.path.isfile(environment[key]):
            return None, "missing %s" % environment[key]
    for name in ("sta.log", "annotation.rpt", "unannotated.tsv", "opened_gates.txt", "check_setup.rpt", "setup.rpt",
                 "hold.rpt", "latency.tsv"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    log = os.path.join(out, "sta.log")
    print("flat: %s %s: sta, log %s" % (corner, mode, log), flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_splash", "-exit", SESSION], cwd=ROOT, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, "sta ran past %d s" % args.timeout
    text = open(log).read()
    if result.returncode != 0 or "flat: done" not in text:
        tail = [line for line in text.splitlines() if line.startswith("Error")][-1:]
        return None, "sta stopped (exit %d)%s" % (result.returncode, (": " + tail[0]) if tail else "")

    # Refuse what the session could not read
    problems = []
    for line in text.splitlines():
        if re.match(r"(Warning|Error)", line) and re.search(r"not found|unknown|cannot|could not|no such", line, re.I):
            if "black box" in line and PHYSICAL.search(line):
                continue
            problems.append(line.strip())
    if problems:
        return None, "%d unread items, first: %s" % (len(problems), problems[0])
    annotation = open(os.path.join(out, "annotation.rpt")).read()
    counts = [re.search(r"^Found (\d+) %sunannotated drivers" % kind, annotation, re.M) for kind in ("", "partially ")]
    if not all(counts):
        return None, "no annotation count in %s/annotation.rpt" % out
    unannotated, partial = (int(match.group(1)) for match in counts)
    partial_drivers = re.findall(r"^ (\S+)$", annotation[counts[1].end():], re.M)
    if len(partial_drivers) != partial:
        return None, "%s/annotation.rpt does not list the %d partially unannotated drivers" % (out, partial)

    # Leave out the clock tree's dummy loads, whose outputs have no net to extract
    drivers = [line.split("\t") for line in open(os.path.join(out, "unannotated.tsv")).read().splitlines()]
    if len(drivers) != unannotated or any(len(fields) != 3 for fields in drivers):
        return None, "%s/unannotated.tsv does not list the %d unannotated drivers" % (out, unannotated)
    loads = []
    nets = ["%s (in part)" % pin for pin in partial_drivers]
    for pin, cell, net in drivers:
        instance = pin.rpartition("/")[0].rpartition("/")[2]
        if net == "-" and DUMMY_LOAD.fullmatch(instance):
            loads.append(pin)
        else:
            nets.append("%s (%s, net %s)" % (pin, cell, net))
    if nets:
        return None, "%d nets without parasitics, first %s, see %s/annotation.rpt" % (len(nets), nets[0], out)
    if loads:
        print("flat: %s %s: %d clock tree dummy loads (clkload*) without an output net left out of the annotation"
              % (corner, mode, len(loads)))
    gates = re.search(r"^flat: (\d+) clock gates held open by SE$", text, re.M)
    if gates and int(gates.group(1)):
        print("flat: %s %s: %s clock gates held open by SE, timed with SE at 0 and no ENA check"
              % (corner, mode, gates.group(1)))

    # Accept only the warnings that holding those gates' SE at 0 gives
    expected = {"Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin %s." % pin
                for pin in open(os.path.join(out, "opened_gates.txt")).read().split()}
    setup_check = [line for line in open(os.path.join(out, "check_setup.rpt")).read().splitlines()
                   if line.strip() and line not in expected]
    if setup_check:
        return None, "check_setup reports %s, see %s/check_setup.rpt" % (setup_check[0], out)

    # Every register of a clock must see its rising edge
    reached = re.findall(r"^flat: %s %s (\S+) registers without a rising clock arrival (\d+)(.*)$" % (CORNERS[corner], mode),
                         text, re.M)
    if not reached:
        return None, "no clock arrival count in %s" % log
    for clock, count, examples in reached:
        if int(count):
            return None, "%s %s registers without a rising clock arrival, first %s" % (count, clock, examples.strip())

    slack = {}
    for label in ("setup", "hold"):
        match = re.search(r"^flat: %s %s %s (\S+)" % (CORNERS[corner], mode, label), text, re.M)
        if not match:
            return None, "no %s slack in %s" % (label, log)
        if match.group(1) == "none":
            return None, "no %s path in %s" % (label, mode)
        slack[label] = float(match.group(1))
    return slack, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/bowfin_wcu/final.v")
    parser.add_argument("--slice-netlist", default="build/wcu_slice/final.v")
    parser.add_argument("--top-spef", required=True, help="{corner} stands for ss or ff, {CORNER} for SS or FF")
    parser.add_argument("--slice-spef", required=True, help="{corner} stands for ss or ff, {CORNER} for SS or FF")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"], choices=sorted(CORNERS))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", default="build/checks/flat")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    for key in ("top_netlist", "slice_netlist", "top_spef", "slice_spef", "out"):
        setattr(args, key, os.path.abspath(getattr(args, key)))

    # Time one corner in each session, slow first
    table = os.path.join(args.out, "latency.tsv")
    if os.path.exists(table):
        os.remove(table)
    rows = []
    failures = []
    latency = []
    for corner in args.corners:
        for mode in args.modes:
            slack, problem = session(args, corner, mode)
            if slack is None:
                print("flat: %s %s: %s" % (corner, mode, problem))
                failures.append("%s %s" % (corner, mode))
                continue
            rows.append((corner, mode, slack["setup"], slack["hold"]))
            if slack["setup"] < 0 or slack["hold"] < 0:
                failures.append("%s %s" % (corner, mode))
            registers = os.path.join(args.out, "%s_%s" % (corner, mode), "latency.tsv")
            lines = open(registers).read().splitlines() if os.path.isfile(registers) else []
            if len(lines) < 2:
                print("flat: %s %s: no register latency in %s" % (corner, mode, registers))
                failures.append("%s %s latency" % (corner, mode))
                continue
            header = lines[0]
            latency += lines[1:]

    # Keep the registers' latencies for the skew check
    if latency:
        with open(table, "w") as handle:
            handle.write(header + "\n" + "\n".join(latency) + "\n")

    print("%-6s %-6s %12s %12s" % ("corner", "mode", "setup ps", "hold ps"))
    for corner, mode, setup, hold in rows:
        print("%-6s %-6s %12.1f %12.1f" % (corner, mode, setup, hold))
    worst = min((row[2] for row in rows), default=None), min((row[3] for row in rows), default=None)
    figure = "worst setup %s ps, hold %s ps" % tuple("n/a" if value is None else "%.1f" % value for value in worst)
    print("flat timing: %s (%s)" % ("FAIL (%s)" % ", ".join(failures) if failures else "PASS", figure))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
