# ============================================================================
# scan.py  ECO 2's new flops cut into the scan chains
# ============================================================================

# Runs in OpenROAD's Python with ECO2_* variables. Each new flop enters a
# chain just ahead of a register on its own clock leaf within 12 um: the
# link into that register now drives the flop's SI, and the flop's QN
# drives the register's SI. Of the registers that qualify (the one that it
# joins always does), the one in the shortest chain is taken, then the
# nearest. Chains that then differ by more than one flop are evened
# out by handing flops from chain to chain where the two chains' flops lie
# side by side on one clock leaf.

import csv
import itertools
import os
import re
import sys
from pathlib import Path

import odb

CHAINS = 6
BUFFER = re.compile(r"^(BUFx|HB[1-4]xp67)")
DELAY = re.compile(r"^spare_g\d+_delay_\d$")


def fail(message):
    print(f"ECO2-ERROR {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
if odb.read_db(db, os.environ["ECO2_IN"]) is None:
    fail(f"cannot read {os.environ['ECO2_IN']}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
build = Path(os.environ["ECO2_BUILD"])


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def port_centre(name):
    bterm = block.findBTerm(name)
    box = bterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# ============================================================================
# Chains
# ============================================================================

def scan_loads(net):
    """Scan inputs and the scan_out port reached from a net, through buffers."""
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if iterm.isOutputSignal():
            continue
        if pin == "SI":
            found.append(("flop", inst, net))
        elif BUFFER.match(inst.getMaster().getName()):
            out = inst.findITerm("Y").getNet()
            if out is not None:
                found += scan_loads(out)
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out["):
            found.append(("port", bterm.getName(), net))
    return found


def trace(chain):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    flops = []
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            fail(f"chain {chain}: {len(loads)} scan loads after {len(flops)} flops on {net.getName()}")
        kind, target, link = loads[0]
        if kind == "port":
            if target != f"scan_out[{chain}]":
                fail(f"chain {chain} ends at {target}")
            return flops, link
        flops.append((target, link))
        net = target.findITerm("QN").getNet()
        if net is None:
            fail(f"{target.getName()} drives no QN net")


def chains():
    return [trace(chain) for chain in range(CHAINS)]


# A spare's SI sits on a dont_touch tie net, and a spare delay cell on a
# link is dont_touch itself; both are released for the cut and held again
# after it.
def relink(iterm, net):
    inst = iterm.getInst()
    held = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    old = iterm.getNet()
    if old is not None:
        changed.add(old.getName())
        touch = old.isDoNotTouch()
        old.setDoNotTouch(False)
        iterm.disconnect()
        old.setDoNotTouch(touch)
    iterm.connect(net)
    changed.add(net.getName())
    inst.setDoNotTouch(held)


changed = set()
moves = []
CUT_REACH = 12.0


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def clock_net(inst):
    net = inst.findITerm("CLK").getNet()
    return net.getName() if net is not None else ""

# ============================================================================
# New flops into the chain of their register
# ============================================================================

with open(build / "flops.csv") as file:
    flops = list(csv.DictReader(file))
with open(build / "choice_gates.csv") as file:
    choice_rows = list(csv.DictReader(file))
used_spares = {row["spare"] for row in choice_rows}
hold_rows = []
state = chains()
before = [len(flops_of) for flops_of, _ in state]
lengths = list(before)
member = {}
for chain, (flops_of, _) in enumerate(state):
    for position, (inst, _) in enumerate(flops_of):
        member[inst.getName()] = (chain, position)
for row in flops:
    spare = block.findInst(row["spare"])
    joins = block.findInst(row["joins"])
    if spare is None or joins is None:
        fail(f"no instance {row['spare']} or {row['joins']}")
    leaf = clock_net(spare)
    at = centre(spare)
    near = [block.findInst(name) for name, (chain, position) in member.items() if position > 0]
    near = [inst for inst in near if clock_net(inst) == leaf and distance(centre(inst), at) <= CUT_REACH]
    if joins.getName() not in member:
        fail(f"{joins.getName()} is in no chain")
    successor = min(near + [joins], key=lambda inst: (lengths[member[inst.getName()][0]],
                                                      round(distance(centre(inst), at), 3), inst.getName()))
    chain = member[successor.getName()][0]
    lengths[chain] += 1
    link = successor.findITerm("SI").getNet()
    relink(spare.findITerm("SI"), link)
    relink(successor.findITerm("SI"), spare.findITerm("QN").getNet())
    moves.append(f"cut {row['spare']} into chain {chain} ahead of {successor.getName()}")

# ============================================================================
# Balance
# ============================================================================

# Leaves are dealt to the chains west to east, so chain k and chain k + 1
# meet on a leaf that both pass through. The targets differ by one flop at
# most, and each boundary passes the flops that its chains hold above their
# targets. A flop F of the giving chain leaves it (its predecessor's link
# now drives its successor's SI) and enters the taking chain just ahead of
# a flop G beside it. F, its predecessor and G share one clock net, so that
# the new links are short and see no new clock skew. Where no such pair is
# left within 50 um (ECO 2's 14 flops ask six moves of the boundary between
# chains 2 and 3, which shares one leaf), F's predecessor may sit on
# another leaf; F and G still share one. The link out of F, with any hold
# buffer on it, is moved onto F's input link, so that the successor keeps
# the delay that it had. Chain ends, new flops and
# flops moved before are never chosen. Of the ways to give the extra flops
# to the chains, the one with the fewest moves is taken.
lengths = [len(flops_of) for flops_of, _ in chains()]
base, extra = divmod(sum(lengths), CHAINS)
best = None
for longer in itertools.combinations(range(CHAINS), extra):
    targets = [base + (chain in longer) for chain in range(CHAINS)]
    flows = [sum(lengths[:chain + 1]) - sum(targets[:chain + 1]) for chain in range(CHAINS - 1)]
    cost = sum(abs(flow) for flow in flows)
    if best is None or cost < best[0]:
        best = (cost, flows, targets)
_, flows, targets = best
print(f"chains before {before}, after the cuts {lengths}, targets {targets}, flows {flows}")

new_flops = {row["spare"] for row in flops}
moved_flops = set()


# A direct link that the bypass makes between two clock nets runs through
# the nearest free spare delay cell, so that the successor's scan input
# keeps its hold margin; the cell is added to the spare choice. A link that
# already runs through a buffer keeps it.
def hold_cell(link, successor):
    free = [inst for inst in block.getInsts() if DELAY.match(inst.getName()) and inst.getName() not in used_spares]
    if not free:
        fail("no free spare delay cell")
    at = centre(successor)
    cell = min(free, key=lambda inst: (inst.getMaster().getName() != "HB2xp67_ASAP7_75t_R",
                                      round(distance(centre(inst), at), 1), inst.getName()))
    used_spares.add(cell.getName())
    name = f"eco2_hold_{len(hold_rows)}"
    net = odb.dbNet.create(block, name)
    net.setSigType("SIGNAL")
    relink(cell.findITerm("A"), link)
    relink(cell.findITerm("Y"), net)
    x, y = centre(cell)
    hold_rows.append({"cell": f"scan hold of {successor.getName()}", "gate": "DELAY", "spare": cell.getName(),
                      "master": cell.getMaster().getName(), "x_um": f"{x:.3f}", "y_um": f"{y:.3f}",
                      "pins": f"A={link.getName()} Y={name}"})
    return net


def exit_toward(inst, successor):
    """The load on a flop's QN net that starts the scan path to its successor."""
    for iterm in inst.findITerm("QN").getNet().getITerms():
        if iterm.isOutputSignal():
            continue
        owner = iterm.getInst()
        if owner.getName() == successor.getName() and iterm.getMTerm().getName() == "SI":
            return iterm
        if BUFFER.match(owner.getMaster().getName()):
            out = owner.findITerm("Y").getNet()
            if out is not None and any(kind == "flop" and target.getName() == successor.getName()
                                       for kind, target, _ in scan_loads(out)):
                return iterm
    fail(f"no scan path from {inst.getName()} to {successor.getName()}")


def transfer(giver, taker):
    state = chains()
    give, _ = state[giver]
    take, _ = state[taker]
    cells = {}
    for position, (inst, _) in enumerate(take[1:], 1):
        x, y = centre(inst)
        cells.setdefault((int(x // 10), int(y // 10)), []).append(position)
    best = None
    for strict, reach in ((True, 1), (True, 2), (True, 3), (True, 5), (False, 1), (False, 2), (False, 3)):
        for position in range(1, len(give) - 1):
            inst, link = give[position]
            if inst.getName() in new_flops or inst.getName() in moved_flops:
                continue
            x, y = centre(inst)
            here = clock_net(inst)
            if strict and clock_net(give[position - 1][0]) != here:
                continue
            bypass = distance(centre(give[position - 1][0]), centre(give[position + 1][0]))
            for dx in range(-reach, reach + 1):
                for dy in range(-reach, reach + 1):
                    for other in cells.get((int(x // 10) + dx, int(y // 10) + dy), []):
                        target = take[other][0]
                        if target.getName() in new_flops or clock_net(target) != here:
                            continue
                        score = (distance(centre(target), (x, y)) + bypass, inst.getName(), target.getName())
                        if best is None or score < best[0]:
                            best = (score, position, other)
        if best is not None:
            break
    if best is None:
        fail(f"no pair of flops side by side in chains {giver} and {taker} after {len(moves)} cuts and moves")
    _, position, other = best
    inst, link = give[position]
    successor, _ = give[position + 1]
    target, target_link = take[other]
    exit = exit_toward(inst, successor)
    predecessor = give[position - 1][0]
    if clock_net(successor) != clock_net(predecessor) and exit.getInst().getName() == successor.getName():
        link = hold_cell(link, successor)
    relink(exit, link)
    relink(inst.findITerm("SI"), target_link)
    relink(target.findITerm("SI"), inst.findITerm("QN").getNet())
    moved_flops.add(inst.getName())
    moves.append(f"{inst.getName()} from chain {giver} to chain {taker} ahead of {target.getName()} "
                 f"({best[0][0]:.1f} um of new links, clock {clock_net(inst)}"
                 f"{'' if clock_net(predecessor) == clock_net(inst) else ', predecessor on ' + clock_net(predecessor)})")


for chain, flow in enumerate(flows):
    for _ in range(abs(flow)):
        if flow > 0:
            transfer(chain, chain + 1)
        else:
            transfer(chain + 1, chain)

state = chains()
after = [len(flops_of) for flops_of, _ in state]
if after != targets:
    fail(f"chains {after} missed their targets {targets}")
names = {row["spare"]: row["register"] for row in flops}
with open(build / "chains.csv", "w") as file:
    file.write("chain,position,flop,register\n")
    for chain, (flops_of, _) in enumerate(state):
        for position, (inst, _) in enumerate(flops_of, 1):
            file.write(f"{chain},{position},{inst.getName()},{names.get(inst.getName(), '')}\n")
with open(build / "scan_moves.txt", "w") as file:
    file.write(f"before {' '.join(map(str, before))}\nafter {' '.join(map(str, after))}\n")
    file.write("".join(f"{move}\n" for move in moves))
# A later move can relink a delay cell's input, so its row gives the nets
# that it ends on.
for row in hold_rows:
    cell = block.findInst(row["spare"])
    row["pins"] = f"A={cell.findITerm('A').getNet().getName()} Y={cell.findITerm('Y').getNet().getName()}"
with open(build / "choice.csv", "w", newline="") as file:
    writer = csv.DictWriter(file, fieldnames=["cell", "gate", "spare", "master", "x_um", "y_um", "pins"])
    writer.writeheader()
    writer.writerows(sorted(choice_rows + hold_rows, key=lambda row: row["spare"]))
previous = set((build / "changed_nets.txt").read_text().split())
(build / "changed_nets_scan.txt").write_text("".join(f"{name}\n" for name in sorted(changed)))
(build / "changed_nets_all.txt").write_text("".join(f"{name}\n" for name in sorted(changed | previous)))
odb.write_db(db, os.environ["ECO2_OUT"])
print(f"ECO2-DONE chains {before} -> {after}, {len(moves)} moves, {len(changed)} nets relinked, "
      f"{len(changed | previous)} changed in all")
