#!/usr/bin/env python3
# ============================================================================
# vt_mix.py  Share of SLVT instances in a database or netlist
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

SCRIPT = Path(__file__).resolve()
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def flavor(cell):
    match = FLAVOR.search(cell)
    return NAMES[match.group(1)] if match else "other"


# ============================================================================
# Counting
# ============================================================================

def count_odb(path):
    """Runs inside OpenROAD's Python and prints the counts as one line."""
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None:
        print(f"COUNT-ERROR cannot read {path}")
        sys.exit(2)
    block = db.getChip().getBlock()
    counts = Counter()
    excluded = Counter()
    spares = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or PHYSICAL.match(name):
            excluded[PHYSICAL.match(name).group(1) if PHYSICAL.match(name) else master.getType()] += 1
            continue
        counts[flavor(name)] += 1
        if inst.getName().startswith("spare_"):
            spares[flavor(name)] += 1
    print("COUNTS " + json.dumps({"counts": counts, "excluded": excluded, "spares": spares}))


def count_netlist(path, top):
    sys.path.insert(0, str(SCRIPT.parent))
    import netlist

    modules = netlist.read(Path(path).read_text())
    if top not in modules:
        raise ValueError(f"{path} has no module {top}")
    counts = Counter()
    excluded = Counter()
    spares = Counter()
    for instance in modules[top].instances:
        if instance.cell in modules:
            raise ValueError(f"{path} is hierarchical ({instance.name} is a {instance.cell})")
        physical = PHYSICAL.match(instance.cell)
        if physical:
            excluded[physical.group(1)] += 1
        else:
            counts[flavor(instance.cell)] += 1
            if instance.name.startswith("spare_"):
                spares[flavor(instance.cell)] += 1
    return counts, excluded, spares


# ============================================================================
# Main
# ============================================================================

def check(arguments):
    from checklib import CannotRun, finish, need_file, run

    path = need_file(arguments.design, "design").resolve()
    if path.suffix == ".odb":
        log = Path(arguments.build) / "vt_mix_odb.log"
        command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", SCRIPT, "--count-odb", path]
        code, output = run(command, log, arguments.timeout)
        lines = [line for line in output.splitlines() if line.startswith("COUNTS ")]
        if code != 0 or len(lines) != 1:
            raise CannotRun(f"OpenROAD could not count {path}, see {log}")
        data = json.loads(lines[0][7:])
        counts, excluded, spares = Counter(data["counts"]), Counter(data["excluded"]), Counter(data["spares"])
    else:
        try:
            counts, excluded, spares = count_netlist(path, arguments.top)
        except ValueError as error:
            raise CannotRun(str(error))

    total = sum(counts.values())
    if total == 0:
        raise CannotRun(f"{path} holds no instances")
    share = 100.0 * counts["SLVT"] / total
    notes = [
        "instances: " + ", ".join(f"{name} {counts[name]}" for name in sorted(counts)) + f", total {total}",
        "left out: " + (", ".join(f"{name} {excluded[name]}" for name in sorted(excluded)) or "none")
        + " (fill, decap and tap cells are not counted; macros are)",
        f"SLVT share {share:.2f}% against at most {arguments.max_percent:g}%",
    ]

    # Spare cells and their ties are instances and count in the share, but
    # they are no SLVT, so the share of the logic alone is given beside it.
    logic = total - sum(spares.values())
    if spares and logic:
        notes.append(f"{sum(spares.values())} spare cells and ties counted above; SLVT share without them "
                     f"{100.0 * (counts['SLVT'] - spares['SLVT']) / logic:.2f}%")
    print(f"FIGURE slvt_percent {share:.2f}")
    misses = []
    if share > arguments.max_percent:
        misses.append(f"SLVT share {share:.2f}% ({counts['SLVT']} of {total}) is above {arguments.max_percent:g}%")
    finish("VTMIX", misses, notes)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--count-odb":
        count_odb(sys.argv[2])
        return
    sys.path.insert(0, str(SCRIPT.parent))
    from checklib import ROOT, main_guard

    parser = argparse.ArgumentParser(description="SLVT share of the placed instances")
    parser.add_argument("design", help=".odb database or Verilog netlist")
    parser.add_argument("--top", default="sltx")
    parser.add_argument("--max-percent", type=float, default=32.0)
    parser.add_argument("--build", default=str(ROOT / "build/checks/vt_mix"))
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    main_guard("VTMIX", lambda: check(arguments))


if __name__ == "__main__":
    main()
