#!/usr/bin/env python3
# ============================================================================
# unit_cells.py  Synthesized cells of each SLTX unit
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAT = "reports/asap7/sltx/base/synth_stat.txt"
MACROS = {"fakeram_256x64"}


def read_stat(path):
    """Standard cells, flops, buffers, ties and area of each module."""
    modules = {}
    current = None
    with open(path) as text:
        for line in text:
            found = re.match(r"^=== (.+) ===$", line.strip())
            if found:
                # The summary of a kept hierarchy counts every module again.
                if found.group(1) == "design hierarchy":
                    break
                current = found.group(1)
                modules[current] = {"cells": 0, "flops": 0, "buffers": 0, "ties": 0, "area": 0.0}
                continue
            if current is None:
                continue
            found = re.match(r"^\s+(\d+)\s+([-0-9.eE+]+)\s+(\S+)$", line)
            if not found:
                continue
            count, area, cell = int(found.group(1)), found.group(2), found.group(3)
            if cell in MACROS or "$" in cell or cell == "cells" or not cell.endswith(("_L", "_R", "_SL")):
                continue
            entry = modules[current]
            entry["cells"] += count
            entry["area"] += float(area)
            if cell.startswith(("DFF", "SDF", "ASYNC_DFF")):
                entry["flops"] += count
            if cell.startswith(("BUF", "HB")):
                entry["buffers"] += count
            if cell.startswith("TIE"):
                entry["ties"] += count
    if not modules:
        sys.exit("unit_cells: no module statistics in %s" % path)
    return modules


def unit_of(module):
    if module == "sltx":
        return "top"
    found = re.match(r"^[^$]+\$sltx\.(u_\w+)$", module)
    if not found:
        sys.exit("unit_cells: module %s is no unit of sltx; was the hierarchy kept?" % module)
    return found.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build/units"),
                        help="flow folder of the hierarchical synthesis")
    parser.add_argument("--flat", default=os.path.join(ROOT, "build/flow"),
                        help="flow folder of the flat synthesis, for its total")
    parser.add_argument("--out", help="table file, default WORK/unit_cells.txt")
    parser.add_argument("--no-synth", action="store_true", help="read the statistics of an earlier run")
    parser.add_argument("--cores", default="2")
    args = parser.parse_args()

    # Synthesis with the units kept
    if not args.no_synth:
        subprocess.run(["make", "--no-print-directory", "-C", ROOT, "synth", "FLOW_DIR=" + args.work,
                        "NUM_CORES=" + args.cores, "SLTX_UNIT_CELLS=1"], check=True)
    modules = read_stat(os.path.join(args.work, STAT))
    if len(modules) < 2:
        sys.exit("unit_cells: %s holds one module; the units were not kept" % STAT)

    units = {}
    for module, entry in modules.items():
        total = units.setdefault(unit_of(module), {key: 0 for key in entry})
        for key in entry:
            total[key] += entry[key]
    cells = sum(entry["cells"] for entry in units.values())

    # Table
    rows = ["%-20s %8s %7s %7s %8s %6s %10s" % ("Unit", "Cells", "Share", "Flops", "Buffers", "Ties", "Area um2")]
    for unit in sorted(units, key=lambda name: -units[name]["cells"]):
        entry = units[unit]
        rows.append("%-20s %8d %6.1f%% %7d %8d %6d %10.1f" % (
            unit, entry["cells"], 100.0 * entry["cells"] / cells, entry["flops"], entry["buffers"],
            entry["ties"], entry["area"]))
    rows.append("%-20s %8d %6.1f%% %7d %8d %6d %10.1f" % (
        "all units", cells, 100.0, sum(entry["flops"] for entry in units.values()),
        sum(entry["buffers"] for entry in units.values()), sum(entry["ties"] for entry in units.values()),
        sum(entry["area"] for entry in units.values())))

    flat_stat = os.path.join(args.flat, STAT)
    if os.path.exists(flat_stat):
        flat = read_stat(flat_stat)
        if len(flat) == 1:
            entry = next(iter(flat.values()))
            rows.append("%-20s %8d %6.1f%% %7d %8d %6d %10.1f" % (
                "flat netlist", entry["cells"], 100.0 * entry["cells"] / cells, entry["flops"],
                entry["buffers"], entry["ties"], entry["area"]))

    out = args.out or os.path.join(args.work, "unit_cells.txt")
    with open(out, "w") as text:
        text.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    print("unit_cells: written to %s" % out)


if __name__ == "__main__":
    main()
