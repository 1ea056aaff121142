#!/usr/bin/env python3
# ============================================================================
# masks_small.py  Small routed layout for the mask check's bad inputs
# ============================================================================

# CI has no routed block, so the mask check's bad inputs start from a top
# named sltx with a row of the kit's own cells and a few M1 and M2 wires.

import argparse
import sys

import klayout.db as db

CELLS = ["INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R", "AND2x2_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_L"]
SITE_UM = 0.054
ROW_UM = 0.27
M1 = (19, 0)
M2 = (20, 0)


def main():
    parser = argparse.ArgumentParser(description="Small layout of kit cells for the mask check")
    parser.add_argument("out")
    parser.add_argument("kit_gds", nargs="+")
    arguments = parser.parse_args()

    kit = {}
    for path in arguments.kit_gds:
        layout = db.Layout()
        layout.read(path)
        for cell in layout.each_cell():
            kit.setdefault(cell.name, (layout, cell))
    missing = [name for name in CELLS if name not in kit]
    if missing:
        sys.exit(f"masks_small: the kit's GDS holds no {', '.join(missing)}")

    out = db.Layout()
    out.dbu = kit[CELLS[0]][0].dbu
    top = out.create_cell("sltx")
    x = 0
    for row in range(2):
        for name in CELLS:
            source_layout, source = kit[name]
            target = out.cell(name) or out.create_cell(name)
            if target.is_empty():
                target.copy_tree(source)
            y = int(round(2 * ROW_UM * row / out.dbu))
            top.insert(db.CellInstArray(target.cell_index(), db.Trans(x, y)))
            x += target.bbox().width() + int(round(SITE_UM / out.dbu))
    width = x
    for layer, y_um in ((M1, 0.135), (M2, 0.405), (M2, 0.513)):
        y = int(round(y_um / out.dbu))
        top.shapes(out.layer(*layer)).insert(db.Box(0, y, width, y + int(round(0.018 / out.dbu))))
    out.write(arguments.out)
    print(f"masks_small: wrote {arguments.out} with {top.child_instances()} cells")


if __name__ == "__main__":
    main()
