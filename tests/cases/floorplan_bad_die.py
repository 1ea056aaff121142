# ============================================================================
# floorplan_bad_die.py  Placed SLTX copy with a widened die
# ============================================================================

import sys

import odb

db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None:
    sys.exit("floorplan_bad_die: can't read %s" % sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()

# Two sites wider than the frozen die, everything else as placed
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 108, die.yMax()))
odb.write_db(db, sys.argv[2])
