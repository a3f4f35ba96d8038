#!/usr/bin/env python3
# Plain channels of the top

import argparse
import os
import re
import subprocess
import sys

LIMIT_UM = 10.0
# A gap whose logic cells cover less than this share of it is plain, even with a few repair buffers inside
USED_SHARE = 0.10
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def gaps(die, macros):
    # Split each side of each macro among the nearest macros facing it, then the die edge
    found = {}
    for name, box in macros:
        for side in ("west", "east", "south", "north"):
            vertical = side in ("west", "east")
            low, high = (box[1], box[3]) if vertical else (box[0], box[2])
            edge = {"west": box[0], "east": box[2], "south": box[1], "north": box[3]}[side]
            facing = []
            for other, obox in macros:
                if other == name:
                    continue
                olow, ohigh = (obox[1], obox[3]) if vertical else (obox[0], obox[2])
                near = {"west": obox[2], "east": obox[0], "south": obox[3], "north": obox[1]}[side]
                ahead = near <= edge if side in ("west", "south") else near >= edge
                if ahead and olow < high and ohigh > low:
                    facing.append((abs(edge - near), near, max(low, olow), min(high, ohigh), other))
            die_edge = {"west": die[0], "east": die[2], "south": die[1], "north": die[3]}[side]
            facing.append((abs(edge - die_edge), die_edge, low, high, "die edge"))
            free = [(low, high)]
            for distance, near, start, end, other in sorted(facing):
                for piece_low, piece_high in list(free):
                    a, b = max(piece_low, start), min(piece_high, end)
                    if a >= b:
                        continue
                    free.remove((piece_low, piece_high))
                    free += [span for span in ((piece_low, a), (b, piece_high)) if span[1] > span[0]]
                    if distance <= 0:
                        continue
                    if vertical:
                        rect = (min(edge, near), a, max(edge, near), b)
                    else:
                        rect = (a, min(edge, near), b, max(edge, near))
                    key = tuple(round(value, 3) for value in rect)
                    found.setdefault(key, (name, other, distance, b - a))
    return found


def check(database):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    to_um = lambda shape: (shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu)
    die = to_um(block.getDieArea())
    insts = list(block.getInsts())
    macros = [(inst.getName(), to_um(inst.getBBox())) for inst in insts if inst.getMaster().isBlock()]
    cells = [to_um(inst.getBBox()) for inst in insts
             if not inst.getMaster().isBlock() and inst.isPlaced() and not PHYSICAL.match(inst.getMaster().getName())]
    print("channels: %s, die %.2f x %.2f um, %d macros, %d placed logic cells" % (
        database, die[2] - die[0], die[3] - die[1], len(macros), len(cells)))
    if not macros:
        raise RuntimeError("no macro in the database")
    if not cells:
        raise RuntimeError("no placed cell: the check needs the placed database")

    # Measure the logic in every gap
    widest = 0.0
    failures = []
    for rect, (name, other, width, length) in sorted(gaps(die, macros).items(), key=lambda pair: -pair[1][2]):
        area = (rect[2] - rect[0]) * (rect[3] - rect[1])
        used = 0.0
        for cell in cells:
            dx = min(cell[2], rect[2]) - max(cell[0], rect[0])
            dy = min(cell[3], rect[3]) - max(cell[1], rect[1])
            if dx > 0 and dy > 0:
                used += dx * dy
        share = used / area if area else 0.0
        # A gap shorter than it is wide opens into a larger region and is no channel
        if length < width:
            print("%-36s %-36s %7.2f um  x %.2f-%.2f y %.2f-%.2f  opening" % (
                name, other, width, rect[0], rect[2], rect[1], rect[3]))
            continue
        plain = share < USED_SHARE
        if plain:
            widest = max(widest, width)
        bad = plain and width > LIMIT_UM
        if bad:
            failures.append("%s to %s" % (name, other))
        print("%-36s %-36s %7.2f um  x %.2f-%.2f y %.2f-%.2f  logic %5.1f%%  %s" % (
            name, other, width, rect[0], rect[2], rect[1], rect[3], 100.0 * share,
            "FAIL" if bad else ("plain" if plain else "used")))
    return widest, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default="build/bowfin_wcu/3_place.odb")
    args = parser.parse_args()

    # Run under OpenROAD's Python, which has OpenDB
    try:
        import odb  # noqa: F401
    except ImportError:
        if not os.path.isfile(args.database):
            print("channels: missing %s" % args.database)
            print("top channels: FAIL (could not read)")
            return 1
        result = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__), args.database],
                                stdin=subprocess.DEVNULL)
        return 1 if result.returncode else 0

    try:
        widest, failures = check(args.database)
    except Exception as error:
        print("channels: %s: %s" % (type(error).__name__, error))
        print("top channels: FAIL (could not read)")
        return 1
    print("top channels: %s (widest plain channel %.2f um, limit %.0f um)" % (
        "FAIL (%s)" % "; ".join(failures) if failures else "PASS", widest, LIMIT_UM))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
