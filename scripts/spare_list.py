# ============================================================================
# spare_list.py  Hand-off list of the spare cells and their ties
# ============================================================================

import csv
import re
import sys

import odb

NAME = re.compile(r"^spare_g(\d+)_")
COLUMNS = ["instance", "master", "group", "x_um", "y_um", "orient", "width_um", "height_um", "tie_nets"]
CHOICE_COLUMNS = ["cell", "gate", "spare", "master", "x_um", "y_um", "pins"]

# After an ECO, the spare choice marks what each used spare became
choice = None
if len(sys.argv) == 5 and sys.argv[3] == "--used":
    with open(sys.argv[4], newline="") as text:
        reader = csv.DictReader(text)
        if reader.fieldnames != CHOICE_COLUMNS:
            sys.exit("spare_list: %s has the columns %s, expected %s" % (sys.argv[4], reader.fieldnames,
                                                                           ",".join(CHOICE_COLUMNS)))
        choice = {row["spare"]: row for row in reader}
    if not choice:
        sys.exit("spare_list: %s lists no used spare" % sys.argv[4])
elif len(sys.argv) != 3:
    sys.exit("usage: spare_list.py DB OUT.csv [--used CHOICE.csv]")
db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
    sys.exit("spare_list: can't read %s" % sys.argv[1])
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

spares = sorted((inst for inst in block.getInsts() if NAME.match(inst.getName())), key=lambda inst: inst.getName())
if not spares:
    sys.exit("spare_list: %s holds no spare cells" % sys.argv[1])

# Tie nets of each group
tie_nets = {}
for inst in spares:
    if not inst.getMaster().getName().startswith("TIELO"):
        continue
    group = int(NAME.match(inst.getName()).group(1))
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            tie_nets.setdefault(group, []).append(iterm.getNet().getName())


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def loads(net, inst):
    if net is None:
        return 0
    return sum(1 for iterm in net.getITerms() if iterm.getInst().getName() != inst.getName()) + len(net.getBTerms())


def use(inst):
    master = inst.getMaster().getName()
    net = output_net(inst)
    if master.startswith("TIELO"):
        return "tie"
    if master.startswith("TIEHI"):
        return "tie-high driving %s" % net.getName() if loads(net, inst) else "free"
    row = choice.get(inst.getName())
    if row is None:
        if loads(net, inst):
            sys.exit("spare_list: %s drives %d pins, but the choice does not list it" % (inst.getName(),
                                                                                         loads(net, inst)))
        return "free"
    if net is None:
        sys.exit("spare_list: %s of the choice drives no net" % inst.getName())
    if row["gate"] == "FLOP":
        return "register %s" % row["cell"]
    return "%s driving %s" % (row["gate"], net.getName())


if choice is not None:
    missing = sorted(set(choice) - {inst.getName() for inst in spares})
    if missing:
        sys.exit("spare_list: %s of the choice are not in %s" % (", ".join(missing), sys.argv[1]))

rows = []
for inst in spares:
    group = int(NAME.match(inst.getName()).group(1))
    if group not in tie_nets:
        sys.exit("spare_list: group %d has no tie net" % group)
    box = inst.getBBox()
    rows.append([inst.getName(), inst.getMaster().getName(), group,
                 "%.3f" % (box.xMin() / micron), "%.3f" % (box.yMin() / micron), inst.getOrient(),
                 "%.3f" % ((box.xMax() - box.xMin()) / micron), "%.3f" % ((box.yMax() - box.yMin()) / micron),
                 " ".join(sorted(tie_nets[group]))] + ([use(inst)] if choice is not None else []))

with open(sys.argv[2], "w", newline="") as out:
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(COLUMNS + (["use"] if choice is not None else []))
    writer.writerows(rows)
print("spare_list: %d spare cells and ties in %d groups written to %s" % (len(rows), len(tie_nets), sys.argv[2]))
if choice is not None:
    used = sum(1 for row in rows if row[-1] not in ("free", "tie"))
    high = sum(1 for row in rows if row[-1].startswith("tie-high"))
    print("spare_list: %d spares and %d tie-high cells marked as used, %d free"
          % (used - high, high, sum(1 for row in rows if row[-1] == "free")))
