# ============================================================================
# chain_bad.py  Routed SLTX copy with one scan input moved to another chain
# ============================================================================

import sys

import odb

db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None:
    sys.exit("chain_bad: can't read %s" % sys.argv[1])
block = db.getChip().getBlock()

# The first flop of chain 2 takes its scan input from the first flop of
# chain 3, so chain 2 no longer reaches its port.
def first_flop(k):
    pending = [block.findBTerm("scan_in[%d]" % k).getNet()]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                return iterm.getInst()
            pending.append(iterm.getInst().findITerm("Y").getNet())
    sys.exit("chain_bad: chain %d has no first flop" % k)

victim = first_flop(2).findITerm("SI")
victim.disconnect()
victim.connect(first_flop(3).findITerm("QN").getNet())
odb.write_db(db, sys.argv[2])
