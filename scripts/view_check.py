#!/usr/bin/env python3
# ============================================================================
# view_check.py  Read-back of the hand-off views
# ============================================================================

import argparse
import csv
import re
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from checklib import ROOT, CannotRun, finish, main_guard, need_file, run

# The model's clock-to-output tables are read by linear interpolation
# between load points a factor of two apart, where the block's delay is not
# linear in the load. The tolerance covers that, and stays below the
# 5.7 ps (FF) to 11.5 ps (SS) or more that a BUFx2 driver on the clock
# port adds to every output, so a model written with a clock driver is
# caught at each corner.
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.01
FEED_PITCH_UM = 20.0
FEED_OFFSET_UM = {"VDD": 5.0, "VSS": 15.0}
FEED_ROW_UM = 10.0
EDGE_UM = 0.001


# ============================================================================
# Committed and written views
# ============================================================================

def read_pin_order(path):
    order = []
    for line in need_file(path, "pin order").read_text().splitlines():
        if not line.strip() or line.startswith("#") or line == "edge,segment,pin":
            continue
        fields = line.split(",")
        if len(fields) != 3 or fields[0] not in ("west", "north"):
            raise CannotRun(f"{path}: cannot read the line '{line}'")
        order.append((fields[0], fields[2]))
    return order


def read_netlist_ports(path):
    """Ports of module sltx as declared in the netlist: name -> (direction, bus)."""
    text = need_file(path, "netlist").read_text(errors="replace")
    start = text.find("module sltx")
    if start < 0:
        raise CannotRun(f"{path} holds no module sltx")
    body = text[start:text.find("endmodule", start)]
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", body, re.M):
        if high:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = (direction, name)
        else:
            ports[name] = (direction, "-")
    if not ports:
        raise CannotRun(f"{path}: module sltx declares no ports")
    return ports


def liberty_ports(path):
    """Ports of each Liberty file by its text: name -> (direction, bus)."""
    text = need_file(path, "Liberty").read_text(errors="replace")
    ports = {}
    bus = "-"
    bus_depth = None
    current = None
    depth = 0
    for line in text.splitlines():
        match = re.match(r'\s*(bus|pin|pg_pin)\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            kind, name = match.groups()
            current = None
            if kind == "bus":
                bus, bus_depth = name, depth
            elif kind == "pin":
                ports[name] = [None, bus]
                current = name
            else:
                ports[name] = ["supply", "-"]
        direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if direction and current and ports[current][0] is None:
            ports[current][0] = direction.group(1)
        depth += line.count("{") - line.count("}")
        if bus_depth is not None and depth <= bus_depth:
            bus, bus_depth = "-", None
    if not ports:
        raise CannotRun(f"{path} holds no pins")
    return {name: tuple(value) for name, value in ports.items()}


# ============================================================================
# Sessions
# ============================================================================

def write_top(netlist_ports, path):
    buses = {}
    for name, (direction, bus) in netlist_ports.items():
        if bus == "-":
            buses[name] = (direction, None)
        else:
            index = int(name[len(bus) + 1:-1])
            low, high = buses.get(bus, (direction, (index, index)))[1]
            buses[bus] = (direction, (min(low, index), max(high, index)))
    names = sorted(buses)
    lines = [f"module view_top ({', '.join(names)});"]
    for name in names:
        direction, width = buses[name]
        lines.append(f"  {direction} {f'[{width[1]}:{width[0]}] ' if width else ''}{name};")
    lines.append(f"  sltx u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_facts(path, log):
    if not path.is_file():
        raise CannotRun(f"the session wrote no {path}, see {log}")
    rows = [line.split("\t") for line in path.read_text().splitlines()]
    if not rows or rows[-1] != ["end"]:
        raise CannotRun(f"the session stopped before the end of {path}, see {log}")
    return rows


def session(tool, step, facts, log, timeout, **files):
    environment = [f"VIEW_{key.upper()}={value}" for key, value in files.items()]
    command = ["env", f"VIEW_STEP={step}", f"VIEW_FACTS={facts}", *environment, *tool,
               str(ROOT / "scripts/view_check.tcl")]
    status, text = run(command, log, timeout)
    if status != 0 or "Error:" in text:
        lines = [line for line in text.splitlines() if "Error" in line or "ERROR" in line]
        raise CannotRun(f"the {step} session failed ({lines[-1] if lines else f'exit {status}'}), see {log}")
    return read_facts(Path(facts), log)


def block_constraints(sdc, path):
    """The stand-alone SDC without its driving cell, as the views are written."""
    lines = need_file(sdc, "stand-alone SDC").read_text().splitlines()
    drives = set()
    kept = []
    for line in lines:
        if not line.startswith("set_driving_cell"):
            kept.append(line)
            continue
        match = re.fullmatch(r"(set_driving_cell .*?)\s+\[all_inputs\]\s*", line)
        if not match:
            raise CannotRun(f"{sdc}: cannot take the driving cell off all inputs in '{line}'")
        drives.add(match.group(1))
    if len(drives) > 1:
        raise CannotRun(f"{sdc} gives more than one driving cell to all inputs")
    path.write_text("\n".join(kept) + "\n")
    return drives.pop() if drives else ""


def model_constraints(environment, block_rows, path):
    """The block's clocks, drivers, loads and case analysis with zero port delays on the same clocks."""
    kept = []
    for command in re.split(r"(?<!\\)\n", need_file(environment, "written SDC").read_text()):
        command = command.replace("\\\n", " ")
        if re.match(r"(create_clock|set_propagated_clock|set_load|set_driving_cell|set_input_transition|"
                     r"set_case_analysis)\b", command):
            if "set_case_analysis" in command and "get_ports" not in command:
                continue
            kept.append(command)
    clocks = {}
    for command in kept:
        match = re.match(r"create_clock -name (\S+)", command)
        if match:
            clocks[match.group(1)] = True
    if not clocks:
        raise CannotRun(f"{environment} creates no clock")
    for row in block_rows:
        if row[0] in ("input", "output") and row[4] != "-":
            delay = "set_input_delay" if row[0] == "input" else "set_output_delay"
            kept.append(f"{delay} 0 -clock {row[4]} -{row[2]} -add_delay [get_ports {{{row[1]}}}]")
    path.write_text("\n".join(kept) + "\n")


# ============================================================================
# Comparisons
# ============================================================================

def compare_ports(order, netlist, lef, liberties, misses):
    listed = {name for _, name in order}
    views = {"pin order": {name: None for name in listed}, "netlist": netlist, "LEF": lef}
    views.update(liberties)
    signal_views = {label: {name for name, value in view.items() if value is None or value[0] != "supply"}
                    for label, view in views.items()}
    everything = set().union(*signal_views.values())
    for name in sorted(everything):
        missing = [label for label, names in signal_views.items() if name not in names]
        if missing:
            misses.append(f"pin {name} is missing from {', '.join(missing)}")

    for name in sorted(everything):
        directions = {label: view[name][0] for label, view in views.items()
                      if label != "pin order" and name in view and view[name][0] != "supply"}
        if len(set(directions.values())) > 1:
            misses.append(f"pin {name} has directions {', '.join(f'{label} {value}' for label, value in directions.items())}")
        buses = {label: view[name][1] for label, view in views.items()
                 if label not in ("pin order", "LEF") and name in view and view[name][0] != "supply"}
        if len(set(buses.values())) > 1:
            misses.append(f"pin {name} belongs to buses {', '.join(f'{label} {value}' for label, value in buses.items())}")

    widths = defaultdict(dict)
    for label, view in views.items():
        for name in view:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if match:
                widths[match.group(1)].setdefault(label, set()).add(int(match.group(2)))
    for bus, seen in sorted(widths.items()):
        sizes = {label: len(indices) for label, indices in seen.items()}
        if len(set(sizes.values())) > 1 or any(indices != set(range(len(indices))) for indices in seen.values()):
            misses.append(f"bus {bus} has widths {', '.join(f'{label} {size}' for label, size in sizes.items())}")


def compare_edges(order, size, shapes, misses, notes):
    width, height = size
    for edge in ("west", "north"):
        listed = [name for side, name in order if side == edge]
        placed = []
        for name in listed:
            boxes = shapes.get(name, [])
            if not boxes:
                continue
            if edge == "west":
                on_edge = all(abs(box[1]) < EDGE_UM for box in boxes)
                position = -(boxes[0][2] + boxes[0][4]) / 2
            else:
                on_edge = all(abs(box[4] - height) < EDGE_UM for box in boxes)
                position = (boxes[0][1] + boxes[0][3]) / 2
            if not on_edge:
                misses.append(f"pin {name} is listed on the {edge} edge, but its LEF shapes lie elsewhere")
                continue
            placed.append((position, name))
        along = [name for _, name in sorted(placed)]
        wanted = [name for name in listed if name in along]
        if along != wanted:
            first = next(index for index, (got, want) in enumerate(zip(along, wanted)) if got != want)
            misses.append(f"the {edge} edge of the LEF is not in the pin order: {along[first]} stands where "
                          f"{wanted[first]} is listed")
        notes.append(f"{edge} edge: {len(placed)} of {len(listed)} listed pins on the edge, in order")

    for name, offset in FEED_OFFSET_UM.items():
        boxes = [box for box in shapes.get(name, []) if box[0] == "M7"]
        if not boxes:
            misses.append(f"{name} has no M7 pin")
            continue
        for box in boxes:
            centre = (box[1] + box[3]) / 2
            if abs((centre - offset) / FEED_PITCH_UM - round((centre - offset) / FEED_PITCH_UM)) * FEED_PITCH_UM > EDGE_UM:
                misses.append(f"{name} has an M7 pin at x = {centre:.3f} um, off the feed grid x = 20i + {offset:g} um")
        points = [(offset + FEED_PITCH_UM * column, FEED_ROW_UM + FEED_PITCH_UM * row)
                  for column in range(int(width // FEED_PITCH_UM) + 1)
                  for row in range(int(height // FEED_PITCH_UM) + 1)
                  if offset + FEED_PITCH_UM * column < width and FEED_ROW_UM + FEED_PITCH_UM * row < height]
        bare = [point for point in points
                if not any(box[1] <= point[0] <= box[3] and box[2] <= point[1] <= box[4] for box in boxes)]
        for x, y in bare[:5]:
            misses.append(f"{name} feed point ({x:g}, {y:g}) um lies on no M7 pin of {name}")
        notes.append(f"{name}: {len(boxes)} M7 pins, {len(points) - len(bare)} of {len(points)} feed points covered")


def port_figures(rows, prefix=""):
    found = {}
    for row in rows:
        if row[0] in (f"{prefix}input", f"{prefix}output"):
            found[(row[1], row[2])] = (row[0][len(prefix):], float(row[3]), row[4], row[5] == "1")
    return found


def spread(values):
    if not values:
        return "nothing"
    if max(values) - min(values) < 0.05:
        return f"{values[0]:+.1f} ps"
    return f"{min(values):+.1f} to {max(values):+.1f} ps"


def compare_timing(label, block_rows, model_rows, tolerance, misses, notes):
    labels = {("input", "max"): "latest input arrival (setup arc)",
              ("input", "min"): "earliest input arrival (hold arc)",
              ("output", "max"): "clock to output (late)"}
    block = port_figures(block_rows)
    model = port_figures(model_rows)
    compared = 0
    worst = (0.0, "")
    skipped = []
    early = []
    wrong = defaultdict(list)
    for key, (kind, value, clock, bounded) in sorted(block.items()):
        name, side = key
        if bounded:
            skipped.append(f"{name} {side}")
            continue
        if key not in model:
            misses.append(f"{label}: {name} has a {side} path in the block and none in the model")
            continue
        difference = model[key][1] - value
        # A Liberty file holds one clock-to-output table, which a top reads
        # for its late and early paths alike, so the block's earliest output
        # change is compared with the output table instead.
        if (kind, side) == ("output", "min"):
            early.append((difference, name))
            continue
        compared += 1
        if abs(difference) > abs(worst[0]):
            worst = (difference, f"{name} {side}")
        if abs(difference) > max(tolerance, TOLERANCE_SHARE * abs(value)):
            wrong[(kind, side)].append((difference, name, model[key][1], value))
    for key in sorted(set(model) - set(block)):
        misses.append(f"{label}: {key[0]} has a {key[1]} arc in the model and no path in the block")
    for (kind, side), found in sorted(wrong.items()):
        found.sort(key=lambda item: -abs(item[0]))
        difference, name, model_value, value = found[0]
        misses.append(f"{label}: {labels[(kind, side)]} differs on {len(found)} ports by "
                      f"{spread([item[0] for item in found])}, "
                      f"worst {name}: {model_value:.1f} ps by the Liberty, {value:.1f} ps in the block")
    if compared == 0:
        raise CannotRun(f"{label}: no port timing to compare")
    notes.append(f"{label}: {compared} port figures compared, largest difference {worst[0]:+.1f} ps ({worst[1]})")
    if early:
        difference, name = max(early)
        notes.append(f"{label}: the earliest output change in the block comes up to {difference:.1f} ps before "
                     f"the Liberty's clock to output ({name}), so a top's hold check at the outputs takes "
                     f"the output table's earliest figure")
    if skipped:
        notes.append(f"{label}: {len(skipped)} figures bounded by set_max_delay or set_min_delay left out "
                     f"({', '.join(skipped[:4])}{', ...' if len(skipped) > 4 else ''})")


def report_drive(label, drive, block_rows, notes):
    """What the driving cell that sign-off puts on every input adds to the port timing."""
    if not drive:
        notes.append(f"{label}: the SDC puts no driving cell on the inputs")
        return
    view = port_figures(block_rows)
    driven = port_figures(block_rows, "driven_")
    if not driven:
        raise CannotRun(f"{label}: the block session gave no port timing with the driving cell")
    shares = defaultdict(lambda: defaultdict(list))
    for key, (kind, value, clock, bounded) in view.items():
        if key in driven and not bounded:
            shares[clock][(kind, key[1])].append(driven[key][1] - value)
    cell = re.search(r"-lib_cell\s+(\S+)", drive)
    for clock, share in sorted(shares.items()):
        notes.append(f"{label}: sign-off's {cell.group(1) if cell else 'driving cell'} on every input adds, on {clock}, "
                     f"{spread(share[('output', 'max')])} to the latest and {spread(share[('output', 'min')])} "
                     f"to the earliest output change, {spread(share[('input', 'max')])} to the latest and "
                     f"{spread(share[('input', 'min')])} to the earliest input arrival; the views leave "
                     f"this driver to the top")


def block_outputs(block_rows):
    return sorted({name for (name, side), (kind, *_rest) in port_figures(block_rows).items() if kind == "output"})


def table_corners(mode, block_rows, table, corners, misses):
    """Every corner of the output table holds every output of the mode."""
    outputs = block_outputs(block_rows)
    rows = {(row["corner"], row["port"]) for row in table if row["mode"] == mode}
    for corner in corners:
        missing = [name for name in outputs if (corner, name) not in rows]
        if missing:
            misses.append(f"{mode}: the output table lacks {len(missing)} ports at {corner} ({', '.join(missing[:4])})")


def compare_outputs(label, mode, corner, block_rows, table, tolerance, misses, notes):
    """The output table's rows of one mode and corner against the block."""
    block = port_figures(block_rows)
    rows = {row["port"]: row for row in table if row["mode"] == mode and row["corner"] == corner}
    differences = []
    for name in block_outputs(block_rows):
        row = rows.get(name)
        if row is None:
            continue
        for side, column in (("min", "earliest_ps"), ("max", "latest_ps")):
            if (name, side) not in block:
                continue
            value = block[(name, side)][1]
            difference = float(row[column]) - value
            differences.append(difference)
            if abs(difference) > max(tolerance, TOLERANCE_SHARE * abs(value)):
                misses.append(f"{label}: the output table gives {name} {column[:-3]} {row[column]} ps, "
                              f"the block {value:.1f} ps")
    if not differences:
        raise CannotRun(f"{label}: the output table holds no figure to compare")
    notes.append(f"{label}: output table against the block, {len(differences)} figures, "
                 f"differences {spread(differences)}")


# ============================================================================
# Main
# ============================================================================

def read_models(entries):
    models = []
    for entry in entries:
        key, _, path = entry.partition("=")
        mode, _, corner = key.partition(":")
        if not (mode and corner and path):
            raise CannotRun(f"cannot read the model '{entry}', expected MODE:CORNER=LIBERTY")
        models.append((mode, corner, str(Path(path).resolve())))
    return models


def check(arguments):
    # The sessions run from the project's root, so every path is made absolute.
    for key in ("lef", "tech_lef", "netlist", "spef", "pin_order", "outputs", "platform", "build"):
        setattr(arguments, key, str(Path(getattr(arguments, key)).resolve()))
    arguments.liberty = [str(Path(path).resolve()) for path in arguments.liberty]
    models = read_models(arguments.model)
    sdcs = {mode: str(Path(path).resolve()) for mode, path in (pair.split("=", 1) for pair in arguments.sdc)}
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    order = read_pin_order(arguments.pin_order)
    netlist = read_netlist_ports(arguments.netlist)
    liberties = {Path(path).name: liberty_ports(path) for path in arguments.liberty}
    misses = []
    notes = [f"tolerance on port timing: {TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%} of the figure, the larger",
             "block reference: extracted netlist and SPEF at each model's corner with the stand-alone SDC, "
             "its driving cell taken off every input as for the views"]
    with open(need_file(arguments.outputs, "output table"), newline="") as handle:
        table = list(csv.DictReader(handle))
    if not table or set(table[0]) != {"mode", "corner", "port", "earliest_ps", "latest_ps"}:
        raise CannotRun(f"{arguments.outputs}: not an output table")

    top = build / "view_top.v"
    write_top(netlist, top)

    drives = {}
    for mode in dict.fromkeys(mode for mode, _corner, _liberty in models):
        if mode not in sdcs:
            raise CannotRun(f"no stand-alone SDC given for {mode}")
        drives[mode] = block_constraints(sdcs[mode], build / f"{mode}_block.sdc")

    # Sessions by mode and corner
    # Every session loads one corner alone, since OpenSTA mixes the delays of
    # the corners when several are loaded.
    def time_model(mode, corner, liberty):
        name = f"{mode}_{corner}"
        threads = ["-threads", str(arguments.threads)]
        block_rows = session(["sta", "-no_init", "-no_splash", *threads, "-exit"], "block",
                             build / f"{name}_block.tsv", build / f"{name}_block.log", arguments.timeout,
                             platform=arguments.platform, corner=corner, netlist=arguments.netlist,
                             spef=arguments.spef, sdc=build / f"{mode}_block.sdc", mode=mode,
                             environment=build / f"{name}_environment.sdc", drive=drives[mode])
        model_constraints(build / f"{name}_environment.sdc", block_rows, build / f"{name}_model.sdc")
        model_rows = session(["openroad", "-no_init", "-no_splash", *threads, "-exit"], "model",
                             build / f"{name}_model.tsv", build / f"{name}_model.log", arguments.timeout,
                             platform=arguments.platform, corner=corner, tech_lef=arguments.tech_lef,
                             lef=arguments.lef, liberty=liberty, top=top, sdc=build / f"{name}_model.sdc")
        return block_rows, model_rows

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(time_model, *model) for model in models]
    timed = [future.result() for future in futures]

    lef = None
    covered = set()
    for (mode, corner, model_liberty), (block_rows, model_rows) in zip(models, timed):
        label = f"{mode} {corner}"
        if lef is None:
            size = next((float(row[1]), float(row[2])) for row in model_rows if row[0] == "size")
            lef = {}
            shapes = defaultdict(list)
            for row in model_rows:
                if row[0] == "lef":
                    lef[row[1]] = ("supply", "-") if row[3] in ("POWER", "GROUND") else (row[2].lower(), None)
                elif row[0] == "shape":
                    shapes[row[1]].append((row[2], *map(float, row[3:7])))
            compare_edges(order, size, shapes, misses, notes)
        read_back = {row[1]: ("supply" if row[2] in ("power", "ground") else row[2], row[3])
                     for row in model_rows if row[0] == "liberty"}
        liberties[f"{Path(model_liberty).name} as read"] = read_back
        compare_timing(label, block_rows, model_rows, TOLERANCE_PS, misses, notes)
        if mode not in covered:
            table_corners(mode, block_rows, table, arguments.corners, misses)
            covered.add(mode)
        compare_outputs(label, mode, corner, block_rows, table, TOLERANCE_PS, misses, notes)
        report_drive(label, drives[mode], block_rows, notes)

    supplies = sorted(name for name, value in lef.items() if value[0] == "supply")
    for label, view in liberties.items():
        if sorted(name for name, value in view.items() if value[0] == "supply") != supplies:
            misses.append(f"{label} does not give {', '.join(supplies)} as supply pins")
    compare_ports(order, netlist, lef, liberties, misses)
    notes.append(f"{len(netlist)} ports in the netlist, {len(order)} in the pin order, "
                 f"{len(lef)} LEF pins, {len(liberties)} Liberty port lists")
    finish("VIEWS", misses, notes)


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back and compares them")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="every Liberty view, for its pins")
    parser.add_argument("--model", nargs="+", required=True, help="MODE:CORNER=LIBERTY, each view that is timed")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=SDC, the stand-alone constraints")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--outputs", required=True, help="earliest and latest output change by mode and corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], help="corners of the output table")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    main_guard("VIEWS", lambda: check(arguments))


if __name__ == "__main__":
    main()
