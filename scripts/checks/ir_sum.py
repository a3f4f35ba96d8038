#!/usr/bin/env python3
# IR drop of both levels added per rail

import argparse
import json
import re
import sys

LIMIT_PCT = 2.5


class CheckError(Exception):
    pass


def rail_drops(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CheckError("%s has no ir check (verdict %s)" % (path, report.get("verdict", "none")))

    # Read each rail's drop from its item
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if not match:
            raise CheckError("cannot read %s in %s: %s" % (item["name"], path, item.get("text")))
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise CheckError("no drop/RAIL item in the ir check of %s" % path)

    # The worst rail must be the level's figure
    figure = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if figure is None:
        raise CheckError("no ir_drop_pct figure in %s" % path)
    if abs(max(drops.values()) - figure) > 0.01 + 0.01 * figure:
        raise CheckError("%s: worst rail %.3f%% differs from ir_drop_pct %.3f%%" % (path, max(drops.values()), figure))
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each level")
    args = parser.parse_args()
    if len(args.reports) < 2:
        print("ir: the sum needs the report of every level, got %d" % len(args.reports))
        print("ir sum: FAIL (could not read)")
        return 1

    try:
        levels = []
        for path in args.reports:
            name, drops = rail_drops(path)
            print("ir: %s: %s" % (name, ", ".join("%s %.3f%%" % pair for pair in sorted(drops.items()))))
            levels.append((name, drops))
        rails = set(levels[0][1])
        for name, drops in levels[1:]:
            if set(drops) != rails:
                raise CheckError("rails differ: %s has %s, %s has %s" % (
                    levels[0][0], sorted(rails), name, sorted(drops)))
    except CheckError as error:
        print("ir: %s" % error)
        print("ir sum: FAIL (could not read)")
        return 1

    # Add the levels on each rail
    failures = []
    worst = 0.0
    for rail in sorted(rails):
        total = sum(drops[rail] for _, drops in levels)
        worst = max(worst, total)
        print("ir: %-6s %s = %.3f%% (limit %.1f%%)" % (
            rail, " + ".join("%.3f" % drops[rail] for _, drops in levels), total, LIMIT_PCT))
        if total > LIMIT_PCT:
            failures.append(rail)
    print("ir sum: %s (worst rail %.3f%% of %.1f%% over %d levels)" % (
        "FAIL (%s)" % ", ".join(failures) if failures else "PASS", worst, LIMIT_PCT, len(levels)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
