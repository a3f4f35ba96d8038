# Bad layouts for the own checks, written under OpenROAD's Python

import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


# Crowd the slice with 4,000 extra buffers, about 2.6 points of utilization
def crowd(source, target):
    db, block = load(source)
    master = db.findMaster("BUFx2_ASAP7_75t_L")
    core = block.getCoreArea()
    for index in range(4000):
        inst = odb.dbInst_create(block, master, "selftest_extra_%d" % index)
        inst.setLocation(core.xMin() + 324 * (index % 400), core.yMin() + 270 * (index // 400))
        inst.setPlacementStatus("PLACED")
    odb.write_db(db, target)
    print("bad layouts: %s with 4000 extra buffers" % target)


# Widen the top's die to the east, which leaves an empty channel beside the east slices
def widen(source, target):
    db, block = load(source)
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 20000, die.yMax()))
    odb.write_db(db, target)
    print("bad layouts: %s with the die 20 um wider" % target)


# Reroute one clock trunk net as a long M3 wire away from its pins
def detour(source, target, port):
    db, block = load(source)
    net = block.findBTerm(port).getNet()
    trunk = None
    for _ in range(20):
        loads = [term for term in net.getITerms() if term.isInputSignal()]
        buffers = [term for term in loads if term.getInst().getMaster().getName().startswith(("BUF", "INV", "CKINV"))]
        if loads and len(buffers) == len(loads) and net.getWire() is not None:
            trunk = net
            break
        if not buffers:
            break
        outputs = [term for term in buffers[0].getInst().getITerms() if term.isOutputSignal()]
        net = outputs[0].getNet()
    if trunk is None:
        sys.exit("bad layouts: no routed clock net above the leaf level in %s" % source)
    box = list(trunk.getITerms())[0].getBBox()
    odb.dbWire_destroy(trunk.getWire())
    wire = odb.dbWire_create(trunk)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(db.getTech().findLayer("M3"), "ROUTED")
    encoder.addPoint(box.xMin() + 10000, box.yMin())
    encoder.addPoint(box.xMin() + 30000, box.yMin())
    encoder.end()
    odb.write_db(db, target)
    print("bad layouts: %s with %s on M3" % (target, trunk.getName()))


actions = {"crowd": crowd, "widen": widen, "detour": detour}
actions[sys.argv[1]](*sys.argv[2:])
