#!/usr/bin/env python3
# ============================================================================
# layer_check.py  No shape on removed layers in GDS and LEF
# ============================================================================

import argparse
import os
import re
from collections import Counter
from pathlib import Path

from checklib import CannotRun, finish, main_guard, need_file

REMOVED = ["M8", "M9", "V7", "V8"]


# ============================================================================
# Layer map
# ============================================================================

def removed_numbers(layer_map, layers):
    """GDS layer numbers of the named layers and of their pins and labels."""
    text = need_file(layer_map, "layer map").read_text()
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        raise CannotRun(f"{layer_map} holds no layer map")
    numbers = {}
    for name, layer, _ in entries:
        base = name.split(".")[0]
        if base in layers:
            numbers.setdefault(int(layer), set()).add(base)
    for name in layers:
        if not any(name in names for names in numbers.values()):
            raise CannotRun(f"{layer_map} does not map {name}")
    return numbers


# ============================================================================
# GDS
# ============================================================================

def check_gds(path, numbers):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(need_file(path, "GDS")))
    except RuntimeError as error:
        raise CannotRun(f"klayout cannot read {path}: {error}")

    total = 0
    found = Counter()
    cells = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            total += count
            if count and info.layer in numbers:
                label = f"{'/'.join(sorted(numbers[info.layer]))} ({info.layer}/{info.datatype})"
                found[label] += count
                cells.setdefault(label, []).append(cell.name)
    if total == 0:
        raise CannotRun(f"{path} holds no shapes")

    misses = []
    for label, count in sorted(found.items()):
        names = ", ".join(sorted(set(cells[label]))[:5])
        misses.append(f"GDS {Path(path).name}: {count} shapes on {label}, in cells {names}")
    return misses, f"GDS {Path(path).name}: {total} shapes read"


# ============================================================================
# LEF
# ============================================================================

def lef_statements(path):
    text = need_file(path, "LEF").read_text(errors="replace")
    for line in text.splitlines():
        line = line.split("#")[0]
        for piece in line.split(";"):
            words = piece.split()
            if words:
                yield words


def via_layers(paths):
    """Layers of every via defined in the given LEF files."""
    vias = {}
    current = None
    macro = None
    for path in paths:
        for words in lef_statements(path):
            if macro:
                if words[0] == "END" and words[1:2] == [macro]:
                    macro = None
            elif words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
            elif words[0] == "VIA" and len(words) >= 2 and current is None and not _is_number(words[1]):
                current = words[1]
                vias[current] = set()
            elif current and words[0] == "LAYER" and len(words) >= 2:
                vias[current].add(words[1])
            elif current and words[0] == "LAYERS":
                vias[current].update(words[1:])
            elif current and words[0] == "END" and words[1:2] == [current]:
                current = None
    return vias


def _is_number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


def check_lef(path, layers, tech_lefs):
    vias = via_layers([path, *tech_lefs])
    macros = 0
    shapes = 0
    found = Counter()
    macro = None
    layer = None
    for words in lef_statements(path):
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO" and len(words) >= 2:
                macro = words[1]
                macros += 1
            continue
        if keyword == "END" and words[1:2] == [macro]:
            macro = None
            layer = None
        elif keyword == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif keyword in ("RECT", "POLYGON", "PATH"):
            shapes += 1
            if layer in layers:
                found[f"{macro} {layer}"] += 1
        elif keyword == "VIA":
            name = words[-1]
            if name not in vias:
                raise CannotRun(f"{path} places via {name}, which no given LEF defines")
            shapes += 1
            for via_layer in sorted(vias[name] & set(layers)):
                found[f"{macro} {via_layer} (via {name})"] += 1
    if macros == 0:
        raise CannotRun(f"{path} holds no macro")
    if shapes == 0:
        raise CannotRun(f"{path} holds no pin or obstruction shapes")

    misses = [f"LEF {Path(path).name}: {count} shapes of {label}" for label, count in sorted(found.items())]
    return misses, f"LEF {Path(path).name}: {macros} macros, {shapes} shapes read"


# ============================================================================
# Main
# ============================================================================

def check(arguments):
    if not arguments.gds and not arguments.lef:
        raise CannotRun("no GDS or LEF given")
    numbers = removed_numbers(arguments.layer_map, arguments.layers)
    misses = []
    notes = [f"layers {', '.join(arguments.layers)} are GDS layers "
             f"{', '.join(str(number) for number in sorted(numbers))}, every datatype"]
    for path in arguments.gds:
        found, note = check_gds(path, numbers)
        misses += found
        notes.append(note)
    for path in arguments.lef:
        found, note = check_lef(path, arguments.layers, arguments.tech_lef)
        misses += found
        notes.append(note)
    finish("LAYERS", misses, notes)


def main():
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    parser = argparse.ArgumentParser(description="No shape on the removed metal and via layers")
    parser.add_argument("--gds", nargs="*", default=[])
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--tech-lef", nargs="*", default=[], help="LEF files that define vias the LEF places")
    parser.add_argument("--layer-map", default=str(kit / "KLayout/asap7.lyt"))
    parser.add_argument("--layers", nargs="+", default=REMOVED)
    arguments = parser.parse_args()
    main_guard("LAYERS", lambda: check(arguments))


if __name__ == "__main__":
    main()
