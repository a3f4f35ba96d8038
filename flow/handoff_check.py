#!/usr/bin/env python3
# Hand-off read-back and view check

import argparse
import filecmp
import os
import re
import subprocess
import sys

LEVELS = ("wcu_slice", "bowfin_wcu")
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
TOLERANCE_PS = 5.0
# The kit's own Liberty has timing groups on output pins, which both tools report and skip
# The kit's own Liberty has timing groups on output pins, which both tools report and skip. Taps, fillers and
# decaps have a layout but no Liberty view.
ACCEPTED = re.compile(r"(\[WARNING STA-1212\]|Warning 1212:).*timing group from output port|"
                      r"\[WARNING ORD-2011\] LEF master (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_S?L has no liberty cell")
# Clock tree synthesis leaves these balancing loads with an open output, which has no net to extract
DUMMY_LOAD = re.compile(r"^ (\S+/)?clkload\d+/Y$")


class Failure(Exception):
    pass


def session(command, log, environment, done):
    print("handoff check: %s" % " ".join(command[-1:]) + ", log %s" % log, flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL)
    text = open(log).read()
    problems = [line for line in text.splitlines()
                if re.match(r"(\[?(ERROR|WARNING)|Error|Warning)", line) and not ACCEPTED.search(line)]
    if problems:
        raise Failure("%d errors or warnings in %s, first: %s" % (len(problems), log, problems[0]))
    if result.returncode or done not in text:
        raise Failure("session stopped (exit %d), see %s" % (result.returncode, log))
    return text


def readback(args, level, environment):
    out = os.path.join(args.handoff, level)
    work = os.path.join(args.handoff, "work", level)
    os.makedirs(work, exist_ok=True)
    environment = dict(environment, HANDOFF_LEVEL=level)

    # GDS: the final layout, byte for byte
    if not filecmp.cmp(os.path.join(out, level + ".gds"), os.path.join("build", level, "final.gds"), shallow=False):
        raise Failure("%s/%s.gds differs from build/%s/final.gds" % (out, level, level))
    print("handoff check: %s.gds equals the final GDS" % level)

    # Abstract with the timing views, and the netlist with physical cells
    text = session(["openroad", "-no_splash", "-exit", "-threads", str(args.threads), "flow/openroad/handoff_readback.tcl"],
                   os.path.join(work, "readback.log"), environment, "readback: done")
    for line in re.findall(r"^readback: (?!done$)(.*)$", text, re.M):
        print("handoff check: %s" % line)

    # Netlist with parasitics and each mode's constraints
    for mode in MODES:
        text = session(["sta", "-no_splash", "-exit", "-threads", str(args.threads), "flow/openroad/handoff_readback_timing.tcl"],
                       os.path.join(work, "readback_%s.log" % mode), dict(environment, HANDOFF_MODE=mode), "readback: done")
        annotation = open(os.path.join(work, "annotation_%s.rpt" % mode)).read()
        counts = re.search(r"^Found (\d+) unannotated drivers\.\n((?: \S+\n)*)Found (\d+) partially", annotation, re.M)
        if not counts:
            raise Failure("no annotation count in %s/annotation_%s.rpt" % (work, mode))
        drivers = counts.group(2).splitlines()
        if len(drivers) != int(counts.group(1)) or int(counts.group(3)):
            raise Failure("%s: the annotation report lists %d of %s unannotated drivers and %s partial ones"
                          % (mode, len(drivers), counts.group(1), counts.group(3)))
        nets = [driver.strip() for driver in drivers if not DUMMY_LOAD.match(driver)]
        if nets:
            raise Failure("%s: %d nets without parasitics, first %s" % (mode, len(nets), nets[0]))
        # Accept only the warnings that holding the open gates' SE at 0 gives
        expected = {"Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin %s." % pin
                    for pin in open(os.path.join(work, "opened_gates_%s.txt" % mode)).read().split()}
        setup = [line for line in open(os.path.join(work, "check_setup_%s.rpt" % mode)).read().splitlines()
                 if line.strip() and line not in expected]
        if setup:
            raise Failure("%s: check_setup reports %s" % (mode, setup[0]))
        for line in re.findall(r"^readback: (.* is bounded only by .*)$", text, re.M):
            print("handoff check: %s" % line)
        figures = re.search(r"^readback: (\S+ \S+ at SS: .*)$", text, re.M)
        if not figures:
            raise Failure("%s: no slack figures in the read-back session" % mode)
        figures = figures.group(1)
        print("handoff check: %s, every net annotated but %d clock tree dummy loads, check_setup clean"
              % (figures, len(drivers)))


def compare(args, level, corner, environment):
    work = os.path.join(args.handoff, "work", level)
    results = {}
    for side in ("view", "netlist"):
        result = os.path.join(work, "compare_%s_%s.tsv" % (corner, side))
        if os.path.exists(result):
            os.remove(result)
        session(["sta", "-no_splash", "-exit", "-threads", str(args.threads), "flow/openroad/handoff_compare.tcl"],
                os.path.join(work, "compare_%s_%s.log" % (corner, side)),
                dict(environment, HANDOFF_LEVEL=level, HANDOFF_CORNER=corner, HANDOFF_SIDE=side, HANDOFF_RESULT=result),
                "compare: done")
        rows = open(result).read().splitlines()
        if len(rows) < 2 or rows[0].split("\t") != ["group", "ports", "setup_ps", "hold_ps"]:
            raise Failure("%s has no port groups" % result)
        results[side] = {fields[0]: fields[1:] for fields in (row.split("\t") for row in rows[1:])}
    if results["view"].keys() != results["netlist"].keys():
        raise Failure("%s %s: the view and the netlist have different port groups" % (level, corner))
    rows = []
    for group in sorted(results["view"]):
        view = results["view"][group]
        netlist = results["netlist"][group]
        if view[0] != netlist[0]:
            raise Failure("%s %s %s: %s ports in the view, %s in the netlist" % (level, corner, group, view[0], netlist[0]))
        row = [level, corner, group, view[0]]
        for index in (1, 2):
            if "none" in (view[index], netlist[index]):
                row += [view[index], netlist[index], "none" if view[index] == netlist[index] else "missing"]
            else:
                row += [view[index], netlist[index], "%+.1f" % (float(view[index]) - float(netlist[index]))]
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    args = parser.parse_args()
    environment = dict(os.environ, HANDOFF_DIR=args.handoff, THREADS=str(args.threads))
    environment.setdefault("GRADE_DIR", "build/grade")

    failures = []
    rows = []
    for level in args.levels:
        try:
            readback(args, level, environment)
        except Failure as failure:
            print("handoff check: %s read-back: %s" % (level, failure))
            failures.append("%s read-back" % level)
        for corner in args.corners:
            try:
                rows += compare(args, level, corner, environment)
            except Failure as failure:
                print("handoff check: %s %s view timing: %s" % (level, corner, failure))
                failures.append("%s %s views" % (level, corner))

    # Print the view against the flat netlist, group by group
    print("\nWorst port slack of the timing views against the flat netlist with parasitics (ps), tolerance %.1f ps"
          % TOLERANCE_PS)
    header = ("level", "corner", "group", "ports", "setup view", "netlist", "diff", "hold view", "netlist", "diff")
    print("%-11s %-6s %-15s %6s %11s %9s %7s %11s %9s %7s" % header)
    for row in rows:
        print("%-11s %-6s %-15s %6s %11s %9s %7s %11s %9s %7s" % tuple(row))
        for difference in (row[6], row[9]):
            if difference == "missing" or (difference != "none" and abs(float(difference)) > TOLERANCE_PS):
                failures.append("%s %s %s" % tuple(row[:3]))
                break
    print("handoff check: %s" % ("FAIL (%s)" % ", ".join(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
