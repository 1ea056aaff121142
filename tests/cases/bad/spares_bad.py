# ============================================================================
# spares_bad.py  SLTX copy with one spare moved, one used, one loaded
# ============================================================================

import sys

import odb

MOVED = "spare_g03_inv_0"
INPUT = ("spare_g04_and4_0", "A")
OUTPUT = ("spare_g05_inv_1", "Y")

db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
    sys.exit("spares_bad: can't read %s" % sys.argv[1])
block = db.getChip().getBlock()


def spare(name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit("spares_bad: no %s in %s" % (name, sys.argv[1]))
    return inst


# The database refuses to reconnect a dont_touch cell or net, so the flag is
# lifted for the edit and set again.
def reconnect(iterm, net):
    inst = iterm.getInst()
    old = iterm.getNet()
    flags = [(item, item.isDoNotTouch()) for item in (inst, old) if item is not None]
    for item, _ in flags:
        item.setDoNotTouch(False)
    if old is not None:
        iterm.disconnect()
    iterm.connect(net)
    for item, flag in flags:
        item.setDoNotTouch(flag)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0


def nearest_logic(inst, wanted):
    """The logic cell nearest to a spare that has a pin for the edit."""
    x, y = centre(inst)
    found = []
    for other in block.getInsts():
        master = other.getMaster()
        if master.isBlock() or master.getType() != "CORE" or other.getName().startswith("spare_"):
            continue
        iterm = wanted(other)
        if iterm is None:
            continue
        ox, oy = centre(other)
        found.append(((ox - x) ** 2 + (oy - y) ** 2, other.getName(), iterm))
    if not found:
        sys.exit("spares_bad: no logic cell fits near %s" % inst.getName())
    return min(found, key=lambda entry: entry[:2])[2]


def driven_output(other):
    for iterm in other.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm
    return None


def loaded_input(other):
    iterm = other.findITerm("A")
    if iterm is not None and iterm.isInputSignal() and iterm.getNet() is not None:
        return iterm
    return None


# One site east
inst = spare(MOVED)
site = block.getRows()[0].getSite().getWidth()
x, y = inst.getLocation()
inst.setPlacementStatus("PLACED")
inst.setLocation(x + site, y)
inst.setPlacementStatus("FIRM")
print("spares_bad: %s moved from (%d, %d) to (%d, %d)" % (MOVED, x, y, x + site, y))

# Spare input on a logic net
inst = spare(INPUT[0])
source = nearest_logic(inst, driven_output)
reconnect(inst.findITerm(INPUT[1]), source.getNet())
print("spares_bad: %s/%s moved to net %s" % (INPUT[0], INPUT[1], source.getNet().getName()))

# Load on a spare output
inst = spare(OUTPUT[0])
load = nearest_logic(inst, loaded_input)
net = odb.dbNet_create(block, "spare_bad_load")
reconnect(load, net)
reconnect(inst.findITerm(OUTPUT[1]), net)
print("spares_bad: %s/A moved onto %s/%s" % (load.getInst().getName(), OUTPUT[0], OUTPUT[1]))

odb.write_db(db, sys.argv[2])
