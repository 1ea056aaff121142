#!/usr/bin/env python3
# ============================================================================
# views_shifted_arc.py  Timing model with one output arc 20 ps late
# ============================================================================

import re
import sys

PIN = "scan_out[2]"
TABLES = ("cell_rise", "cell_fall")
SHIFT_PS = 20.0


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit(f"{source}: time unit is not 1ps")

    lines = []
    pin = None
    table = None
    shifted = 0
    for line in text.split("\n"):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*(\w+)\(template_\d+\)", line)
        if match:
            table = match.group(1)
        match = re.match(r'(\s*values\(")([^"]*)("\);)', line)
        if match and pin == PIN and table in TABLES:
            numbers = [f"{float(value) + SHIFT_PS:.5f}" for value in match.group(2).split(",")]
            line = match.group(1) + ",".join(numbers) + match.group(3)
            shifted += 1
        lines.append(line)

    if shifted != len(TABLES):
        sys.exit(f"{source}: found {shifted} clock-to-output tables of {PIN}, expected {len(TABLES)}")
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
