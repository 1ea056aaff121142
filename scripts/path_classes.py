#!/usr/bin/env python3
# ============================================================================
# path_classes.py  Setup paths grouped by start and end unit
# ============================================================================

import argparse
import json
import re
import statistics
import sys
from collections import defaultdict


def unit(pin, ports):
    name = pin.replace("\\", "")
    if "/" not in name and "." not in name:
        return "port " + ("fe" if name.startswith("fe_") else re.sub(r"[\[_].*", "", name))
    parts = name.split("/")[0].split(".")
    if parts[0].startswith("u_gate"):
        return "clock gates"
    if parts[0] == "u_engine" and len(parts) > 2:
        return "u_engine." + parts[1]
    return parts[0] if parts[0].startswith("u_") else "top"


def measure(check):
    points = check["source_path"]
    start = check["startpoint"].replace("\\", "")
    launch = 0
    for index, point in enumerate(points):
        if point["pin"].replace("\\", "") == start or point["pin"].replace("\\", "").endswith(start):
            launch = index
            break
    clock = points[launch]["arrival"]
    cells = wires = 0.0
    depth = 0
    sram = False
    for before, after in zip(points[launch:], points[launch + 1:]):
        step = after["arrival"] - before["arrival"]
        if before.get("instance") and before.get("instance") == after.get("instance"):
            cells += step
            depth += 1
            if after.get("cell", "").startswith("fakeram"):
                sram = True
        else:
            wires += step
    return clock, cells, wires, max(depth - 1, 0), sram


def main():
    parser = argparse.ArgumentParser(description="Setup paths at SS grouped by start and end unit")
    parser.add_argument("json")
    parser.add_argument("--top", type=int, default=12)
    arguments = parser.parse_args()
    text = open(arguments.json).read()
    brace = text.find("{")
    if brace < 0:
        print("PATHS FAIL: no JSON object in " + arguments.json)
        return 2
    checks = json.loads(text[brace:])["checks"]
    classes = defaultdict(list)
    for check in checks:
        if check.get("path_type") != "max" or "slack" not in check:
            continue
        key = (unit(check["startpoint"], True), unit(check["endpoint"], True))
        classes[key].append((check["slack"] * 1e12,) + measure(check) + (check["endpoint"],))
    print(f"paths: {sum(len(v) for v in classes.values())} endpoints in {len(classes)} classes")
    print("| Start | End | Endpoints | Worst slack, ps | Logic depth | Clock, ps | Cells, ps | Wires, ps | SRAM arc | Worst endpoint |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    ranked = sorted(classes.items(), key=lambda item: min(p[0] for p in item[1]))
    for (start, end), paths in ranked[:arguments.top]:
        worst = min(paths)
        print(f"| {start} | {end} | {len(paths)} | {worst[0]:+.1f} | {worst[4]} (mean {statistics.mean(p[4] for p in paths):.1f}) "
              f"| {worst[1] * 1e12:.1f} | {worst[2] * 1e12:.1f} | {worst[3] * 1e12:.1f} | "
              f"{'yes' if any(p[5] for p in paths) else 'no'} | {worst[6]} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
