#!/usr/bin/env python3
# ============================================================================
# period_check.py  Core clock period against its one source
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Holds every copy of the core period to constraints/sltx_clocks.tcl")
    parser.add_argument("--root", default=".")
    parser.add_argument("--clocks", default="constraints/sltx_clocks.tcl")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="flow/config.mk")
    arguments = parser.parse_args()
    root = Path(arguments.root).resolve()
    misses = []

    # Source
    text = (root / arguments.clocks).read_text()
    found = re.findall(r"^set sltx_clk_period ([0-9.]+)$", text, re.M)
    if len(found) != 1:
        print(f"MISS {arguments.clocks}: {len(found)} lines set sltx_clk_period, expected one")
        print("PERIOD FAIL")
        return 1
    period_ps = float(found[0])
    print(f"note: core period {period_ps} ps from {arguments.clocks}")

    # Sign-off's design file
    design = json.loads((root / arguments.design).read_text())
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        misses.append(f"{arguments.design}: {len(clocks)} entries for clk, expected one")
    else:
        for key in ("period_ns", "target_ns"):
            value = clocks[0].get(key)
            if not isinstance(value, (int, float)) or abs(value * 1000.0 - period_ps) > 1e-6:
                misses.append(f"{arguments.design}: clk {key} is {value}, the source gives {period_ps / 1000.0} ns")

    # Synthesis delay target
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as probe:
        probe.write(f"include {root / arguments.config}\nprint:\n\t@echo $(ABC_CLOCK_PERIOD_IN_PS)\n")
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", probe.name, f"SLTX_ROOT={root}", "print"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    Path(probe.name).unlink()
    target = result.stdout.strip()
    if result.returncode != 0:
        misses.append(f"{arguments.config}: make could not read ABC_CLOCK_PERIOD_IN_PS ({target})")
    else:
        try:
            if abs(float(target) - period_ps) > 1e-6:
                misses.append(f"{arguments.config}: ABC_CLOCK_PERIOD_IN_PS is {target}, the source gives {period_ps}")
        except ValueError:
            misses.append(f"{arguments.config}: ABC_CLOCK_PERIOD_IN_PS is '{target}', not a number")

    # SDCs
    for sdc in sorted((root / "constraints").glob("sltx_*.sdc")):
        body = sdc.read_text()
        if "sltx_clk_period" in body and "sltx_clocks.tcl" not in body:
            misses.append(f"{sdc.relative_to(root)}: uses sltx_clk_period without sourcing sltx_clocks.tcl")
        if sdc.name == "sltx_func.sdc" and "-period $sltx_clk_period" not in body:
            misses.append(f"{sdc.relative_to(root)}: clk is not created with the period of the source")
        for number in re.findall(r"(?<![0-9.])(904|813\.8|0\.904|0\.8138)(?![0-9])", body):
            misses.append(f"{sdc.relative_to(root)}: states the period {number} itself")

    for miss in misses:
        print(f"MISS {miss}")
    print("PERIOD FAIL" if misses else "PERIOD PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
