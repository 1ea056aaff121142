#!/usr/bin/env python3
# ============================================================================
# abstract_moved_pin.py  Abstract with one west pin one track north
# ============================================================================

import re
import sys
from decimal import Decimal

PIN = "bits_data[0]"
LAYER = "M4"
TRACK_UM = Decimal("0.048")


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")

    inside = False
    layer = None
    moved = 0
    for index, line in enumerate(lines):
        if line == f"  PIN {PIN}":
            inside = True
        elif line == f"  END {PIN}":
            inside = False
        if not inside:
            continue
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;)$", line)
        if match and layer == LAYER:
            x0, y0, x1, y1 = (Decimal(value) for value in match.group(2, 3, 4, 5))
            if x0 != 0:
                sys.exit(f"{source}: {PIN} is not on the west edge")
            lines[index] = f"{match.group(1)}{x0} {y0 + TRACK_UM} {x1} {y1 + TRACK_UM}{match.group(6)}"
            moved += 1

    if moved != 1:
        sys.exit(f"{source}: found {moved} {LAYER} shapes of {PIN}, expected 1")
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
