#!/usr/bin/env python3
# ============================================================================
# capture_hold.py  Scan-capture hold check at SS and FF
# ============================================================================
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run_corner(arguments, corner):
    spef = getattr(arguments, f"spef_{corner.lower()}") or ""
    if not spef and not arguments.estimate:
        print(f"MISS cannot run: no SPEF for {corner}, and --estimate was not given")
        return None
    environment = dict(os.environ, SLTX_ODB=os.path.abspath(arguments.odb), SLTX_CORNER=corner, SLTX_SPEF=os.path.abspath(spef) if spef else "",
                       SLTX_LIB_DIR=arguments.lib_dir, SLTX_SDC=os.path.join(ROOT, "constraints/sltx_capture.sdc"),
                       SLTX_RC=os.path.join(ROOT, "flow/rc.tcl"),
                       PLATFORM_DIR=os.path.join(ROOT, "build/platform/asap7_m7"),
                       SLTX_EXTRA_HOLD_PS=str(arguments.extra_hold_ps))
    os.makedirs(arguments.build, exist_ok=True)
    log = os.path.join(arguments.build, f"capture_{corner}.log")
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", os.path.join(ROOT, "scripts/capture_hold.tcl")],
                                env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout, cwd=arguments.build)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"MISS cannot run: {corner}: {error}")
        return None
    open(log, "w").write(result.stdout)
    if result.returncode != 0 or "SCRIPT FINISHED" not in result.stdout:
        print(f"MISS cannot run: {corner}: openroad ended without finishing, see {log}")
        return None
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", result.stdout, re.M))
    for line in result.stdout.splitlines():
        if line.startswith("note:"):
            print(line)
    return figures


def main():
    parser = argparse.ArgumentParser(description="Hold between the APB and core domains with test_mode 1 and scan_en 0")
    parser.add_argument("odb")
    parser.add_argument("--spef-ss")
    parser.add_argument("--spef-ff")
    parser.add_argument("--estimate", action="store_true", help="estimate wires from placement when no SPEF is given")
    parser.add_argument("--lib-dir", default=os.path.join(ROOT, "build/platform/asap7_m7/lib/NLDM"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build/checks/capture"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--extra-hold-ps", type=float, default=0.0, help="added hold uncertainty, for the bad-input run")
    arguments = parser.parse_args()
    if not os.path.exists(arguments.odb):
        print(f"MISS cannot run: {arguments.odb} does not exist")
        sys.exit(2)

    misses = 0
    for corner in ("SS", "FF"):
        figures = run_corner(arguments, corner)
        if figures is None:
            sys.exit(2)
        for name, value in sorted(figures.items()):
            print(f"FIGURE {name} {value}")
            if value == "none":
                continue
            # Only the paths between the domains are new in capture; the rest
            # are timed in func and shift as well.
            if "_to_" in name and float(value) < 0:
                print(f"MISS {name}: hold slack {value} ps between the domains in scan capture")
                misses += 1
        if f"capture_hold_all_{corner}_ps" not in figures:
            print(f"MISS cannot run: {corner}: no overall hold figure")
            sys.exit(2)
    print("CAPTURE HOLD PASS" if misses == 0 else f"CAPTURE HOLD FAIL ({misses} misses)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
