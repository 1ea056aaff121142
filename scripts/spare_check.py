#!/usr/bin/env python3
# ============================================================================
# spare_check.py  Spare-cell groups of a placed or routed database
# ============================================================================

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SCRIPT = Path(__file__).resolve()
NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+_\d+)$")
HIGH = re.compile(r"^spare_g\d+_hi\d+$")
TAP = re.compile(r"^(TAPCELL|ENDCAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
FIXED = ("FIRM", "LOCKED")
REGIONS = ("west", "channel", "south_a", "south_b")
RECORD_COLUMNS = ["instance", "master", "group", "region", "x_um", "y_um", "orient"]
CHOICE_COLUMNS = ["cell", "gate", "spare", "master", "x_um", "y_um", "pins"]
CHOICE_PINS = re.compile(r"^\S+=\S+( \(tie\))?( \S+=\S+( \(tie\))?)*$")
CHOICE_PIN = re.compile(r"(\S+)=(\S+)( \(tie\))?")
USED_COLUMNS = ["spare", "master", "group", "region", "cell", "gate", "output", "inputs", "ties"]
SHOWN = 8

# Group content
TIELO = "TIELOx1_ASAP7_75t_R"
TIEHI = "TIEHIx1_ASAP7_75t_R"
FLOP = "SDFHx1_ASAP7_75t_L"
GROUP = {
    "tielo_0":  TIELO,
    "tielo_1":  TIELO,
    "tiehi_0":  TIEHI,
    "flop_0":   FLOP,
    "flop_1":   FLOP,
    "inv_0":    "INVx1_ASAP7_75t_R",
    "inv_1":    "INVx1_ASAP7_75t_R",
    "aoi22_0":  "AOI22x1_ASAP7_75t_R",
    "aoi22_1":  "AOI22x1_ASAP7_75t_R",
    "aoi221_0": "AOI221x1_ASAP7_75t_R",
    "ao21_0":   "AO21x1_ASAP7_75t_R",
    "ao221_0":  "AO221x1_ASAP7_75t_R",
    "and4_0":   "AND4x1_ASAP7_75t_R",
    "and5_0":   "AND5x1_ASAP7_75t_R",
    "or4_0":    "OR4x1_ASAP7_75t_R",
    "nor3_0":   "NOR3x1_ASAP7_75t_R",
    "buf_0":    "BUFx2_ASAP7_75t_R",
    "delay_0":  "HB1xp67_ASAP7_75t_R",
    "delay_1":  "HB2xp67_ASAP7_75t_R",
}
SPARE_TYPES = sorted({master for master in GROUP.values() if master not in (TIELO, TIEHI)})


def is_tie(role):
    return role.startswith("tie")


def short_master(master):
    return master.split("_ASAP7_")[0]


# ============================================================================
# Database read-out
# ============================================================================

def dump_odb(path, out):
    """Runs inside OpenROAD's Python and writes what the check needs as JSON."""
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None:
        print(f"DUMP-ERROR cannot read {path}")
        sys.exit(2)
    block = db.getChip().getBlock()

    macros = []
    cells = []
    unplaced = []
    spares = {}
    kinds = Counter()
    placed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        cell = master.getName()
        kind = master.getType()
        box = inst.getBBox()
        if master.isBlock():
            macros.append([name, box.xMin(), box.yMin(), box.xMax(), box.yMax()])
            kinds["macros"] += 1
            continue
        if kind == "CORE_WELLTAP" or kind.startswith("ENDCAP") or TAP.match(cell):
            kinds["taps"] += 1
            continue
        if kind == "CORE_SPACER" or FILL.match(cell):
            kinds["fill and decap"] += 1
            continue
        placed += 1
        if name.startswith("spare_"):
            pins = []
            supplies = []
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                net = iterm.getNet()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    supplies.append([mterm.getName(), mterm.getSigType(), net.getSigType() if net else None])
                    continue
                pins.append([mterm.getName(), mterm.getIoType(), net.getName() if net else None])
            location = inst.getLocation()
            spares[name] = {"master": cell, "x": location[0], "y": location[1], "orient": inst.getOrient(),
                            "status": inst.getPlacementStatus(), "dont_touch": bool(inst.isDoNotTouch()),
                            "box": [box.xMin(), box.yMin(), box.xMax(), box.yMax()], "pins": pins,
                            "supplies": supplies}
            kinds["spares and spare ties"] += 1
            continue
        if kind in ("CORE_TIEHIGH", "CORE_TIELOW") or TIE.match(cell):
            kinds["other ties"] += 1
            continue
        if not inst.isPlaced():
            unplaced.append(name)
        kinds["standard cells"] += 1
        cells.append([name, (box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0])

    # Every net that a spare or tie pin is on, with all of its pins
    nets = {}
    for spare in spares.values():
        for _, _, net_name in spare["pins"]:
            if net_name is None or net_name in nets:
                continue
            net = block.findNet(net_name)
            pins = []
            for iterm in net.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pins.append([iterm.getInst().getName(), mterm.getName(), mterm.getIoType()])
            nets[net_name] = {"dont_touch": bool(net.isDoNotTouch()), "pins": pins,
                              "ports": [bterm.getName() for bterm in net.getBTerms()],
                              "port_inputs": [bterm.getName() for bterm in net.getBTerms()
                                              if bterm.getIoType() == "INPUT"]}

    data = {"dbu": block.getDbUnitsPerMicron(), "macros": macros, "cells": cells, "unplaced": unplaced,
            "spares": spares, "nets": nets, "kinds": kinds, "placed": placed}
    Path(out).write_text(json.dumps(data))
    print("DUMP-DONE")


# ============================================================================
# Record
# ============================================================================

def read_record(path, misses):
    """Rows of the placement record by instance; faulty rows become misses."""
    rows = {}
    with open(path, newline="") as text:
        reader = csv.reader(text)
        header = next(reader, None)
        if header != RECORD_COLUMNS:
            misses.append(f"record: header is {header}, expected {','.join(RECORD_COLUMNS)}")
            return rows
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(RECORD_COLUMNS):
                misses.append(f"record: line {number} has {len(fields)} fields, expected {len(RECORD_COLUMNS)}")
                continue
            row = dict(zip(RECORD_COLUMNS, fields))
            found = NAME.match(row["instance"])
            try:
                row["group"] = int(row["group"])
                row["x_um"] = float(row["x_um"])
                row["y_um"] = float(row["y_um"])
            except ValueError:
                misses.append(f"record: line {number} has a group or location that is no number")
                continue
            if not found or int(found.group(1)) != row["group"]:
                misses.append(f"record: line {number} names {row['instance']}, which is no member of group {row['group']}")
                continue
            if row["region"] not in REGIONS:
                misses.append(f"record: line {number} has the unknown region {row['region']}")
                continue
            if row["instance"] in rows:
                misses.append(f"record: {row['instance']} is listed twice")
                continue
            rows[row["instance"]] = row
    if not rows and not misses:
        misses.append(f"record: {path} lists no spare")
    return rows


def read_choice(path, misses):
    """Used spares of an ECO by instance, with their pins; faulty rows become misses."""
    rows = {}
    with open(path, newline="") as text:
        reader = csv.reader(text)
        header = next(reader, None)
        if header != CHOICE_COLUMNS:
            misses.append(f"choice: header is {header}, expected {','.join(CHOICE_COLUMNS)}")
            return rows
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(CHOICE_COLUMNS):
                misses.append(f"choice: line {number} has {len(fields)} fields, expected {len(CHOICE_COLUMNS)}")
                continue
            row = dict(zip(CHOICE_COLUMNS, fields))
            try:
                row["x_um"] = float(row["x_um"])
                row["y_um"] = float(row["y_um"])
            except ValueError:
                misses.append(f"choice: line {number} has a location that is no number")
                continue
            if not CHOICE_PINS.match(row["pins"]):
                misses.append(f"choice: line {number} has pins '{row['pins']}', which are no PIN=NET pairs")
                continue
            pins = {}
            for pin, net, tie in CHOICE_PIN.findall(row["pins"]):
                if pin in pins:
                    misses.append(f"choice: line {number} lists pin {pin} twice")
                pins[pin] = (net, bool(tie))
            row["joins"] = pins.pop("joins", (None, False))[0]
            row["pins"] = pins
            if row["spare"] in rows:
                misses.append(f"choice: {row['spare']} is listed twice")
                continue
            rows[row["spare"]] = row
    if not rows and not misses:
        misses.append(f"choice: {path} lists no used spare")
    return rows


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.lines = []
        self.misses = 0

    def note(self, text):
        self.lines.append(f"note: {text}")

    def result(self, problems, passed, limit=SHOWN):
        """A PASS line, or one MISS line per problem up to a limit."""
        if not problems:
            self.lines.append(f"PASS {passed}")
            return
        self.misses += len(problems)
        for problem in problems[:limit]:
            self.lines.append(f"MISS {problem}")
        if len(problems) > limit:
            self.lines.append(f"MISS {len(problems) - limit} more like the above")

    def figure(self, name, value):
        self.lines.append(f"FIGURE {name} {value}")


def check_members(report, spares, groups):
    problems = []
    wrong = []
    members = defaultdict(dict)
    for name in sorted(spares):
        found = NAME.match(name)
        if not found or found.group(2) not in GROUP:
            problems.append(f"members: {name} is not a member of any group")
            continue
        members[int(found.group(1))][found.group(2)] = name
        if spares[name]["master"] != GROUP[found.group(2)]:
            wrong.append(f"masters: {name} is a {spares[name]['master']}, the group takes a {GROUP[found.group(2)]}")
    for group in range(groups):
        missing = sorted(set(GROUP) - set(members.get(group, {})))
        if missing:
            problems.append(f"members: group {group:02d} lacks {', '.join(missing)}")
    extra = sorted(group for group in members if group >= groups)
    if extra:
        problems.append(f"members: groups {', '.join(f'{group:02d}' for group in extra)} are beyond the planned {groups}")
    report.result(problems, f"members: {groups} groups, each with the planned {len(GROUP)} cells")
    report.result(wrong, "masters: every spare and tie is of the master that its place in the group takes")


def check_counts(report, spares, placed, arguments):
    per_group = Counter(master for master in GROUP.values())
    masters = Counter(spare["master"] for spare in spares.values())
    for master in SPARE_TYPES + [TIELO, TIEHI]:
        planned = per_group[master] * arguments.groups
        report.result([f"count {master}: {masters[master]}, planned {planned}"] if masters[master] != planned else [],
                      f"count {master}: {masters[master]}, as planned")
    other = sorted(set(masters) - set(per_group))
    report.result([f"count: {masters[master]} spare_* cells of {master}, which no group holds" for master in other],
                  "count: no spare of another master")

    cells = sum(count for master, count in masters.items() if master not in (TIELO, TIEHI))
    ties = masters[TIELO] + masters[TIEHI]
    flops = masters[FLOP]
    share = 100.0 * cells / placed if placed else 0.0
    flop_share = 100.0 * flops / cells if cells else 0.0
    report.figure("spare_cells", cells)
    report.figure("spare_flops", flops)
    report.figure("spare_ties", ties)
    report.figure("spare_share_percent", f"{share:.2f}")
    report.figure("spare_flop_share_percent", f"{flop_share:.1f}")
    if arguments.skip_share:
        report.note(f"share: {cells} spares are {share:.2f}% of {placed} placed cells, not judged on this design")
    else:
        report.result([f"share: {cells} spares are {share:.2f}% of {placed} placed cells, outside "
                       f"{arguments.min_share:g}% to {arguments.max_share:g}%"]
                      if not arguments.min_share <= share <= arguments.max_share else [],
                      f"share: {cells} spares are {share:.2f}% of {placed} placed cells "
                      f"({arguments.min_share:g}% to {arguments.max_share:g}%)")
    report.result([f"flop share: {flops} flops are {flop_share:.1f}% of {cells} spares, "
                   f"below {arguments.min_flop_share:g}%"] if flop_share < arguments.min_flop_share else [],
                  f"flop share: {flops} flops are {flop_share:.1f}% of {cells} spares "
                  f"(at least {arguments.min_flop_share:g}%)")


def nearest_distances(centres, spares, names, um):
    """Distance of every cell centre to the nearest of the named spares."""
    import numpy

    points = numpy.array([[(spares[name]["box"][0] + spares[name]["box"][2]) / 2.0,
                           (spares[name]["box"][1] + spares[name]["box"][3]) / 2.0] for name in names]) / um
    nearest = numpy.full(len(centres), numpy.inf)
    for point in points:
        nearest = numpy.minimum(nearest, numpy.hypot(centres[:, 0] - point[0], centres[:, 1] - point[1]))
    return nearest


def cell_centres(data, um):
    import numpy

    if not data["cells"]:
        raise ValueError("the database holds no standard cells")
    if not data["macros"]:
        raise ValueError("the database holds no SRAM, so the west region is unknown")
    west_edge = min(macro[1] for macro in data["macros"])
    names = [cell[0] for cell in data["cells"]]
    centres = numpy.array([[cell[1], cell[2]] for cell in data["cells"]]) / um
    return names, centres, centres[:, 0] < west_edge / um, west_edge


def check_distances(report, data, um, arguments):
    """Farthest standard cell from the nearest spare of each type."""
    import numpy

    names, centres, west, west_edge = cell_centres(data, um)
    report.note(f"{len(names)} standard cells measured, {int(west.sum())} of them in the west region "
                f"(centre west of x = {west_edge / um:.3f} um)")
    report.note("distances are straight lines between cell centres")

    worst_block = 0.0
    worst_west = 0.0
    for master in SPARE_TYPES:
        spares = sorted(name for name, spare in data["spares"].items() if spare["master"] == master)
        if not spares:
            report.result([f"distance {master}: no spare of this type"], "")
            continue
        nearest = nearest_distances(centres, data["spares"], spares, um)
        for scope, mask, limit in (("block", numpy.ones(len(names), bool), arguments.max_distance),
                                   ("west", west, arguments.max_west_distance)):
            if not mask.any():
                report.result([f"distance {master}: no standard cell in the {scope} region"], "")
                continue
            index = int(numpy.flatnonzero(mask)[numpy.argmax(nearest[mask])])
            distance = float(nearest[index])
            where = f"{names[index]} at ({centres[index, 0]:.3f}, {centres[index, 1]:.3f}) um"
            label = "whole block" if scope == "block" else "west region"
            report.result([f"distance {master}, {label}: {distance:.2f} um from {where}, more than {limit:g} um"]
                          if distance > limit else [],
                          f"distance {master}, {label}: at most {distance:.2f} um, from {where} "
                          f"(limit {limit:g} um)")
            if scope == "block":
                worst_block = max(worst_block, distance)
            else:
                worst_west = max(worst_west, distance)
    report.figure("spare_distance_um", f"{worst_block:.2f}")
    report.figure("spare_west_distance_um", f"{worst_west:.2f}")

    # Spare flops within one control pitch of each control unit's cells, a
    # figure for the next change and no pass or miss
    flops = [name for name, spare in data["spares"].items() if spare["master"].startswith("SDF")]
    flop_points = numpy.array([[(data["spares"][name]["box"][0] + data["spares"][name]["box"][2]) / 2.0,
                                (data["spares"][name]["box"][1] + data["spares"][name]["box"][3]) / 2.0]
                               for name in flops]) / um
    for unit in ("u_apb_regs", "u_intake", "u_mapper", "u_readout"):
        mask = numpy.array([name.startswith(unit + ".") for name in names])
        if not mask.any() or not len(flops):
            report.note(f"{unit}: no named cell or no spare flop, so no count of spare flops near it")
            continue
        unit_points = centres[mask]
        near = sum(1 for point in flop_points
                   if numpy.hypot(unit_points[:, 0] - point[0], unit_points[:, 1] - point[1]).min() <= 16.0)
        report.figure(f"spare_flops_near_{unit[2:]}", near)


def free_distances(report, data, um, choice):
    """Farthest standard cell from the nearest free spare of each type, for the next change."""
    _, centres, west, _ = cell_centres(data, um)
    worst = {"block": 0.0, "west": 0.0}
    for master in SPARE_TYPES:
        free = sorted(name for name, spare in data["spares"].items()
                      if spare["master"] == master and name not in choice)
        if not free:
            report.note(f"free {master}: none left")
            continue
        nearest = nearest_distances(centres, data["spares"], free, um)
        block = float(nearest.max())
        west_most = float(nearest[west].max()) if west.any() else 0.0
        worst["block"] = max(worst["block"], block)
        worst["west"] = max(worst["west"], west_most)
        report.note(f"free {master}: {len(free)} left, at most {block:.2f} um from any cell "
                    f"({west_most:.2f} um in the west region)")
    report.figure("spare_free_distance_um", f"{worst['block']:.2f}")
    report.figure("spare_free_west_distance_um", f"{worst['west']:.2f}")


def tie_of(group, net, nets, low_only=False):
    """Name of the group's tie cell that drives a net, or a description of the fault."""
    if net is None:
        return None, "is on no net"
    entry = nets[net]
    drivers = [(inst, pin) for inst, pin, direction in entry["pins"] if direction != "INPUT"]
    if entry["ports"]:
        return None, f"is on net {net}, which reaches the port {entry['ports'][0]}"
    if len(drivers) != 1:
        return None, f"is on net {net}, which has {len(drivers)} drivers"
    inst = drivers[0][0]
    found = NAME.match(inst)
    if low_only:
        if not found or int(found.group(1)) != group or not found.group(2).startswith("tielo"):
            return None, (f"is on net {net}, driven by {inst}/{drivers[0][1]}, "
                          f"which is no tie-low cell of group {group:02d}")
        return inst, None
    if not found or int(found.group(1)) != group or not is_tie(found.group(2)):
        return None, f"is on net {net}, driven by {inst}/{drivers[0][1]}, which is no tie cell of group {group:02d}"
    return inst, None


def tie_high_faults(name, pin, net, group, entry, used):
    """Faults of a tie-high output after an ECO: open, or its group's high net into used spares only."""
    loads = [(inst, other, direction) for inst, other, direction in entry["pins"] if (inst, other) != (name, pin)]
    if net is None or (not loads and not entry["ports"]):
        return []
    faults = []
    wanted = f"spare_g{group:02d}_hi0"
    if net != wanted:
        faults.append(f"ties: {name}/{pin} drives net {net}, where its group's high net is {wanted}")
    for inst, other, direction in loads:
        member = NAME.match(inst)
        if not member or int(member.group(1)) != group or inst not in used or direction != "INPUT":
            faults.append(f"ties: {name}/{pin} drives {inst}/{other}, which is no input of a used spare "
                          f"of group {group:02d}")
    for port in entry["ports"]:
        faults.append(f"ties: {name}/{pin} reaches the port {port}")
    return faults


def check_connections(report, data, used=None):
    """Ties, and the spares that no ECO uses: inputs tied, outputs open."""
    spares = data["spares"]
    nets = data["nets"]
    inputs = []
    outputs = []
    ties = []
    input_count = 0
    output_count = 0
    for name in sorted(spares):
        found = NAME.match(name)
        if not found or found.group(2) not in GROUP:
            continue
        group, role = int(found.group(1)), found.group(2)
        if used is not None and name in used:
            continue
        for pin, direction, net in spares[name]["pins"]:
            entry = nets.get(net, {"pins": [], "ports": []})
            others = [f"{inst}/{other}" for inst, other, _ in entry["pins"] if (inst, other) != (name, pin)]
            others += [f"port {port}" for port in entry["ports"]]

            if is_tie(role):
                if direction == "INPUT":
                    continue
                if role.startswith("tiehi"):
                    if used is not None:
                        ties += tie_high_faults(name, pin, net, group, entry, used)
                    elif others:
                        ties.append(f"ties: {name}/{pin} drives {len(others)} pins ({', '.join(others[:3])}), "
                                    f"where it must be unloaded")
                    continue
                for inst, other, other_direction in entry["pins"]:
                    if (inst, other) == (name, pin):
                        continue
                    member = NAME.match(inst)
                    if (not member or int(member.group(1)) != group or is_tie(member.group(2))
                            or other_direction != "INPUT"):
                        ties.append(f"ties: {name}/{pin} drives {inst}/{other}, which is no spare input of "
                                    f"group {group:02d}")
                for port in entry["ports"]:
                    ties.append(f"ties: {name}/{pin} reaches the port {port}")
                continue

            if direction == "INPUT":
                input_count += 1
                _, fault = tie_of(group, net, nets, low_only=used is not None)
                if fault:
                    inputs.append(f"inputs: {name}/{pin} {fault}")
            else:
                output_count += 1
                if others:
                    outputs.append(f"outputs: {name}/{pin} drives {len(others)} pins on net {net} "
                                   f"({', '.join(others[:3])})")
    if used is None:
        report.result(inputs, f"inputs: {input_count} spare inputs, each on a tie net of its own group")
        report.result(outputs, f"outputs: {output_count} spare outputs, each unloaded")
        report.result(ties, "ties: every tie-low output loads only spare inputs of its group, "
                            "every tie-high output is open")
        return
    report.result(inputs, f"inputs: {input_count} inputs of free spares, each on a tie-low net of its own group")
    report.result(outputs, f"outputs: {output_count} outputs of free spares, each unloaded")
    report.result(ties, "ties: every tie-low output loads only spare inputs of its group, every tie-high output "
                        "is open or drives its group's high net into used spares only")


# ============================================================================
# Spares that an ECO uses
# ============================================================================

def driver_of(net, nets):
    """The one driver of a net (an instance pin or a port), its tie cell if a spare tie drives it, and a fault."""
    if net is None:
        return None, None, "is on no net"
    entry = nets[net]
    drivers = [(inst, pin) for inst, pin, direction in entry["pins"] if direction != "INPUT"]
    drivers += [("port", port) for port in entry.get("port_inputs", [])]
    if len(drivers) != 1:
        return None, None, f"is on net {net}, which has {len(drivers)} drivers"
    inst, pin = drivers[0]
    if inst == "port":
        return f"the port {pin}", None, None
    found = NAME.match(inst)
    tie = inst if found and is_tie(found.group(2)) else None
    return f"{inst}/{pin}", tie, None


def used_input_fault(name, pin, group, net, nets, listed):
    """Fault of a used spare's input, or None."""
    driver, tie, fault = driver_of(net, nets)
    if fault:
        return f"{name}/{pin} {fault}"
    role = NAME.match(tie).group(2) if tie else ""
    own = tie is not None and int(NAME.match(tie).group(1)) == group
    if listed == "tie":
        if not (own and role.startswith("tielo")):
            return f"{name}/{pin} is listed as tied, but its net {net} is driven by {driver}, " \
                   f"which is no tie-low cell of group {group:02d}"
        return None
    if tie is None:
        return None
    if own and role.startswith("tielo"):
        return f"{name}/{pin} is still on the tie net {net}"
    if not own:
        return f"{name}/{pin} is on net {net}, driven by the tie cell {tie} of another group"
    if net != f"spare_g{group:02d}_hi0":
        return f"{name}/{pin} is on net {net} of {tie}, where its group's high net is spare_g{group:02d}_hi0"
    return None


def check_used(report, data, choice, um):
    """Every spare of the choice connected exactly as the choice lists it."""
    spares = data["spares"]
    nets = data["nets"]
    problems = []
    for name in sorted(choice):
        row = choice[name]
        found = NAME.match(name)
        spare = spares.get(name)
        if spare is None or not found or found.group(2) not in GROUP:
            problems.append(f"used: {name} of the choice is no spare of the database")
            continue
        group, role = int(found.group(1)), found.group(2)
        if is_tie(role):
            problems.append(f"used: {name} of the choice is a tie cell")
            continue
        if short_master(spare["master"]) != short_master(row["master"]):
            problems.append(f"used: {name} is a {spare['master']}, the choice has {row['master']}")
        x = (spare["box"][0] + spare["box"][2]) / 2.0 / um
        y = (spare["box"][1] + spare["box"][3]) / 2.0 / um
        if abs(x - row["x_um"]) > 0.001 or abs(y - row["y_um"]) > 0.001:
            problems.append(f"used: {name} is centred at ({x:.3f}, {y:.3f}) um, the choice has "
                            f"({row['x_um']:.3f}, {row['y_um']:.3f}) um")

        pins = {pin: (direction, net) for pin, direction, net in spare["pins"]}
        for pin in sorted(set(row["pins"]) - set(pins)):
            problems.append(f"used: {name} has no pin {pin}, which the choice lists")
        for pin in sorted(pins):
            direction, net = pins[pin]

            # The scan stage links SI after the choice is written, so the
            # choice has no net for it.
            if pin not in row["pins"]:
                if direction == "INPUT" and spare["master"] == FLOP and pin == "SI":
                    fault = used_input_fault(name, pin, group, net, nets, "logic")
                    if fault is None and driver_of(net, nets)[1] is not None:
                        fault = f"{name}/{pin} is on net {net} of a tie cell, so the flop is in no chain"
                    if fault:
                        problems.append(f"used: {fault}")
                    continue
                problems.append(f"used: {name}/{pin} is on net {net}, and the choice lists no net for it")
                continue

            listed, tie = row["pins"][pin]
            if net != listed:
                tie_cell = driver_of(net, nets)[1] if net is not None else None
                kind = "the tie net" if tie_cell and NAME.match(tie_cell).group(2).startswith("tielo") else "net"
                problems.append(f"used: {name}/{pin} is on {kind} {net}, the choice lists {listed}")
                continue
            if direction == "INPUT":
                fault = used_input_fault(name, pin, group, net, nets, "tie" if tie else "logic")
                if fault:
                    problems.append(f"used: {fault}")
                continue
            entry = nets[net]
            drivers = [other for _, other, kind in entry["pins"] if kind != "INPUT"] + entry.get("port_inputs", [])
            loads = [other for _, other, kind in entry["pins"] if kind == "INPUT"]
            loads += [port for port in entry["ports"] if port not in entry.get("port_inputs", [])]
            if tie:
                problems.append(f"used: {name}/{pin} is an output, listed as tied")
            if len(drivers) != 1:
                problems.append(f"used: {name}/{pin} drives net {net}, which has {len(drivers)} drivers")
            if not loads:
                problems.append(f"used: {name}/{pin} drives net {net}, which has no load")

        # Clock and scan enable of the register that a flop joins
        if row["joins"] is not None:
            for pin in ("CLK", "SE"):
                net = pins.get(pin, (None, None))[1]
                joined = [inst for inst, other, _ in nets.get(net, {"pins": []})["pins"]
                          if inst == row["joins"] and other == pin]
                if not joined:
                    problems.append(f"used: {name}/{pin} is on net {net}, which does not reach {pin} of "
                                    f"{row['joins']}, the register that it joins")

    flops = sum(1 for name in choice if spares.get(name, {}).get("master") == FLOP)
    report.result(problems, f"used: {len(choice)} spares ({len(choice) - flops} gates, {flops} flops) "
                            f"connected as the choice lists them, each output loaded")


def report_used(report, data, choice, record, build):
    """Used spares by type and by group, and their nets as a CSV."""
    spares = data["spares"]
    members = {name for name in spares if NAME.match(name) and not is_tie(NAME.match(name).group(2))}
    used = [name for name in sorted(choice) if name in members]
    masters = Counter(spares[name]["master"] for name in members)
    by_type = Counter(spares[name]["master"] for name in used)
    by_group = defaultdict(Counter)
    for name in used:
        by_group[int(NAME.match(name).group(1))][short_master(spares[name]["master"])] += 1

    width = max(len(master) for master in SPARE_TYPES)
    report.note(f"{'used by type':<{width}}  used  free")
    for master in SPARE_TYPES:
        report.note(f"{master:<{width}}  {by_type[master]:>4}  {masters[master] - by_type[master]:>4}")
    report.note(f"{'used by group':<{width}}  used  types")
    for group in sorted(by_group):
        kinds = ", ".join(f"{count} {master}" for master, count in sorted(by_group[group].items()))
        report.note(f"{f'g{group:02d}':<{width}}  {sum(by_group[group].values()):>4}  {kinds}")
    report.figure("spare_used", len(used))
    report.figure("spare_used_flops", by_type[FLOP])
    report.figure("spare_used_groups", len(by_group))
    report.figure("spare_free", sum(masters.values()) - len(used))

    rows = []
    for name in used:
        row = choice[name]
        output, inputs, ties = [], [], []
        for pin, direction, net in spares[name]["pins"]:
            if direction != "INPUT":
                output.append(f"{pin}={net}")
            elif row["pins"].get(pin, (None, False))[1]:
                ties.append(f"{pin}={net}")
            else:
                inputs.append(f"{pin}={net}")
        rows.append([name, spares[name]["master"], int(NAME.match(name).group(1)),
                     record.get(name, {}).get("region", ""), row["cell"], row["gate"],
                     " ".join(output), " ".join(inputs), " ".join(ties)])
    with open(build / "spares_used.csv", "w", newline="") as text:
        writer = csv.writer(text, lineterminator="\n")
        writer.writerow(USED_COLUMNS)
        writer.writerows(rows)
    report.note(f"used spares and their nets written to {build / 'spares_used.csv'}")


def check_placement(report, spares, record, um):
    problems = []
    for name in sorted(record):
        row = record[name]
        spare = spares.get(name)
        if spare is None:
            problems.append(f"placement: {name} of the record is not in the database")
            continue
        x, y = round(row["x_um"] * um), round(row["y_um"] * um)
        if spare["master"] != row["master"]:
            problems.append(f"placement: {name} is a {spare['master']}, the record has {row['master']}")
        if (spare["x"], spare["y"]) != (x, y) or spare["orient"] != row["orient"]:
            problems.append(f"placement: {name} is at ({spare['x'] / um:.3f}, {spare['y'] / um:.3f}) um "
                            f"{spare['orient']}, the record has ({row['x_um']:.3f}, {row['y_um']:.3f}) um {row['orient']}")
        if spare["status"] not in FIXED:
            problems.append(f"placement: {name} is {spare['status']}, not FIRM or LOCKED")
    for name in sorted(set(spares) - set(record)):
        problems.append(f"placement: {name} is not in the record")
    report.result(problems, f"placement: {len(record)} spares and ties where the record puts them, and fixed")


def check_supplies(report, spares):
    problems = []
    for name in sorted(spares):
        for pin, kind, net_kind in spares[name]["supplies"]:
            if net_kind is None:
                problems.append(f"supply: {name}/{pin} is on no net")
            elif net_kind != kind:
                problems.append(f"supply: {name}/{pin} is a {kind} pin on a {net_kind} net")
    if any(not spare["supplies"] for spare in spares.values()):
        problems.append("supply: a spare has no supply pin in the database")
    report.result(problems, "supply: every spare and tie has its power and ground pins on the supply nets")


def check_dont_touch(report, spares, nets):
    problems = []
    tie_nets = set()
    for name in sorted(spares):
        found = NAME.match(name)
        if not found or found.group(2) not in GROUP:
            continue
        role = found.group(2)
        if spares[name]["master"] != FLOP and not spares[name]["dont_touch"]:
            problems.append(f"dont_touch: {name} is not dont_touch")
        if role.startswith("tielo"):
            tie_nets.update(net for _, direction, net in spares[name]["pins"] if direction != "INPUT" and net)
    for net in sorted(tie_nets):
        if not nets[net]["dont_touch"]:
            problems.append(f"dont_touch: tie net {net} is not dont_touch")
    gates = sum(1 for spare in spares.values() if spare["master"] != FLOP)
    report.result(problems, f"dont_touch: {gates} gates and ties and {len(tie_nets)} tie nets")

    high = sorted(net for net in nets if HIGH.match(net))
    if high:
        loose = [net for net in high if not nets[net]["dont_touch"]]
        report.note(f"{len(high)} high nets of used tie-high cells, {len(loose)} of them not dont_touch"
                    + (f" ({', '.join(loose[:SHOWN])})" if loose else ""))


# ============================================================================
# Main
# ============================================================================

def check(arguments):
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    summary = build / "spare_check.txt"
    summary.unlink(missing_ok=True)
    (build / "spares_used.csv").unlink(missing_ok=True)

    # The summary of a run that stopped says so, and is never left from an
    # earlier run.
    try:
        lines, misses = examine(arguments, build)
    except Exception as error:
        summary.write_text(f"MISS cannot run: {error}\nSPARES FAIL (cannot run)\n")
        raise
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


def examine(arguments, build):
    from checklib import CannotRun, need_file, run

    path = need_file(arguments.design, "database").resolve()
    record_path = need_file(arguments.record, "placement record").resolve()

    dump = build / "spare_dump.json"
    dump.unlink(missing_ok=True)
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", SCRIPT, "--dump-odb", path, dump]
    code, output = run(command, build / "spare_dump.log", arguments.timeout)
    if code != 0 or "DUMP-DONE" not in output or not dump.is_file():
        raise CannotRun(f"OpenROAD could not read {path}, see {build / 'spare_dump.log'}")
    data = json.loads(dump.read_text())
    um = data["dbu"]

    report = Report()
    report.note(f"database {path}")
    report.note(f"record {record_path}")
    report.note("placed cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(data["kinds"].items()))
                + f"; macros, taps, fill and decap are left out of the {data['placed']} placed cells")
    report.result([f"placement: {len(data['unplaced'])} standard cells are not placed, such as "
                   f"{', '.join(data['unplaced'][:3])}"] if data["unplaced"] else [],
                  "placement: every standard cell is placed")

    record_misses = []
    record = read_record(record_path, record_misses)
    report.result(record_misses, f"record: {len(record)} rows read")

    choice = None
    if arguments.used:
        choice_path = need_file(arguments.used, "spare choice").resolve()
        report.note(f"choice {choice_path}")
        choice_misses = []
        choice = read_choice(choice_path, choice_misses)
        report.result(choice_misses, f"choice: {len(choice)} used spares read")

    check_members(report, data["spares"], arguments.groups)
    check_counts(report, data["spares"], data["placed"], arguments)
    try:
        check_distances(report, data, um, arguments)
    except ValueError as error:
        raise CannotRun(str(error))
    check_connections(report, data, choice)
    if choice is not None:
        check_used(report, data, choice, um)
        report_used(report, data, choice, record, build)
        try:
            free_distances(report, data, um, choice)
        except ValueError as error:
            raise CannotRun(str(error))
    check_placement(report, data["spares"], record, um)
    check_supplies(report, data["spares"])
    check_dont_touch(report, data["spares"], data["nets"])

    report.lines.append(f"SPARES FAIL ({report.misses} misses)" if report.misses else "SPARES PASS")
    return report.lines, report.misses


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump-odb":
        dump_odb(sys.argv[2], sys.argv[3])
        return
    sys.path.insert(0, str(SCRIPT.parent))
    from checklib import ROOT, main_guard

    parser = argparse.ArgumentParser(description="Spare-cell groups against their plan and placement record")
    parser.add_argument("design", help=".odb database, placed or routed")
    parser.add_argument("--record", required=True, help="placement record that the spare step wrote")
    parser.add_argument("--build", default=str(ROOT / "build/checks/spares"))
    parser.add_argument("--groups", type=int, default=68)
    parser.add_argument("--max-distance", type=float, default=21.0, help="um, over the whole block")
    parser.add_argument("--max-west-distance", type=float, default=12.0, help="um, in the west region")
    parser.add_argument("--min-share", type=float, default=1.5, help="percent of the placed cells")
    parser.add_argument("--max-share", type=float, default=2.0, help="percent of the placed cells")
    parser.add_argument("--skip-share", action="store_true",
                        help="leave the share to the routed design, for a placed one without tree and hold buffers")
    parser.add_argument("--used", help="spare choice of an ECO (cell,gate,spare,master,x_um,y_um,pins)")
    parser.add_argument("--min-flop-share", type=float, default=10.0, help="percent of the spares")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    main_guard("SPARES", lambda: check(arguments))


if __name__ == "__main__":
    main()
