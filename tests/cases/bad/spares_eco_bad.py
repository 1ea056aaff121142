# ============================================================================
# spares_eco_bad.py  ECO copy with one used input tied, one free input used
# ============================================================================

import csv
import sys

import odb

TIED = ("spare_g49_flop_1", "SE", "spare_g49_lo0")
LOADED = ("spare_g60_and4_0", "A")

if len(sys.argv) != 4:
    sys.exit("usage: spares_eco_bad.py ECO.odb CHOICE.csv OUT.odb")
with open(sys.argv[2], newline="") as text:
    choice = {row["spare"]: row for row in csv.DictReader(text)}
db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
    sys.exit("spares_eco_bad: can't read %s" % sys.argv[1])
block = db.getChip().getBlock()


def spare(name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit("spares_eco_bad: no %s in %s" % (name, sys.argv[1]))
    return inst


# The database refuses to reconnect a dont_touch cell or net, so the flag is
# lifted for the edit and set again.
def reconnect(iterm, net):
    inst = iterm.getInst()
    old = iterm.getNet()
    flags = [(item, item.isDoNotTouch()) for item in (inst, old, net) if item is not None]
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


# The edits must land on a used input and a free spare, so a new choice that
# moves either one stops here rather than making a weaker bad input.
listed = choice.get(TIED[0], {}).get("pins", "").split()
if "%s=%s" % (TIED[1], spare(TIED[0]).findITerm(TIED[1]).getNet().getName()) not in listed:
    sys.exit("spares_eco_bad: the choice does not use %s/%s on a logic net" % TIED[:2])
if LOADED[0] in choice:
    sys.exit("spares_eco_bad: the choice uses %s" % LOADED[0])

# Used input back on its tie net
inst = spare(TIED[0])
tie = block.findNet(TIED[2])
if tie is None:
    sys.exit("spares_eco_bad: no net %s" % TIED[2])
old = inst.findITerm(TIED[1]).getNet().getName()
reconnect(inst.findITerm(TIED[1]), tie)
print("spares_eco_bad: %s/%s moved from %s back to %s" % (TIED[0], TIED[1], old, TIED[2]))

# Free spare input on the nearest logic output
inst = spare(LOADED[0])
x, y = centre(inst)
found = []
for other in block.getInsts():
    master = other.getMaster()
    if master.isBlock() or master.getType() != "CORE" or other.getName().startswith("spare_"):
        continue
    for iterm in other.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            ox, oy = centre(other)
            found.append(((ox - x) ** 2 + (oy - y) ** 2, other.getName(), iterm.getNet()))
            break
if not found:
    sys.exit("spares_eco_bad: no logic cell near %s" % LOADED[0])
net = min(found, key=lambda entry: entry[:2])[2]
reconnect(inst.findITerm(LOADED[1]), net)
print("spares_eco_bad: %s/%s moved to net %s" % (LOADED[0], LOADED[1], net.getName()))

odb.write_db(db, sys.argv[3])
