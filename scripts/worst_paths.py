#!/usr/bin/env python3
# ============================================================================
# worst_paths.py  Worst setup and hold path of each mode from sign-off
# ============================================================================

"""Print the worst path of each check in each mode at SS and FF.

Reads the path reports that a sign-off run writes under
timing/MODE/CORNER/{setup,hold}.rpt and prints one line per check with the
slack in ps, the start point and the end point. Exits 2 when a report is
missing or holds no path.
"""

import argparse
import re
import sys
from pathlib import Path


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and slack:
            yield float(slack.group(1)), start.group(1), end.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", help="output folder of a sign-off run")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS FF")
    args = parser.parse_args()

    status = 0
    for mode in args.modes.split():
        for corner in args.corners.split():
            for check in ("setup", "hold"):
                report = Path(args.signoff) / "timing" / mode / corner / ("%s.rpt" % check)
                try:
                    found = list(paths(report.read_text()))
                except OSError as error:
                    print("worst_paths: can't read %s: %s" % (report, error), file=sys.stderr)
                    status = 2
                    continue
                if not found:
                    print("worst_paths: no path in %s" % report, file=sys.stderr)
                    status = 2
                    continue
                slack, start, end = min(found)
                print("%-5s %s %-5s %+9.1f ps  %s -> %s" % (mode, corner, check, slack * 1000, start, end))
    sys.exit(status)


main()
