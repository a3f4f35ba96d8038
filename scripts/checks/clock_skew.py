#!/usr/bin/env python3
# Skew and insertion delay at the port registers across the hierarchy

import argparse
import sys

# Port registers of a level stay within 5% of the period or 30 ps of their mean, whichever is wider, as sign-off
# holds them at each level. Here the same window covers every port of the top and both sides of each slice's pins.
WINDOW_PCT = 5.0
WINDOW_PS = 30.0
COLUMNS = ["corner", "mode", "clock", "group", "pin", "period_ps", "latency_ps"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("latency", nargs="?", default="build/checks/flat/latency.tsv",
                        help="register latencies that the flat timing sessions wrote")
    parser.add_argument("--slices", type=int, default=4, help="slice instances expected in every session")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], help="corners that the table must hold")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], help="modes that the table must hold")
    args = parser.parse_args()

    # Read the latencies
    groups = {}
    periods = {}
    try:
        lines = open(args.latency).read().splitlines()
    except OSError as error:
        print("skew: %s" % error)
        print("clock skew: FAIL (could not read)")
        return 1
    if not lines or lines[0].split("\t") != COLUMNS:
        print("skew: %s does not start with the header %s" % (args.latency, " ".join(COLUMNS)))
        print("clock skew: FAIL (could not read)")
        return 1
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            corner, mode, clock, group, pin = fields[:5]
            period, latency = float(fields[5]), float(fields[6])
            if len(fields) != len(COLUMNS):
                raise ValueError
        except (ValueError, IndexError):
            print("skew: cannot read line %d of %s: %s" % (number, args.latency, line))
            print("clock skew: FAIL (could not read)")
            return 1
        groups.setdefault((corner, mode, clock, group), []).append(latency)
        periods[(corner, mode, clock)] = period
    if not groups:
        print("skew: no register latency in %s" % args.latency)
        print("clock skew: FAIL (could not read)")
        return 1
    print("skew: %d register latencies from %s" % (len(lines) - 1, args.latency))

    # Check that every session wrote its registers
    failures = []
    for corner in args.corners:
        for mode in args.modes:
            if (corner, mode, "clk") not in periods:
                print("skew: no clk register latency of %s %s in %s" % (corner, mode, args.latency))
                failures.append("%s %s missing" % (corner, mode))

    # Every session must have the top's ports and each slice's pins on the core clock
    for corner, mode, clock in sorted(periods):
        if clock != "clk":
            continue
        found = [key[3] for key in groups if key[:3] == (corner, mode, clock)]
        slices = [name for name in found if name not in ("ports", "all")]
        if "ports" not in found or "all" not in found or len(slices) != args.slices:
            print("skew: %s %s %s: groups %s, expected ports, all and %d slices" % (
                corner, mode, clock, " ".join(sorted(found)), args.slices))
            failures.append("%s %s groups" % (corner, mode))

    # Hold each group of port registers to its window around the mean
    print("%-6s %-6s %-9s %-12s %6s %9s %9s %9s %8s %8s" % (
        "corner", "mode", "clock", "group", "regs", "mean ps", "min ps", "max ps", "skew ps", "window"))
    for key in sorted(groups):
        corner, mode, clock, group = key
        values = groups[key]
        mean = sum(values) / len(values)
        window = max(WINDOW_PCT / 100.0 * periods[key[:3]], WINDOW_PS)
        off = max(abs(value - mean) for value in values)
        judged = group != "all"
        bad = judged and off > window
        print("%-6s %-6s %-9s %-12s %6d %9.1f %9.1f %9.1f %8.1f %8s%s" % (
            corner, mode, clock, group, len(values), mean, min(values), max(values), max(values) - min(values),
            "+/-%.0f" % window if judged else "-", "  FAIL" if bad else ""))
        if bad:
            failures.append("%s %s %s %s" % (corner, mode, clock, group))
    judged = [max(abs(v - sum(vs) / len(vs)) for v in vs) for key, vs in groups.items() if key[3] != "all"]
    print("clock skew: %s (worst port register %.1f ps from its group's mean)" % (
        "FAIL (%s)" % ", ".join(failures) if failures else "PASS", max(judged, default=0.0)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
