# ============================================================================
# connect.py  ECO 2's mapped logic connected to chosen spare cells
# ============================================================================

# Runs in OpenROAD's Python: openroad -python -exit eco2/connect.py with
# ECO2_* variables. Spares keep their names, masters and places. A used
# input leaves its tie net, an input that must be high takes the net of
# another input of the gate, a used output drives a new net, and a new flop
# takes the clock leaf and scan-enable net of the nearest register that it
# joins. Its scan link is cut in by eco2/scan.py.

import csv
import math
import os
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(os.environ["ECO2_ROOT"]) / "scripts"))
sys.path.insert(0, str(Path(os.environ["ECO2_ROOT"]) / "eco2"))
import netlist  # noqa: E402
from map import D_NETS, GATES, OUTPUTS, REGISTERS  # noqa: E402

SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
FLOP_MASTER = "SDFHx1_ASAP7_75t_L"

# Registers that each new flop joins: its clock leaf, scan-enable net and
# chain come from the nearest of them.
JOINS = {
    "clamp_seen_0":   r"u_readout\.(fe_data|skid_beat|fifo)\\\[",
    "clamp_seen_1":   r"u_readout\.(fe_data|skid_beat|fifo)\\\[",
    "clamp_seen_2":   r"u_readout\.(fe_data|skid_beat|fifo)\\\[",
    "slot_end":       r"u_readout\.slot_count\\\[",
    "slot_clamp":     r"u_readout\.slot_count\\\[",
    "slot_pending":   r"u_readout\.slot_count\\\[",
    "slot_clamped":   r"u_readout\.slot_count\\\[",
    "send_clamped":   r"u_apb_regs\.status_send\\\[",
    "hold_clamped":   r"u_apb_regs\.status_hold\\\[",
    "mirror_clamped": r"u_apb_regs\.mirror\\\[",
    "irq_status_3":   r"u_apb_regs\.irq_status\\\[",
    "irq_status_4":   r"u_apb_regs\.irq_status\\\[",
    "irq_enable_3":   r"u_apb_regs\.irq_enable\\\[",
    "irq_enable_4":   r"u_apb_regs\.irq_enable\\\[",
}


def fail(message):
    print(f"ECO2-ERROR {message}")
    sys.exit(1)


def odb_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


# ============================================================================
# Database
# ============================================================================

db = odb.dbDatabase.create()
if odb.read_db(db, os.environ["ECO2_IN"]) is None:
    fail(f"cannot read {os.environ['ECO2_IN']}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_points(net):
    points = [centre(iterm.getInst()) for iterm in net.getITerms()
              if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    return points


def find_net(name):
    net = block.findNet(odb_name(name))
    if net is None:
        fail(f"no net {name}")
    return net


def register(prefix):
    matches = [inst for inst in block.getInsts()
               if inst.getName().replace("\\", "").split("$")[0] == prefix]
    if len(matches) != 1:
        fail(f"{len(matches)} registers named {prefix}")
    return matches[0]


# Spares by master, with their group's tie nets
spares = {}
ties = {}
for inst in block.getInsts():
    match = SPARE.match(inst.getName())
    if not match:
        continue
    group = int(match.group(1))
    kind = match.group(2)
    if kind.startswith("tie"):
        ties.setdefault(group, {})[f"{kind}_{match.group(3)}"] = inst
        continue
    spares.setdefault(inst.getMaster().getName(), []).append(inst)
used = set()

# ============================================================================
# Mapped logic
# ============================================================================

root = Path(os.environ["ECO2_ROOT"])
build = Path(os.environ["ECO2_BUILD"])
mapped = netlist.read((build / "mapped.v").read_text())["sltx_eco2_mapped"]

candidates = {}
with open(build / "taps.csv") as file:
    for row in csv.DictReader(file):
        candidates.setdefault(row["signal"], []).append(row)
polarity = {}
with open(build / "polarity.csv") as file:
    for row in csv.DictReader(file):
        polarity[row["signal"]] = row["polarity"]
# Taps by wrapper port: tap_ takes the polarity that eco2/map.py chose for
# ABC's part, tapp_ and tapn_ the true and the inverted signal. A port's own
# net reaches logic only through the port's buffer, so it is never tapped.
tap_nets = {}
for signal, rows in candidates.items():
    for kind, sign in (("tap", polarity.get(signal)), ("tapp", "+"), ("tapn", "-")):
        nets = [find_net(row["net"]) for row in rows if row["polarity"] == sign]
        nets = [net for net in nets if not list(net.getBTerms())]
        if nets:
            tap_nets[f"{kind}_{signal}"] = nets


def taps_of(port):
    if port not in tap_nets:
        fail(f"no net that is not a port's carries {port}")
    return tap_nets[port]


# ============================================================================
# New flops
# ============================================================================

registers_by_pattern = {}
for name, pattern in JOINS.items():
    joined = [inst for inst in block.getInsts() if re.match(pattern, inst.getName())
              and inst.getMaster().getName() == FLOP_MASTER]
    if not joined:
        fail(f"no register matches {pattern} for {name}")
    registers_by_pattern[name] = joined

# ============================================================================
# Spare choice
# ============================================================================

# Gates and new flops are placed where their nets pull them, by rounds of
# weighted averaging over the fixed pins (taps, old registers) and each
# other; a flop is pulled to the nearest register that it joins as well.
# The group flags' nets weigh ten times as much, since the clamp taps
# arrive late. Each flop then takes the nearest free spare flop within 12 um of a
# register that it joins, and each gate the nearest free spare of its
# master that gives its function, the group flags' gates first.
gates = [inst for inst in mapped.instances if inst.cell in GATES]
JOIN_REACH = 12.0
CRITICAL = re.compile(r"^(tap[pn]_clamp_|d_clamp_seen_|.*u_clamp\.)")

objects = {gate.name: [bits[0] for bits in gate.pins.values()] for gate in gates}
for name in REGISTERS:
    objects[f"flop:{name}"] = [f"d_{name}", f"qn_{name}"]
net_objects = {}
for obj, nets in objects.items():
    for net in nets:
        net_objects.setdefault(net, []).append(obj)

anchors = {}
for net in net_objects:
    if net.startswith(("tap_", "tapp_", "tapn_")):
        anchors[net] = [p for each in taps_of(net) for p in net_points(each)]
    elif net.startswith("net_"):
        anchors[net] = [centre(register(D_NETS[net[4:]]))]
    elif net in OUTPUTS and net[2:] not in REGISTERS:
        anchors[net] = [centre(register(OUTPUTS[net]))]
join_points = {name: [centre(r) for r in joined] for name, joined in registers_by_pattern.items()}


# A flop whose D net is late is placed by that net: its output has the
# whole next cycle, so it pulls only a tenth as much.
def weight(net):
    if CRITICAL.match(net):
        return 10.0
    if net.startswith("qn_") and CRITICAL.match(f"d_{net[3:]}"):
        return 0.1
    return 1.0


def mean(points):
    total = sum(w for _, w in points)
    return (sum(p[0] * w for p, w in points) / total, sum(p[1] * w for p, w in points) / total)


def settle(position, movable, rounds):
    for _ in range(rounds):
        moved = dict(position)
        for obj in movable:
            here = position[obj]
            points = []
            for net in objects[obj]:
                if net in anchors:
                    points.append((min(anchors[net], key=lambda p: distance(p, here)), weight(net)))
                points += [(position[other], weight(net)) for other in net_objects[net] if other != obj]
            if obj.startswith("flop:"):
                points.append((min(join_points[obj[5:]], key=lambda p: distance(p, here)), 2.0))
            moved[obj] = mean(points)
        position = moved
    return position


position = {}
for obj, nets in objects.items():
    points = [(p, 1.0) for net in nets for p in anchors.get(net, [])]
    if obj.startswith("flop:"):
        points += [(p, 1.0) for p in join_points[obj[5:]]]
    position[obj] = mean(points) if points else (0.0, 0.0)
position = settle(position, list(objects), 40)

flops = {}
for name in sorted(REGISTERS):
    here = position[f"flop:{name}"]
    free = [s for s in spares[FLOP_MASTER] if s.getName() not in used]
    near = [s for s in free if min(distance(centre(s), p) for p in join_points[name]) <= JOIN_REACH]
    spare = min(near or free, key=lambda s: (distance(centre(s), here), s.getName()))
    joins = min(registers_by_pattern[name], key=lambda r: (distance(centre(spare), centre(r)), r.getName()))
    used.add(spare.getName())
    flops[name] = {"spare": spare, "joins": joins}
    position[f"flop:{name}"] = centre(spare)
position = settle(position, [gate.name for gate in gates], 20)

# The group flags' gates choose first, the group of value 3, whose select
# arrives last, ahead of the others.
FIRST = ["u_high_732", "u_low_732", "u_seen_1", "u_high_654", "u_low_654", "u_seen_0",
         "u_high_10", "u_low_10", "u_seen_2"]


def rank(gate):
    critical = any(CRITICAL.match(bits[0]) for bits in gate.pins.values())
    name = gate.name.lstrip("\\").split(".")[-1]
    return (not critical, FIRST.index(name) if name in FIRST else len(FIRST), -len(gate.pins), gate.name)


choice = {}
for gate in sorted(gates, key=rank):
    free = []
    for rank, (master, pins, ties_of) in enumerate(GATES[gate.cell][1]):
        free += [(spare, rank, master, pins, ties_of) for spare in spares.get(master + "_ASAP7_75t_R", [])
                 if spare.getName() not in used]
    if not free:
        fail(f"no free spare gives {gate.cell} for {gate.name}")
    best = min(free, key=lambda f: (round(distance(centre(f[0]), position[gate.name]), 3), f[1], f[0].getName()))
    used.add(best[0].getName())
    choice[gate.name] = best

# ============================================================================
# Connections
# ============================================================================

changed = set()
made = {}
untouched = {}


def mark(net):
    if net is not None:
        changed.add(net.getName())


def new_net(name):
    if name in made:
        return made[name]
    net = block.findNet(name)
    if net is None:
        net = odb.dbNet.create(block, name)
        net.setSigType("SIGNAL")
    made[name] = net
    return net


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    if iterm is None:
        fail(f"{inst.getName()} has no pin {pin}")
    old = iterm.getNet()
    if old is not None and old.getName() == net.getName():
        return
    for each in (old, net):
        if each is not None and each.getName() not in untouched:
            untouched[each.getName()] = bool(each.isDoNotTouch())
            each.setDoNotTouch(False)
    if old is not None:
        mark(old)
        iterm.disconnect()
    iterm.connect(net)
    mark(net)


def net_of(port, at):
    if port.startswith(("tap_", "tapp_", "tapn_")):
        return min(taps_of(port), key=lambda net: (min(distance(p, at) for p in net_points(net)), net.getName()))
    if port.startswith("qn_"):
        return new_net(f"eco2_{port[3:]}_qn")
    if port.startswith("net_"):
        inst = register(D_NETS[port[4:]])
        return inst.findITerm("D").getNet()
    if port in OUTPUTS:
        return new_net(f"eco2_{port}")
    return new_net("eco2_n" + re.sub(r"[^A-Za-z0-9]+", "_", port).strip("_"))


rows = []
for gate in gates:
    spare, _, master, pins, tie_values = choice[gate.name]
    spare.setDoNotTouch(False)
    at = centre(spare)
    nets = {}
    for pin, bits in gate.pins.items():
        net = net_of(bits[0], at)
        connect(spare, "Y" if pin == "Y" else pins[pin], net)
        nets["Y" if pin == "Y" else pins[pin]] = net.getName()
    for pin, value in tie_values.items():
        if value == 0:
            nets[pin] = spare.findITerm(pin).getNet().getName() + " (tie)"
            continue
        net = block.findNet(nets[pins[value]])
        connect(spare, pin, net)
        nets[pin] = net.getName()
    spare.setDoNotTouch(True)
    rows.append({"cell": gate.name, "gate": gate.cell, "spare": spare.getName(), "master": master,
                 "x_um": f"{at[0]:.3f}", "y_um": f"{at[1]:.3f}",
                 "pins": " ".join(f"{pin}={net}" for pin, net in sorted(nets.items()))})

for name, flop in flops.items():
    spare = flop["spare"]
    joins = flop["joins"]
    connect(spare, "D", new_net(f"eco2_d_{name}"))
    connect(spare, "QN", new_net(f"eco2_{name}_qn"))
    connect(spare, "CLK", joins.findITerm("CLK").getNet())
    connect(spare, "SE", joins.findITerm("SE").getNet())
    at = centre(spare)
    rows.append({"cell": REGISTERS[name], "gate": "FLOP", "spare": spare.getName(), "master": FLOP_MASTER,
                 "x_um": f"{at[0]:.3f}", "y_um": f"{at[1]:.3f}",
                 "pins": f"CLK={joins.findITerm('CLK').getNet().getName()} SE={joins.findITerm('SE').getNet().getName()} "
                         f"D=eco2_d_{name} QN=eco2_{name}_qn joins={joins.getName()}"})

# Old registers whose D pin takes the new logic
for port in ("d_irq", "d_prdata_3", "d_prdata_4"):
    inst = register(OUTPUTS[port])
    connect(inst, "D", new_net(f"eco2_{port}"))

for name, flag in untouched.items():
    block.findNet(name).setDoNotTouch(flag)

for net in made.values():
    driven = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(driven) != 1:
        fail(f"net {net.getName()} has {len(driven)} drivers")
    if len(net.getITerms()) < 2:
        fail(f"net {net.getName()} has no load")

# ============================================================================
# Records
# ============================================================================

with open(build / "choice_gates.csv", "w", newline="") as file:
    writer = csv.DictWriter(file, fieldnames=["cell", "gate", "spare", "master", "x_um", "y_um", "pins"])
    writer.writeheader()
    writer.writerows(sorted(rows, key=lambda row: row["spare"]))
(build / "changed_nets.txt").write_text("".join(f"{name}\n" for name in sorted(changed)))
(build / "flops.csv").write_text("name,register,spare,joins\n" + "".join(
    f"{name},{REGISTERS[name]},{flop['spare'].getName()},{flop['joins'].getName()}\n" for name, flop in flops.items()))
odb.write_db(db, os.environ["ECO2_OUT"])
print(f"ECO2-DONE {len(gates)} gates and {len(flops)} flops on spares, {len(changed)} nets changed")
