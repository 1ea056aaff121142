# ============================================================================
# spare_list.py  Hand-off list of the spare cells and their ties
# ============================================================================

import csv
import re
import sys

import odb

NAME = re.compile(r"^spare_g(\d+)_")
COLUMNS = ["instance", "master", "group", "x_um", "y_um", "orient", "width_um", "height_um", "tie_nets"]

if len(sys.argv) != 3:
    sys.exit("usage: spare_list.py DB OUT.csv")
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

rows = []
for inst in spares:
    group = int(NAME.match(inst.getName()).group(1))
    if group not in tie_nets:
        sys.exit("spare_list: group %d has no tie net" % group)
    box = inst.getBBox()
    rows.append([inst.getName(), inst.getMaster().getName(), group,
                 "%.3f" % (box.xMin() / micron), "%.3f" % (box.yMin() / micron), inst.getOrient(),
                 "%.3f" % ((box.xMax() - box.xMin()) / micron), "%.3f" % ((box.yMax() - box.yMin()) / micron),
                 " ".join(sorted(tie_nets[group]))])

with open(sys.argv[2], "w", newline="") as out:
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(rows)
print("spare_list: %d spare cells and ties in %d groups written to %s" % (len(rows), len(tie_nets), sys.argv[2]))
