#!/usr/bin/env python3
# Clock layer report

import argparse
import os
import re
import subprocess
import sys

# A wire off the trunk layers is pin access when it lies within this distance of one of its net's pins
PIN_ACCESS_UM = 1.5
THROUGH = re.compile(r"(BUF|INV|CKINV|HB)")
GATE = re.compile(r"ICG")


def clock_nets(block, ports):
    # Walk each clock from its port through buffers, inverters and clock gates
    nets = {}
    pending = []
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise RuntimeError("no clock port %s" % port)
        pending.append((bterm.getNet(), port))
    while pending:
        net, clock = pending.pop()
        if net.getName() in nets:
            continue
        sinks = 0
        stages = 0
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            name = master.getName()
            outputs = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()]
            if not master.isBlock() and (THROUGH.match(name) or (GATE.match(name) and iterm.getMTerm().getName() == "CLK")):
                stages += 1
                for output in outputs:
                    if output.getNet() is not None:
                        pending.append((output.getNet(), clock))
            else:
                sinks += 1
        nets[net.getName()] = (net, clock, sinks, stages)
    return nets


def pin_boxes(net, dbu):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    return boxes


def wires(net, dbu):
    import odb

    wire = net.getWire()
    if wire is None:
        return None
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            found.append((box.getTechLayer().getName(),
                          (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)))
    return found


def near(box, pins):
    return any(box[0] >= pin[0] - PIN_ACCESS_UM and box[1] >= pin[1] - PIN_ACCESS_UM and
               box[2] <= pin[2] + PIN_ACCESS_UM and box[3] <= pin[3] + PIN_ACCESS_UM for pin in pins)


def check(database, ports, trunk_layers):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    nets = clock_nets(block, ports)
    trunk = {name: entry for name, entry in nets.items() if entry[2] == 0}
    print("clock layers: %s, %d clock nets, %d above the leaf level, trunk layers %s" % (
        database, len(nets), len(trunk), " ".join(trunk_layers)))
    if not trunk:
        raise RuntimeError("no clock net above the leaf level")

    # Sum wire by layer, and find wire off the trunk layers away from pins
    failures = []
    totals = {"trunk": {}, "leaf": {}}
    for name in sorted(nets):
        net, clock, sinks, stages = nets[name]
        shapes = wires(net, dbu)
        level = "leaf" if sinks else "trunk"
        if not shapes:
            if level == "trunk":
                failures.append(name)
                print("  %-40s %-8s not routed" % (name, clock))
            continue
        pins = pin_boxes(net, dbu)
        off = []
        for layer, box in shapes:
            length = max(box[2] - box[0], box[3] - box[1])
            totals[level][layer] = totals[level].get(layer, 0.0) + length
            if level == "trunk" and layer not in trunk_layers and not near(box, pins):
                off.append((layer, length, box))
        if off:
            failures.append(name)
            layer, length, box = max(off, key=lambda entry: entry[1])
            print("  %-40s %-8s %d wires off the trunk layers away from pins, longest %.2f um on %s at (%.2f, %.2f)" % (
                name, clock, len(off), length, layer, box[0], box[1]))

    # Print the layer report
    layers = sorted({layer for level in totals.values() for layer in level}, key=lambda name: int(name[1:]))
    print("%-8s %s" % ("level", " ".join("%10s" % layer for layer in layers)))
    for level in ("trunk", "leaf"):
        print("%-8s %s" % (level, " ".join("%10.1f" % totals[level].get(layer, 0.0) for layer in layers)))
    trunk_total = sum(totals["trunk"].values())
    on_trunk = sum(length for layer, length in totals["trunk"].items() if layer in trunk_layers)
    share = 100.0 * on_trunk / trunk_total if trunk_total else 0.0
    return share, failures, len(trunk)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clock ports")
    parser.add_argument("--layers", nargs="+", required=True, help="trunk layers, such as M5 M6")
    args = parser.parse_args()

    # Run under OpenROAD's Python, which has OpenDB
    try:
        import odb  # noqa: F401
    except ImportError:
        if not os.path.isfile(args.database):
            print("clock layers: missing %s" % args.database)
            print("clock layers: FAIL (could not read)")
            return 1
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__), args.database,
                   "--clocks"] + args.clocks + ["--layers"] + args.layers
        result = subprocess.run(command, stdin=subprocess.DEVNULL)
        return 1 if result.returncode else 0

    try:
        share, failures, count = check(args.database, args.clocks, args.layers)
    except Exception as error:
        print("clock layers: %s: %s" % (type(error).__name__, error))
        print("clock layers: FAIL (could not read)")
        return 1
    print("clock layers: %s (%.1f%% of the wire of %d nets above the leaf level on %s)" % (
        "FAIL (%d nets)" % len(failures) if failures else "PASS", share, count, " ".join(args.layers)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
