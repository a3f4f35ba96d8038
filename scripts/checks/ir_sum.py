#!/usr/bin/env python3
# IR drop of both levels added per rail

import argparse
import json
import re
import sys

LIMIT_PCT = 2.5


class CheckError(Exception):
    pass


# Take a bare number or the value of a figure record
def number(entry, where):
    if isinstance(entry, dict):
        unknown = set(entry) - {"value", "recorded", "scale"}
        if "value" not in entry or unknown:
            raise CheckError("%s is a record without a plain value: %s" % (where, json.dumps(entry)))
        entry = entry["value"]
    if isinstance(entry, bool) or not isinstance(entry, (int, float)) or entry != entry:
        raise CheckError("%s is not a number: %s" % (where, json.dumps(entry)))
    return float(entry)


def rail_drops(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    if not isinstance(report, dict):
        raise CheckError("%s is not a report" % path)
    checks = report.get("checks")
    check = checks.get("ir") if isinstance(checks, dict) else None
    if not isinstance(check, dict) or not check:
        raise CheckError("%s has no ir check (verdict %s)" % (path, report.get("verdict", "none")))

    # Read each rail's drop from its item
    items = check.get("items", [])
    if not isinstance(items, list) or not all(isinstance(item, dict) for item in items):
        raise CheckError("the ir items of %s are not a list of items" % path)
    drops = {}
    for item in items:
        name = item.get("name")
        if not isinstance(name, str) or not name.startswith("drop/"):
            continue
        if name[len("drop/"):] in drops:
            raise CheckError("%s appears twice in %s" % (name, path))
        text = item.get("text")
        match = re.match(r"\s*(\d+(?:\.\d+)?)\s*%", text if isinstance(text, str) else "")
        if not match:
            raise CheckError("cannot read %s in %s: %s" % (name, path, json.dumps(text)))
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise CheckError("no drop/RAIL item in the ir check of %s" % path)

    # Check that the worst rail is the level's figure
    figures = []
    for where, table in (("checks.ir.figures", check.get("figures")), ("figures", report.get("figures"))):
        if table is None:
            continue
        if not isinstance(table, dict):
            raise CheckError("%s of %s is not a table: %s" % (where, path, json.dumps(table)))
        if "ir_drop_pct" in table:
            figures.append(number(table["ir_drop_pct"], "%s.ir_drop_pct of %s" % (where, path)))
    if not figures:
        raise CheckError("no ir_drop_pct figure in %s" % path)
    worst = max(drops.values())
    for figure in figures:
        if abs(worst - figure) > 0.01 + 0.01 * figure:
            raise CheckError("%s: worst rail %.3f%% differs from ir_drop_pct %.3f%%" % (path, worst, figure))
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
