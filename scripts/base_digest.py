#!/usr/bin/env python3
# ============================================================================
# base_digest.py  Digest of a routed database's places and GDS
# ============================================================================

import argparse
import hashlib
import os
import re
import struct
from collections import Counter, defaultdict
from pathlib import Path

from checklib import CannotRun, finish, main_guard, need_file
from mask_compare import read_layer_names

# Paths and file hashes differ between two builds of one commit (the GDS
# header holds the time of writing), so a comparison only notes them. The
# stream hash with the dates cleared still depends on the order in which the
# writer puts records, so it is noted too and the content hashes decide.
NOTED = re.compile(r"\.(path|file\.sha256|stream\.sha256)$")

STATUSES = ("PLACED", "FIXED", "COVER", "UNPLACED")


def sha256(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


# ============================================================================
# DEF
# ============================================================================

def def_statements(path):
    """Statements of the COMPONENTS section, with the header line first."""
    statement = []
    inside = False
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    yield words
                elif words[:1] in (["DESIGN"], ["DIEAREA"]):
                    yield words
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise CannotRun(f"{path}: component statement '{' '.join(statement)[:80]}' has no ';'")
                return
            statement += words
            if statement and statement[-1] == ";":
                yield statement
                statement = []
    raise CannotRun(f"{path} has no complete COMPONENTS section")


def def_digest(path):
    path = need_file(path, "DEF")
    places = []
    statuses = Counter()
    masters = set()
    declared = None
    header = {}
    for words in def_statements(path):
        if words[0] in ("DESIGN", "DIEAREA"):
            header[words[0]] = " ".join(words[1:]).rstrip(" ;")
            continue
        if words[0] == "COMPONENTS":
            try:
                declared = int(words[1])
            except (IndexError, ValueError):
                raise CannotRun(f"{path}: cannot parse '{' '.join(words)}'")
            continue
        if words[0] != "-" or len(words) < 4:
            raise CannotRun(f"{path}: cannot parse component '{' '.join(words)[:80]}'")
        name, master = words[1], words[2]
        status, x, y, orient = "UNPLACED", "", "", ""
        for index, word in enumerate(words):
            if word in STATUSES[:3] and words[index - 1] == "+":
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    status, x, y, orient = word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
                except (IndexError, ValueError):
                    raise CannotRun(f"{path}: cannot parse the place of {name}")
        statuses[status] += 1
        masters.add(master)
        places.append(f"{name} {master} {x} {y} {orient} {status}")
    if declared is None or declared != len(places):
        raise CannotRun(f"{path}: COMPONENTS declares {declared}, {len(places)} read")

    lines = [("def.path", str(path)),
             ("def.file.sha256", file_sha256(path)),
             ("def.design", header.get("DESIGN", "")),
             ("def.diearea", header.get("DIEAREA", "")),
             ("def.components", str(len(places)))]
    lines += [(f"def.components.{status}", str(statuses[status])) for status in STATUSES if statuses[status]]
    lines += [("def.masters", str(len(masters))),
              ("def.places.sha256", sha256(sorted(places)))]
    return lines


# ============================================================================
# GDS
# ============================================================================

def stream_sha256(path):
    """File hash with the dates of BGNLIB and BGNSTR records cleared."""
    data = bytearray(Path(path).read_bytes())
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            if length == 0 and kind == 0:
                break
            raise CannotRun(f"{path}: GDS record of length {length} at byte {offset}")
        if kind in (0x0102, 0x0502):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return hashlib.sha256(bytes(data[:offset])).hexdigest()


def shape_lines(layout, cell):
    content = defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            content[f"{info.layer}/{info.datatype}"].append(str(shape))
    return content


def instance_line(instance):
    line = f"{instance.cell.name} {instance.cplx_trans}"
    if instance.is_regular_array():
        line += f" array {instance.na}x{instance.nb} {instance.a} {instance.b}"
    return line


def gds_digest(path, names):
    import klayout.db as db

    path = need_file(path, "GDS")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"klayout cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top structures, not one")
    top = tops[0]

    structures = []
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        if cell.cell_index() == top.cell_index():
            continue
        structures.append(f"structure {cell.name}")
        for key, shapes in sorted(shape_lines(layout, cell).items()):
            structures += [f"{key} {shape}" for shape in sorted(shapes)]
        structures += sorted(f"child {instance_line(instance)}" for instance in cell.each_inst())

    instances = sorted(instance_line(instance) for instance in top.each_inst())
    vias = sum(1 for line in instances if line.startswith("VIA_"))

    lines = [("gds.path", str(path)),
             ("gds.file.sha256", file_sha256(path)),
             ("gds.stream.sha256", stream_sha256(path)),
             ("gds.top", top.name),
             ("gds.dbu", f"{layout.dbu:g}"),
             ("gds.structures", str(sum(1 for line in structures if line.startswith("structure ")))),
             ("gds.structures.sha256", sha256(structures)),
             ("gds.instances.cells", str(len(instances) - vias)),
             ("gds.instances.vias", str(vias)),
             ("gds.instances.sha256", sha256(instances))]

    top_shapes = shape_lines(layout, top)
    for key in sorted(top_shapes, key=lambda text: tuple(int(part) for part in text.split("/"))):
        layer, datatype = (int(part) for part in key.split("/"))
        name = names.get((layer, datatype))
        if name is None:
            raise CannotRun(f"{path}: layer {key} is not in the layer map")
        shapes = top_shapes[key]
        lines.append((f"gds.layer.{key}", f"{len(shapes)} {sha256(sorted(shapes))} {name}"))
    return lines


# ============================================================================
# Main
# ============================================================================

def read_digest(path):
    entries = {}
    for line in need_file(path, "digest").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        entries[key] = value.strip()
    if not entries:
        raise CannotRun(f"{path} holds no digest")
    return entries


def compare(path, other_path):
    ours = read_digest(path)
    theirs = read_digest(other_path)
    misses = []
    notes = []

    # Only the sections (DEF, GDS) that this run digested are compared.
    sections = {key.split(".")[0] for key in ours}
    keys = {key for key in set(ours) | set(theirs) if key.split(".")[0] in sections}
    for key in sorted(keys):
        mine = ours.get(key, "(none)")
        other = theirs.get(key, "(none)")
        if mine == other:
            continue
        if NOTED.search(key):
            notes.append(f"{key} differs: {mine} and {other}")
        else:
            misses.append(f"{key} differs: {mine} against {other}")
    compared = sum(1 for key in keys if not NOTED.search(key))
    notes.append(f"{compared} entries of {path} ({', '.join(sorted(sections))}) compared with {other_path}")
    return misses, notes


def run(arguments):
    if not arguments.def_file and not arguments.gds:
        raise CannotRun("no DEF or GDS given")
    lines = []
    if arguments.def_file:
        lines += def_digest(arguments.def_file)
    if arguments.gds:
        names = read_layer_names(arguments.layer_properties, arguments.technology)
        lines += gds_digest(arguments.gds, names)

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    width = max(len(key) for key, _ in lines)
    text = "# base_digest.py digest, generated\n" + "".join(f"{key:<{width}}  {value}\n" for key, value in lines)
    out.write_text(text)
    print(text, end="")

    misses, notes = [], [f"digest written to {out}"]
    if arguments.compare:
        misses, found = compare(out, arguments.compare)
        notes += found
    finish("DIGEST", misses, notes)


def main():
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout"
    parser = argparse.ArgumentParser(description="Digest of a routed database's cells, places and GDS")
    parser.add_argument("--def", dest="def_file", help="DEF of the routed database")
    parser.add_argument("--gds", help="GDS of the routed database")
    parser.add_argument("--out", required=True, help="digest to write")
    parser.add_argument("--compare", help="digest to compare with; paths and file hashes are only noted")
    parser.add_argument("--layer-properties", default=str(kit / "asap7.lyp"))
    parser.add_argument("--technology", default=str(kit / "asap7.lyt"))
    arguments = parser.parse_args()
    main_guard("DIGEST", lambda: run(arguments))


if __name__ == "__main__":
    main()
