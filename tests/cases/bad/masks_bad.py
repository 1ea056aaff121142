#!/usr/bin/env python3
# ============================================================================
# masks_bad.py  SLTX GDS copies with base and metal changes
# ============================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db

SITE_UM = 0.054
ACTIVE = (11, 0)
M2 = (20, 0)
M2_WIDTH_UM = 0.018
SKIPPED = ("VIA_", "FILLER", "TAPCELL", "DECAP")


def read(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        sys.exit(f"masks_bad: can't read {path}: {error}")
    return layout, layout.top_cell()


def logic_instance(top):
    """The lowest, then leftmost, instance of a logic cell."""
    found = [(instance.trans.disp.y, instance.trans.disp.x, instance.cell.name, instance)
             for instance in top.each_inst() if not instance.cell.name.startswith(SKIPPED)]
    if not found:
        sys.exit("masks_bad: no logic cell in the top")
    return min(found, key=lambda item: item[:3])[3]


def centre_box(layout, top, width_um, height_um):
    box = top.bbox()
    width = int(round(width_um / layout.dbu))
    height = int(round(height_um / layout.dbu))
    x = box.center().x
    y = box.center().y
    return db.Box(x, y, x + width, y + height)


def write(layout, folder, name):
    path = folder / name
    layout.write(str(path))
    print(f"masks_bad: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Bad and good copies of a GDS for the mask check")
    parser.add_argument("gds")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)

    # Extra active shape in the top
    layout, top = read(arguments.gds)
    top.shapes(layout.layer(*ACTIVE)).insert(centre_box(layout, top, 0.108, 0.108))
    write(layout, folder, "below_m1.gds")

    # One logic cell moved east by one site
    layout, top = read(arguments.gds)
    instance = logic_instance(top)
    site = int(round(SITE_UM / layout.dbu))
    trans = instance.trans
    instance.trans = db.Trans(trans.rot, trans.is_mirror(), trans.disp.x + site, trans.disp.y)
    print(f"masks_bad: moved {instance.cell.name} from {trans} by {site} units")
    write(layout, folder, "moved_instance.gds")

    # One active shape of a placed cell raised by one database unit
    layout, top = read(arguments.gds)
    cell = logic_instance(top).cell
    active = layout.find_layer(*ACTIVE)
    shapes = sorted(cell.shapes(active).each(), key=str) if active is not None else []
    if not shapes:
        sys.exit(f"masks_bad: {cell.name} has no active shape")
    shapes[0].transform(db.Trans(0, 1))
    print(f"masks_bad: changed an active shape of {cell.name}")
    write(layout, folder, "cell_shape.gds")

    # Extra M2 wire in the top, a metal change only
    layout, top = read(arguments.gds)
    top.shapes(layout.layer(*M2)).insert(centre_box(layout, top, 1.0, M2_WIDTH_UM))
    write(layout, folder, "m2_shape.gds")


if __name__ == "__main__":
    main()
