# ============================================================================
# check_floorplan.py  Placed SLTX against its floorplan and scan targets
# ============================================================================

import argparse
import csv
import re
import sys

import odb

UTILIZATION_MAX  = 0.50
ASPECT           = 1.4
FROZEN_DIE_UM    = (0.0, 0.0, 140.184, 196.290)
FROZEN_CORE_UM   = (1.080, 1.080, 139.104, 195.210)
NARROW_GAP_UM    = 14.0
CHANNEL_UM       = (45.0, 55.0)
STRAP_HALF_UM    = 0.272
CHAINS           = 6
SRAM             = "fakeram_256x64"
ROUTING_LAYERS   = ("M2", "M7")


class Check:
    def __init__(self):
        self.misses = []

    def expect(self, condition, message):
        if not condition:
            self.misses.append(message)
        return condition


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_make_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_pin_order(path):
    rows = []
    with open(path) as text:
        lines = [line for line in text if not line.startswith("#")]
    for row in csv.DictReader(lines):
        if set(row) != {"edge", "segment", "pin"}:
            raise ValueError("%s: columns must be edge, segment, pin" % path)
        rows.append(row)
    if not rows:
        raise ValueError("%s: no pins" % path)
    return rows


def read_wrappers(path):
    wrappers = {}
    with open(path) as text:
        for line in text:
            if line.strip():
                kind, instance = line.split(None, 1)
                wrappers.setdefault(kind, []).append(instance.strip())
    return wrappers


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def check_outline(check, block, synth_area, um):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = um(die.xMax() - die.xMin())
    height = um(die.yMax() - die.yMin())
    core_area = um(core.xMax() - core.xMin()) * um(core.yMax() - core.yMin())
    for name, rect, frozen in (("die", die, FROZEN_DIE_UM), ("core", core, FROZEN_CORE_UM)):
        drawn = (um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax()))
        check.expect(all(abs(a - b) < 0.0005 for a, b in zip(drawn, frozen)),
                     "outline: %s is (%.3f %.3f %.3f %.3f), not the frozen (%.3f %.3f %.3f %.3f)"
                     % ((name,) + drawn + frozen))
    check.expect(abs(height / width - ASPECT) < 0.01,
                 "outline: height/width is %.3f, not %.1f" % (height / width, ASPECT))
    print("note: outline: synthesized cells and macros fill %.1f%% of the frozen core" % (100 * synth_area / core_area))
    check.expect(synth_area / core_area <= UTILIZATION_MAX,
                 "outline: synthesized cells and macros fill %.1f%% of the core, over %.0f%%"
                 % (100 * synth_area / core_area, 100 * UTILIZATION_MAX))
    placed = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not re.match(r"(FILLER|DECAP)", master.getName()):
            placed += um(master.getWidth()) * um(master.getHeight())
    print("check_floorplan: die %.3f x %.3f um, synthesized %.1f%%, placed %.1f%% of the core"
          % (width, height, 100 * synth_area / core_area, 100 * placed / core_area))


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def check_pins(check, block, order, um):
    die = block.getDieArea()
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(bterm.getName())
        pins = bterm.getBPins()
        if not check.expect(len(pins) == 1 and pins[0].getBoxes(), "pins: %s is not placed" % name):
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if box.xMin() == die.xMin():
            edge = "west"
        elif box.yMax() == die.yMax():
            edge = "north"
        else:
            edge = "east or south"
        placed[name] = (edge, x, y, layer)

    listed = [row["pin"] for row in order]
    check.expect(len(set(listed)) == len(listed), "pins: the pin order lists a pin twice")
    check.expect(set(listed) == set(placed),
                 "pins: ports and pin order differ (%s)" % sorted(set(listed) ^ set(placed))[:6])

    for edge, key in (("west", lambda pin: -placed[pin][2]), ("north", lambda pin: placed[pin][1])):
        wanted = [row["pin"] for row in order if row["edge"] == edge and row["pin"] in placed]
        for pin in wanted:
            check.expect(placed[pin][0] == edge, "pins: %s is on the %s edge, listed on the %s"
                         % (pin, placed[pin][0], edge))
        check.expect(sorted(wanted, key=key) == wanted, "pins: the %s edge is not in the listed order" % edge)
    for pin, (edge, x, y, layer) in placed.items():
        check.expect(edge in ("west", "north"), "pins: %s is on the %s edge" % (pin, edge))

    middle = (die.yMin() + die.yMax()) // 2
    for pin, (edge, x, y, layer) in placed.items():
        if re.match(r"(desc|bits)_", pin):
            check.expect(edge == "west" and y > middle, "pins: encoder pin %s is not in the west edge's north half" % pin)
        if pin.startswith("fe_"):
            check.expect(edge == "west" and y < middle, "pins: front-end pin %s is not in the west edge's south half" % pin)
    west = [row["pin"] for row in order if row["edge"] == "west"]
    check.expect(bool(west) and west[0].startswith("desc_"), "pins: the descriptor does not start at the north corner")


# ----------------------------------------------------------------------------
# Macros, feed lines and keep-outs
# ----------------------------------------------------------------------------

def crossed(x_min, x_max, offset, um_per_dbu):
    lines = []
    line = offset
    while line < um_per_dbu(x_max):
        if um_per_dbu(x_min) + STRAP_HALF_UM <= line <= um_per_dbu(x_max) - STRAP_HALF_UM:
            lines.append(line)
        line += 20.0
    return lines


def check_macros(check, block, um, dbu):
    core = block.getCoreArea()
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM),
                   key=lambda inst: inst.getBBox().xMin())
    if not check.expect(len(srams) == 8, "macros: %d %s, expected 8" % (len(srams), SRAM)):
        return []
    columns = (srams[:4], srams[4:])
    for column, orient, name in zip(columns, ("MY", "R0"), ("A", "B")):
        xs = {inst.getBBox().xMin() for inst in column}
        check.expect(len(xs) == 1, "macros: column %s is not aligned" % name)
        for inst in column:
            check.expect(inst.getOrient() == orient, "macros: %s in column %s is %s, not %s"
                         % (plain(inst.getName()), name, inst.getOrient(), orient))
            check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                         "macros: %s is not fixed" % plain(inst.getName()))
        box = column[0].getBBox()
        check.expect(bool(crossed(box.xMin(), box.xMax(), 5.0, um)),
                     "macros: no VDD feed line crosses column %s" % name)
        check.expect(bool(crossed(box.xMin(), box.xMax(), 15.0, um)),
                     "macros: no VSS feed line crosses column %s" % name)
    channel = um(columns[1][0].getBBox().xMin() - columns[0][0].getBBox().xMax())
    check.expect(CHANNEL_UM[0] <= channel <= CHANNEL_UM[1],
                 "macros: the engine channel is %.1f um wide" % channel)
    check.expect(um(core.xMax() - columns[1][0].getBBox().xMax()) < NARROW_GAP_UM,
                 "macros: column B is not at the east edge")
    return srams


def covered(box, blockages):
    for blockage in blockages:
        if (blockage.xMin() <= box[0] and blockage.yMin() <= box[1] and
                blockage.xMax() >= box[2] and blockage.yMax() >= box[3]):
            return True
    return False


def check_keepouts(check, block, srams, um, dbu):
    core = block.getCoreArea()
    hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    narrow = dbu(NARROW_GAP_UM)
    boxes = [inst.getBBox() for inst in srams]
    for box in boxes:
        east = min([other.xMin() for other in boxes if other.xMin() >= box.xMax()
                    and other.yMin() < box.yMax() and box.yMin() < other.yMax()] + [core.xMax()])
        west = max([other.xMax() for other in boxes if other.xMax() <= box.xMin()
                    and other.yMin() < box.yMax() and box.yMin() < other.yMax()] + [core.xMin()])
        north = min([other.yMin() for other in boxes if other.yMin() >= box.yMax()
                     and other.xMin() < box.xMax() and box.xMin() < other.xMax()] + [core.yMax()])
        south = max([other.yMax() for other in boxes if other.yMax() <= box.yMin()
                     and other.xMin() < box.xMax() and box.xMin() < other.xMax()] + [core.yMin()])
        gaps = [((box.xMax(), box.yMin(), east, box.yMax()), east - box.xMax()),
                ((west, box.yMin(), box.xMin(), box.yMax()), box.xMin() - west),
                ((box.xMin(), box.yMax(), box.xMax(), north), north - box.yMax()),
                ((box.xMin(), south, box.xMax(), box.yMin()), box.yMin() - south)]
        for gap, size in gaps:
            if 0 < size < narrow:
                check.expect(covered(gap, hard), "keep-outs: a %.2f um gap at (%.1f, %.1f) is not blocked"
                             % (um(size), um(gap[0]), um(gap[1])))

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        box = inst.getBBox()
        for blockage in hard:
            if (box.xMin() < blockage.xMax() and blockage.xMin() < box.xMax() and
                    box.yMin() < blockage.yMax() and blockage.yMin() < box.yMax()):
                check.expect(False, "keep-outs: %s stands in a blocked gap" % plain(inst.getName()))
                break

    for column in (srams[:4], srams[4:]):
        pin_side = "east" if column[0].getOrient() == "MY" else "west"
        top = max(inst.getBBox().yMax() for inst in column)
        bottom = min(inst.getBBox().yMin() for inst in column)
        edge = column[0].getBBox().xMax() if pin_side == "east" else column[0].getBBox().xMin()
        found = any(strip.yMin() <= bottom and strip.yMax() >= top and
                    (strip.xMin() == edge if pin_side == "east" else strip.xMax() == edge) for strip in soft)
        check.expect(found, "keep-outs: no hold-buffer strip on the %s side of the column at x = %.1f um"
                     % (pin_side, um(edge)))


def check_feed_straps(check, block, um):
    core = block.getCoreArea()
    for net_name, offset in (("VDD", 5.0), ("VSS", 15.0)):
        net = block.findNet(net_name)
        if not check.expect(net is not None, "grid: no %s net" % net_name):
            continue
        centres = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M7":
                    centres.add(round(um((box.xMin() + box.xMax()) // 2), 3))
        for line in crossed(core.xMin(), core.xMax(), offset, um):
            check.expect(round(line, 3) in centres, "grid: no %s strap on the feed line at x = %.1f um" % (net_name, line))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def through_buffers(net, forward):
    # Follow single buffers from a port to its flop, or back
    while net is not None:
        if forward:
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if len(loads) == 1 and is_buffer(loads[0].getInst()):
                net = loads[0].getInst().findITerm("Y").getNet()
                continue
            return net
        driver = driver_of(net)
        if driver is not None and is_buffer(driver.getInst()):
            net = driver.getInst().findITerm("A").getNet()
            continue
        return net
    return None


def scan_inputs(net):
    # Scan inputs on a net or behind the buffers and delay cells that it feeds
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                found.append(iterm)
            elif is_buffer(iterm.getInst()):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
    return found


def clock_roots(inst):
    roots = set()
    pending = [inst.findITerm("CLK").getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            roots.add(bterm.getName())
        driver = driver_of(net)
        if driver is not None:
            for iterm in driver.getInst().getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    pending.append(iterm.getNet())
    return roots


def first_stage(inst, flops, synchronizers):
    net = inst.findITerm("D").getNet()
    driver = driver_of(net) if net is not None else None
    source = plain(driver.getInst().getName()) if driver is not None else ""
    for path in synchronizers:
        if plain(inst.getName()).startswith(path + "."):
            return not source.startswith(path + ".")
    if driver is None or driver.getInst().getName() not in flops:
        return False
    return clock_roots(driver.getInst()) != clock_roots(inst)


def check_chains(check, block, wrappers):
    # Spare flops (spare_*) are in no chain while their scan input is on
    # their group's tie net, so those are left out of the flops that the
    # chains must hold; a spare flop that a metal-only change has used is
    # held to the chains like any other.
    flops = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not re.match(r"(SDF|DFF|ASYNC_DFF)", name):
            continue
        if inst.getName().startswith("spare_"):
            scan_in = inst.findITerm("SI").getNet()
            if scan_in is None or re.match(r"spare_g\d+_lo\d$", scan_in.getName()):
                continue
        flops[inst.getName()] = inst
    synchronizers = wrappers.get("sltx_reset_sync", [])
    check.expect(bool(synchronizers), "scan: the wrapper list names no reset synchronizer")
    scan = {name for name, inst in flops.items() if inst.getMaster().getName().startswith("SDF")}
    for name in set(flops) - scan:
        check.expect(any(plain(name).startswith(path + ".") for path in synchronizers),
                     "scan: %s is no scan flop and no reset synchronizer" % plain(name))

    lengths = []
    chained = set()
    for k in range(CHAINS):
        scan_in = block.findBTerm("scan_in[%d]" % k)
        scan_out = block.findBTerm("scan_out[%d]" % k)
        if not check.expect(scan_in is not None and scan_out is not None, "scan: chain %d has no ports" % k):
            continue
        net = through_buffers(scan_in.getNet(), True)
        end = through_buffers(scan_out.getNet(), False)
        length = 0
        last = None
        while net is not None and length <= len(scan):
            if net == end and last is not None:
                break
            loads = scan_inputs(net)
            if len(loads) != 1:
                break
            last = loads[0].getInst()
            chained.add(last.getName())
            length += 1
            net = last.findITerm("QN").getNet()
        if not check.expect(last is not None and net == end, "scan: chain %d does not reach scan_out[%d]" % (k, k)):
            continue
        check.expect(not first_stage(last, flops, wrappers.get("sltx_sync_bit", [])),
                     "scan: chain %d ends on the synchronizer stage %s"
                     % (k, plain(last.getName())))
        lengths.append(length)
    check.expect(not scan - chained, "scan: %d scan flops are on no chain" % len(scan - chained))
    check.expect(not chained - scan, "scan: %d flops on the chains are no scan flop of the design, such as %s"
                 % (len(chained - scan), ", ".join(sorted(plain(name) for name in chained - scan)[:3])))
    if lengths:
        check.expect(max(lengths) - min(lengths) <= 1, "scan: chain lengths %s differ by more than one" % lengths)
        print("check_floorplan: chains of %s flops" % lengths)


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

def check_layers(check, block, settings):
    check.expect((settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) == ROUTING_LAYERS,
                 "layers: the flow routes %s to %s, not %s to %s"
                 % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"), *ROUTING_LAYERS))
    tech = block.getDataBase().getTech()
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    check.expect(routing[-1:] == ["M7"], "layers: the technology's top routing layer is %s" % routing[-1:])
    for name in ("M8", "M9", "V7", "V8"):
        check.expect(tech.findLayer(name) is None, "layers: the technology holds %s" % name)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--wrappers", required=True)
    parser.add_argument("--chains-only", action="store_true",
                        help="check the scan chains alone, as on the routed design")
    args = parser.parse_args()

    try:
        settings = read_make_settings(args.config)
        outline = read_make_settings(args.outline)
        synth_area = float(outline["SLTX_SYNTH_AREA"])
        order = read_pin_order(args.pin_order)
        wrappers = read_wrappers(args.wrappers)
        db = odb.dbDatabase.create()
        if odb.read_db(db, args.odb) is None or db.getChip() is None:
            raise ValueError("%s holds no design" % args.odb)
    except (OSError, ValueError, KeyError) as error:
        print("check_floorplan: can't read the inputs: %s" % error, file=sys.stderr)
        sys.exit(2)

    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    um = lambda value: value / micron
    dbu = lambda value: int(round(value * micron))

    check = Check()
    if args.chains_only:
        check_chains(check, block, wrappers)
        report(check)
        return
    check_outline(check, block, synth_area, um)
    check_pins(check, block, order, um)
    srams = check_macros(check, block, um, dbu)
    if srams:
        check_keepouts(check, block, srams, um, dbu)
    check_feed_straps(check, block, um)
    check_chains(check, block, wrappers)
    check_layers(check, block, settings)
    report(check)


def report(check):
    for miss in check.misses:
        print("check_floorplan: %s" % miss, file=sys.stderr)
    if check.misses:
        print("check_floorplan: FAIL, %d misses" % len(check.misses), file=sys.stderr)
        sys.exit(1)
    print("check_floorplan: PASS")


main()
