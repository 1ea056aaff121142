#!/usr/bin/env python3
# ============================================================================
# slack_compare.py  Flow endpoint slacks against sign-off's
# ============================================================================

import argparse
import re
import statistics
import sys


def flow_slacks(path):
    """Endpoint slacks in ps from a flow report, by check, group clk only."""
    slacks = {"setup": {}, "hold": {}}
    check = None
    for line in open(path):
        group = re.match(r"^(max_delay/setup|min_delay/hold) group (\S+)", line)
        if group:
            check = ("setup" if group.group(1).startswith("max") else "hold") if group.group(2) == "clk" else None
            continue
        row = re.match(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
        if row and check:
            slacks[check].setdefault(row.group(1), float(row.group(4)))
    return slacks


def signoff_slacks(path, side):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 6 and fields[0] == "slack" and fields[1] == side:
            slacks[fields[5]] = min(float(fields[4]) * 1000.0, slacks.get(fields[5], 1e9))
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Flow endpoint slacks against sign-off's")
    parser.add_argument("--flow", required=True, help="flow report with endpoint tables")
    parser.add_argument("--setup-tsv", required=True, help="sign-off's func SS sta.tsv")
    parser.add_argument("--hold-tsv", required=True, help="sign-off's func FF sta.tsv")
    parser.add_argument("--label", default="flow")
    arguments = parser.parse_args()

    flow = flow_slacks(arguments.flow)
    signoff = {"setup": signoff_slacks(arguments.setup_tsv, "max"), "hold": signoff_slacks(arguments.hold_tsv, "min")}
    status = 0
    for check in ("setup", "hold"):
        pairs = [(pin, value, signoff[check][pin]) for pin, value in flow[check].items() if pin in signoff[check]]
        if not pairs:
            print(f"MISS {arguments.label} {check}: no endpoint of the flow report is in sign-off's tables")
            status = 2
            continue
        gaps = [value - measured for _, value, measured in pairs]
        worst_flow = min(value for _, value, _ in pairs)
        worst_signoff = min(signoff[check].values())
        print(f"{arguments.label} {check}: {len(pairs)} endpoints; worst listed {worst_flow:+.1f} ps in the flow, "
              f"{worst_signoff:+.1f} ps at sign-off over all endpoints; flow minus sign-off on the same endpoints "
              f"mean {statistics.mean(gaps):+.1f} ps, largest {max(gaps):+.1f} ps, smallest {min(gaps):+.1f} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
