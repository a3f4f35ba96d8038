#!/usr/bin/env python3
# SLVT share of a level's cells

import argparse
import re
import sys

LIMIT_PCT = 35.0
# Taps, fill and decap carry no logic and are left out, which can only raise the share
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(L|SL|R))\s+\S")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True, help="the level's own module; instances of other modules are skipped")
    args = parser.parse_args()

    # Read the level's module
    try:
        text = open(args.netlist).read()
    except OSError as error:
        print("slvt: %s" % error)
        print("slvt share: FAIL (could not read)")
        return 1
    match = re.search(r"^module\s+%s\s*\(.*?^endmodule" % re.escape(args.module), text, re.S | re.M)
    if not match:
        print("slvt: no module %s in %s" % (args.module, args.netlist))
        print("slvt share: FAIL (could not read)")
        return 1
    print("slvt: counting cells of %s in %s" % (args.module, args.netlist))

    # Count cells by flavour
    counts = {"L": 0, "SL": 0, "R": 0}
    physical = 0
    for line in match.group(0).splitlines():
        cell = CELL.match(line)
        if not cell:
            continue
        if PHYSICAL.match(cell.group(1)):
            physical += 1
            continue
        counts[cell.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print("slvt: no standard cell found")
        print("slvt share: FAIL (could not read)")
        return 1
    share = 100.0 * counts["SL"] / total
    print("slvt: %d cells: %d LVT, %d SLVT, %d RVT; %d taps, fill and decap left out" % (
        total, counts["L"], counts["SL"], counts["R"], physical))
    failures = []
    if share > LIMIT_PCT:
        failures.append("SLVT %.1f%% over %.0f%%" % (share, LIMIT_PCT))
    print("slvt share: %s (%s: %.1f%% SLVT of %d cells, limit %.0f%%)" % (
        "FAIL (%s)" % ", ".join(failures) if failures else "PASS", args.module, share, total, LIMIT_PCT))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
