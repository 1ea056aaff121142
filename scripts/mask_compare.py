#!/usr/bin/env python3
# ============================================================================
# mask_compare.py  Masks that an ECO's GDS changes against its base
# ============================================================================

import argparse
import csv
import os
import re
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

from checklib import CannotRun, finish, main_guard, need_file

# ============================================================================
# Layer classes
# ============================================================================

# Layers below M1, by their names in the kit's layer properties. V0 counts as
# a base layer. It joins the cells' M1 to the local interconnect (LIG, LISD),
# and no via or via rule of the technology LEF uses it, so the router never
# draws one and a V0 change can only come from a changed cell.
BELOW_M1 = ["well", "P_SUB", "fin", "Active", "Gate", "GCut", "Dummy", "Nselect", "Pselect",
            "SLVT", "LVT", "SRAMVT", "SRAMDRC", "SDT", "LIG", "LISD", "V0"]

ROUTING = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5",
           "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# Outline, die area, text and placement blockages make no mask, but a
# metal-only change must keep them, so they fail like a base layer.
PLACEMENT = ["BOUNDARY", "Die Area", "DIEAREA", "TEXT", "COMP", "PLACEMENT_BLK"]

# The DEF reader puts placement blockages on a layer that has a name and no
# number, and the GDS writer of the flow numbers it 26/0.
FLOW_LAYERS = {(26, 0): "PLACEMENT_BLK"}

PURPOSES = {"drawing", "pin", "PIN", "label", "net", "blockage"}

# Structures that the DEF reader makes for the vias of the routing
VIA_PREFIX = "VIA_"


def read_layer_names(properties_path, technology_path):
    """Kit name of every GDS layer/datatype, from the layer properties and the LEF/DEF map."""
    names = {}
    try:
        tree = ElementTree.parse(need_file(properties_path, "layer properties"))
    except ElementTree.ParseError as error:
        raise CannotRun(f"cannot parse {properties_path}: {error}")
    for entry in tree.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        label = (entry.findtext("name") or "").strip()
        if not source:
            continue
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not match:
            raise CannotRun(f"{properties_path}: cannot parse the layer source '{source}'")
        if not label:
            continue
        text = re.sub(r"^\d+\s*/\s*\d+\s+", "", label)
        if not text:
            raise CannotRun(f"{properties_path}: layer {source} has the name '{label}'")
        names[(int(match.group(1)), int(match.group(2)))] = text

    technology = need_file(technology_path, "technology").read_text(errors="replace")
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", technology)
    if not entries:
        raise CannotRun(f"{technology_path} holds no LEF/DEF layer map")
    for name, layer, datatype in entries:
        names.setdefault((int(layer), int(datatype)), name.strip())

    for key, name in FLOW_LAYERS.items():
        names.setdefault(key, name)
    return names


def base_name(name):
    words = name.split()
    base = " ".join(words[:-1]) if len(words) > 1 and words[-1] in PURPOSES else name
    return base.split(".")[0]


def layer_class(name):
    base = base_name(name)
    if base in BELOW_M1:
        return "base"
    if base in ROUTING:
        return "routing"
    if base in PLACEMENT:
        return "placement"
    return None


def check_classes(names):
    found = {base_name(name) for name in names.values()}
    missing = [name for name in BELOW_M1 + ROUTING if name not in found]
    if missing:
        raise CannotRun(f"the layer map names no layer {', '.join(missing)}")


# ============================================================================
# Reading
# ============================================================================

class Side:
    def __init__(self, label, path):
        import klayout.db as db

        start = time.time()
        self.label = label
        self.path = Path(need_file(path, f"{label} GDS"))
        self.layout = db.Layout()
        try:
            self.layout.read(str(self.path))
        except RuntimeError as error:
            raise CannotRun(f"klayout cannot read {self.path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise CannotRun(f"{self.path} has {len(tops)} top structures "
                            f"({', '.join(cell.name for cell in tops[:5])}), not one")
        self.top = tops[0]
        self.cells = {}
        self.vias = {}
        for cell in self.layout.each_cell():
            if cell.cell_index() == self.top.cell_index():
                continue
            (self.vias if cell.name.startswith(VIA_PREFIX) else self.cells)[cell.name] = cell
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                raise CannotRun(f"{self.path} has a layer without a number ({info})")
            self.layers[(info.layer, info.datatype)] = index
        self.read_seconds = time.time() - start

    def routing_region(self, key):
        """Top-level shapes of a layer, with the shapes of every placed via."""
        import klayout.db as db

        region = db.Region()
        region.merged_semantics = False
        texts = Counter()
        if key not in self.layers:
            return region, texts
        index = self.layers[key]

        # Walking the instances of the top is the slow part, so a layer that
        # neither the top nor any via holds is skipped.
        holders = [cell for cell in [self.top, *self.vias.values()] if not cell.shapes(index).is_empty()]
        if holders:
            iterator = self.top.begin_shapes_rec(index)
            iterator.unselect_all_cells()
            iterator.select_cells([cell.cell_index() for cell in [self.top, *self.vias.values()]])
            iterator.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
            region.insert(iterator)

        for shape in self.top.shapes(index).each(db.Shapes.STexts):
            texts[(shape.text.string, str(shape.text.trans))] += 1
        return region, texts

    def instances(self):
        """Placed structures of the top other than vias, as a multiset."""
        placed = Counter()
        for instance in self.top.each_inst():
            name = instance.cell.name
            if name in self.vias:
                continue
            array = ""
            if instance.is_regular_array():
                array = f" array {instance.na}x{instance.nb} {instance.a} {instance.b}"
            placed[(name, str(instance.cplx_trans) + array)] += 1
        return placed


def shape_texts(layout, cell):
    """Every shape and child of a structure, keyed by layer/datatype."""
    content = defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            content[(info.layer, info.datatype)].append(str(shape))
    for instance in cell.each_inst():
        content["children"].append(f"{instance.cell.name} {instance.cplx_trans}")
    return {key: sorted(values) for key, values in content.items()}


# ============================================================================
# Checks
# ============================================================================

def layer_label(names, key):
    return f"{names.get(key, 'unnamed')} ({key[0]}/{key[1]})"


def compare_layers(base, eco, names):
    rows = []
    misses = []
    for key in sorted(set(base.layers) | set(eco.layers)):
        name = names.get(key)
        kind = layer_class(name) if name else None
        if kind is None:
            misses.append(f"layer {key[0]}/{key[1]} ({name or 'not in the layer map'}) has no class")
            continue
        base_region, base_texts = base.routing_region(key)
        eco_region, eco_texts = eco.routing_region(key)
        added = eco_region.not_in(base_region).count() + sum((eco_texts - base_texts).values())
        removed = base_region.not_in(eco_region).count() + sum((base_texts - eco_texts).values())
        base_count = base_region.count() + sum(base_texts.values())
        eco_count = eco_region.count() + sum(eco_texts.values())
        if not added and not removed and base_count == eco_count:
            continue
        rows.append([key[0], key[1], name, kind, base_count, eco_count, added, removed])
        if kind != "routing":
            misses.append(f"{kind} layer {layer_label(names, key)} differs in the top: "
                          f"{added} shapes added, {removed} removed")
    return rows, misses


def compare_structures(base, eco, names):
    import klayout.db as db

    misses = []
    for name in sorted(set(base.cells) - set(eco.cells)):
        misses.append(f"structure {name} is removed")
    for name in sorted(set(eco.cells) - set(base.cells)):
        misses.append(f"structure {name} is added")

    for name in sorted(set(base.cells) & set(eco.cells)):
        before = shape_texts(base.layout, base.cells[name])
        after = shape_texts(eco.layout, eco.cells[name])
        if before == after:
            continue
        changes = []
        for key in sorted(set(before) | set(after), key=str):
            old = Counter(before.get(key, []))
            new = Counter(after.get(key, []))
            if old != new:
                label = key if key == "children" else layer_label(names, key)
                changes.append(f"{label} {sum((new - old).values())} added, {sum((old - new).values())} removed")
        misses.append(f"structure {name} differs: {'; '.join(changes)}")

    # A via structure is routing only while it holds routing layers alone.
    for side in (base, eco):
        for name, cell in sorted(side.vias.items()):
            for key, index in side.layers.items():
                kind = layer_class(names.get(key, ""))
                if kind != "routing" and cell.shapes(index).size():
                    misses.append(f"via structure {name} of {side.label} has shapes on {layer_label(names, key)}")
            if cell.child_cells() or any(next(cell.shapes(index).each(db.Shapes.STexts), None) for index in side.layers.values()):
                misses.append(f"via structure {name} of {side.label} holds a structure or a text")

    notes = []
    for name in sorted(set(base.vias) ^ set(eco.vias)):
        notes.append(f"via structure {name} only in {'base' if name in base.vias else 'eco'}")
    return misses, notes


def position(layout, trans):
    match = re.match(r"(\S+) \*(\S+) (-?\d+),(-?\d+)(.*)", trans)
    if not match:
        return trans
    x = int(match.group(3)) * layout.dbu
    y = int(match.group(4)) * layout.dbu
    return f"({x:.3f}, {y:.3f}) {match.group(1)} *{match.group(2)}{match.group(5)}"


def compare_instances(base, eco, limit=10):
    before = base.instances()
    after = eco.instances()
    removed = defaultdict(list)
    added = defaultdict(list)
    for (name, trans), count in (before - after).items():
        removed[name] += [trans] * count
    for (name, trans), count in (after - before).items():
        added[name] += [trans] * count

    lines = []
    for name in sorted(set(removed) | set(added)):
        old = sorted(removed.get(name, []))
        new = sorted(added.get(name, []))
        for source, target in zip(old, new):
            lines.append(f"instance of {name} moved from {position(base.layout, source)} "
                         f"to {position(eco.layout, target)}")
        for source in old[len(new):]:
            lines.append(f"instance of {name} at {position(base.layout, source)} is removed")
        for target in new[len(old):]:
            lines.append(f"instance of {name} at {position(eco.layout, target)} is added")
    if len(lines) > limit:
        lines = lines[:limit] + [f"instances: {len(lines) - limit} more changes"]
    return lines, sum(before.values())


# ============================================================================
# Main
# ============================================================================

def write_masks(path, rows):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["layer", "datatype", "name", "class", "base_shapes", "eco_shapes", "added", "removed"])
        writer.writerows(rows)


def check(arguments):
    out = Path(arguments.out)
    if out.exists():
        out.unlink()

    names = read_layer_names(arguments.layer_properties, arguments.technology)
    check_classes(names)
    base = Side("base", arguments.base)
    eco = Side("eco", arguments.eco)
    if base.top.name != eco.top.name:
        raise CannotRun(f"top structures differ: {base.top.name} and {eco.top.name}")
    if abs(base.layout.dbu - eco.layout.dbu) > 1e-12:
        raise CannotRun(f"database units differ: {base.layout.dbu} and {eco.layout.dbu} um")

    start = time.time()
    rows, misses = compare_layers(base, eco, names)
    structure_misses, notes = compare_structures(base, eco, names)
    instance_misses, placed = compare_instances(base, eco)
    misses += structure_misses + instance_misses
    write_masks(out, rows)

    for side in (base, eco):
        notes.append(f"{side.label} {side.path}: top {side.top.name}, {len(side.cells)} cell structures, "
                     f"{len(side.vias)} via structures, {len(side.layers)} layers, "
                     f"read in {side.read_seconds:.1f} s")
    notes.append(f"{placed} cell instances of the base top compared, layers compared in {time.time() - start:.1f} s")
    notes.append(f"mask list {out}: {len(rows)} layers differ")

    print(f"{'layer':>8}  {'name':<18} {'class':<9} {'base':>9} {'eco':>9} {'added':>7} {'removed':>7}")
    for layer, datatype, name, kind, base_count, eco_count, added, removed in rows:
        print(f"{f'{layer}/{datatype}':>8}  {name:<18} {kind:<9} {base_count:>9} {eco_count:>9} {added:>7} {removed:>7}")
    finish("MASKS", misses, notes)


def main():
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout"
    parser = argparse.ArgumentParser(description="Layers that an ECO's GDS changes against its base")
    parser.add_argument("--base", required=True, help="GDS of the base")
    parser.add_argument("--eco", required=True, help="GDS of the ECO")
    parser.add_argument("--out", required=True, help="mask list to write (CSV)")
    parser.add_argument("--layer-properties", default=str(kit / "asap7.lyp"))
    parser.add_argument("--technology", default=str(kit / "asap7.lyt"))
    arguments = parser.parse_args()
    main_guard("MASKS", lambda: check(arguments))


if __name__ == "__main__":
    main()
