#!/usr/bin/env python3
# Slice floorplan and scan check

import argparse
import fnmatch
import os
import re
import subprocess
import sys

UTILIZATION = 56.0
# Placement adds port buffers and slew repair to a core sized from synthesis, so 2 points either way
UTILIZATION_TOLERANCE = 2.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.005
SUPPLY_LAYER = "M6"
TOP_LAYER = "M6"
THROUGH = ("BUF", "INV", "HB")

failures = []


def item(name, good, detail):
    print("%-28s %s  %s" % (name, "pass" if good else "FAIL", detail))
    if not good:
        failures.append(name)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*)$", line)
        if match:
            settings[match.group(1)] = re.sub(r"[{}]", " ", match.group(2)).strip()
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def check(database, settings_path, outline_tolerance=False):
    import odb

    settings = read_settings(settings_path)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = box(block.getDieArea())
    core = box(block.getCoreArea())
    print("check: %s, settings %s" % (database, settings_path))

    # Outline
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    item("outline 2:1", abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
         "die %.3f x %.3f um, ratio %.4f" % (width, height, width / height))

    # Utilization: cells, taps and macros over the core
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]
    area = lambda inst: inst.getMaster().getWidth() * inst.getMaster().getHeight()
    used = sum(area(inst) for inst in insts)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * used / core_area
    tolerance = UTILIZATION_TOLERANCE
    if outline_tolerance:
        # The die is whole rows high and kept 2:1, so its core grows by one row in height and two in width at a time.
        # Utilization can meet the target only to within the change that one such step makes.
        row = min((r.getSite().getHeight() for r in block.getRows()), default=0)
        if row == 0:
            item("utilization", False, "no rows")
            return
        smaller = (core[2] - core[0] - 2 * row) * (core[3] - core[1] - row)
        tolerance = 100.0 * used / smaller - utilization
    item("utilization", abs(utilization - UTILIZATION) <= tolerance,
         "%.2f%% (target %.0f%% +/- %.2f), %d cells, %d macros" % (
             utilization, UTILIZATION, tolerance, len(cells), len(macros)))
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    item("placed", not unplaced, "%d unplaced%s" % (len(unplaced), (", e.g. " + unplaced[0]) if unplaced else ""))

    # Macros along the north edge, pin edges on a channel
    halo = float(settings.get("macro_halo", "0")) * dbu
    blockages = [box(blockage.getBBox()) for blockage in block.getBlockages()]
    item("macros present", len(macros) == 5, "%d macros" % len(macros))
    for inst in macros:
        name = inst.getName()
        bbox = box(inst.getBBox())
        orient = inst.getOrient()
        inside = bbox[0] >= core[0] and bbox[1] >= core[1] and bbox[2] <= core[2] and bbox[3] <= core[3]
        item("macro north " + name, inside and core[3] - bbox[3] < 0.3 * dbu,
             "top at %.3f um, core top %.3f um%s" % (bbox[3] / dbu, core[3] / dbu, "" if inside else ", outside the core"))

        # Pins are on the west edge in R0, so only R0 and MY keep them upright on M4
        item("macro orientation " + name, orient in ("R0", "MY"), orient)
        if orient == "R0":
            strip = (bbox[0] - 5 * dbu, bbox[1], bbox[0], bbox[3])
        else:
            strip = (bbox[2], bbox[1], bbox[2] + 5 * dbu, bbox[3])
        inside = strip[0] >= core[0] and strip[2] <= core[2]
        blocked = [other.getName() for other in macros if other is not inst and overlaps(strip, box(other.getBBox()))]
        item("macro pin edge " + name, inside and not blocked,
             "faces %s" % ("another macro " + blocked[0] if blocked else ("the die edge" if not inside else "a channel")))

        # Keep-out around the macro, as a blockage and free of cells
        keep = (max(core[0], bbox[0] - halo), bbox[1] - halo, min(core[2], bbox[2] + halo), bbox[3])
        covered = any(b[0] <= keep[0] and b[1] <= keep[1] and b[2] >= keep[2] and b[3] >= keep[3] for b in blockages)
        intruders = [cell.getName() for cell in cells if overlaps(keep, box(cell.getBBox()))
                     and cell.getMaster().getType() != "CORE_WELLTAP"]
        item("macro keep-out " + name, halo > 0 and covered and not intruders,
             "halo %.1f um, blockage %s, %d cells inside" % (halo / dbu, "found" if covered else "missing", len(intruders)))

    # Pin sides
    wrong = []
    supply = []
    high = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply.append(layer)
                    continue
                if shape.yMin() != die[1]:
                    wrong.append(bterm.getName())
                if int(layer[1:]) > int(TOP_LAYER[1:]):
                    high.append(bterm.getName())
    signals = len([b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")])
    item("signal pins south", signals > 0 and not wrong,
         "%d signal pins, %d off the south edge%s" % (signals, len(wrong), (", e.g. " + wrong[0]) if wrong else ""))
    item("supply pins", supply and set(supply) == {SUPPLY_LAYER}, "layers %s" % sorted(set(supply)))
    item("pin layers", not high, "%d pins above %s" % (len(high), TOP_LAYER))

    # Scan: every flop but the synchronizers is a scan flop on the chain
    excluded = settings.get("scan_exclude", "").split()
    flops = [inst for inst in cells if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
    scan = {inst.getName(): inst for inst in flops if inst.getMaster().getName().startswith("SDF")}
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")
             and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded)]
    item("scan flops", scan and not plain,
         "%d scan flops, %d plain flops outside the synchronizers%s" % (len(scan), len(plain),
                                                                      (", e.g. " + plain[0]) if plain else ""))
    chains = settings.get("scan_chains", "").split()
    if len(chains) != 3:
        item("scan chain", False, "no scan_chains entry in the settings")
        return
    chain_in, chain_out = chains[1], chains[2]

    def sinks(net, seen):
        found = []
        if net is None or net.getId() in seen:
            return found
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                found.append(("flop", inst.getName()))
            elif inst.getMaster().getName().startswith(THROUGH) and len([t for t in inst.getITerms() if t.isOutputSignal()]) == 1:
                output = [t for t in inst.getITerms() if t.isOutputSignal()][0]
                found.extend(sinks(output.getNet(), seen))
        return found

    start = block.findBTerm(chain_in)
    net = start.getNet() if start else None
    visited = []
    ended = False
    problem = ""
    while net is not None:
        next_hops = [hop for hop in sinks(net, set()) if hop[0] == "flop" or hop[1] == chain_out]
        if len(next_hops) != 1:
            problem = "%d scan loads after %s" % (len(next_hops), visited[-1] if visited else chain_in)
            break
        kind, name = next_hops[0]
        if kind == "port":
            ended = True
            break
        if name in visited:
            problem = "loop at %s" % name
            break
        visited.append(name)
        net = scan[name].findITerm("QN").getNet() if name in scan else None
    enable = block.findBTerm(settings.get("scan_enable", "scan_en"))
    enabled = 0
    for inst in scan.values():
        se = inst.findITerm("SE").getNet()
        if se is not None and se.getName() != "":
            source = se
            for _ in range(20):
                if source.getBTerms() and enable is not None and source.getId() == enable.getNet().getId():
                    enabled += 1
                    break
                drivers = [t for t in source.getITerms() if t.isOutputSignal()]
                if not drivers or not drivers[0].getInst().getMaster().getName().startswith(THROUGH):
                    break
                inputs = [t for t in drivers[0].getInst().getITerms() if t.isInputSignal()]
                source = inputs[0].getNet() if inputs else None
                if source is None:
                    break
    item("scan chain", ended and len(visited) == len(scan) and not problem,
         "%s to %s through %d of %d scan flops%s" % (chain_in, chain_out, len(visited), len(scan),
                                                      ("; " + problem) if problem else ""))
    item("scan enable", enabled == len(scan), "%d of %d scan flops on scan_en" % (enabled, len(scan)))

    # Routing layers in the settings
    bottom = settings.get("route_layer_bottom", "")
    top = settings.get("route_layer_top", "")
    clock = (settings.get("clock_layer_bottom", ""), settings.get("clock_layer_top", ""))
    item("routing layers", bottom in ("M1", "M2") and top == TOP_LAYER,
         "signals %s to %s, rails on M1" % (bottom or "unset", top or "unset"))
    item("clock trunk layers", clock == ("M5", "M6"), "%s to %s" % clock)

    # Supply wires stay at or below the top layer
    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and int(shape.getTechLayer().getName()[1:]) > int(TOP_LAYER[1:]):
                    above.add(shape.getTechLayer().getName())
    item("grid layers", not above, "supply wires above %s: %s" % (TOP_LAYER, sorted(above) or "none"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default="build/wcu_slice/3_place.odb")
    parser.add_argument("--settings", default="flow/settings/wcu_slice.tcl")
    parser.add_argument("--outline-tolerance", action="store_true",
                        help="hold utilization to within one row step of the outline")
    args = parser.parse_args()

    # Run under OpenROAD's Python, which has OpenDB
    try:
        import odb  # noqa: F401
    except ImportError:
        for path in (args.database, args.settings):
            if not os.path.isfile(path):
                print("check: missing %s" % path)
                print("floorplan check: FAIL")
                return 1
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__), args.database, "--settings", args.settings]
        if args.outline_tolerance:
            command.append("--outline-tolerance")
        result = subprocess.run(command, stdin=subprocess.DEVNULL)
        return 1 if result.returncode else 0

    try:
        check(args.database, args.settings, args.outline_tolerance)
    except Exception as error:
        item("check ran", False, "%s: %s" % (type(error).__name__, error))
    print("floorplan check: %s" % ("FAIL (%s)" % ", ".join(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
