#!/usr/bin/env python3
# ============================================================================
# derive_platform.py  Seven-metal ASAP7 platform cut from the kit
# ============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

# Everything above M7 goes. V9 and Pad sit on M9 and would otherwise land
# directly on M7 once M8 and M9 are gone.
REMOVED = ["V7", "M8", "V8", "M9", "V9", "Pad"]
REMOVED_METALS = [8, 9, 10]

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TRACKS = "openRoad/make_tracks.tcl"
SET_RC = "setRC.tcl"
RCX_RULES = "rcx_patterns.rules"

# Files the flow reads, held to the check after derivation
CHECKED = [TECH_LEF, TRACKS, SET_RC, RCX_RULES, "fastroute.tcl", "config.mk",
           "openRoad/tapcell.tcl", "openRoad/pdn/*.tcl", "openRoad/pdn/*.cfg",
           "lef/*.lef"]

LAYER_WORD = re.compile(r"\b(%s)\b" % "|".join(REMOVED))


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def cut_tech_lef(text):
    lines = text.splitlines(keepends=True)
    kept = []
    block = []
    name = None
    for line in lines:
        if name is None:
            start = re.match(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)", line)
            if start and not line.strip().endswith(";"):
                name = start.group(2)
                block = [line]
                continue
            kept.append(line)
            continue
        block.append(line)
        if re.match(r"^\s*END\s+%s\s*$" % re.escape(name), line):
            body = "".join(block)
            if name not in REMOVED and not LAYER_WORD.search(body):
                kept.extend(block)
            name = None
            block = []
    if name is not None:
        sys.exit("derive_platform: unterminated block %s in the technology LEF" % name)
    return "".join(kept)


# ----------------------------------------------------------------------------
# Tracks and RC
# ----------------------------------------------------------------------------

def cut_lines(text):
    return "".join(line for line in text.splitlines(keepends=True)
                   if not LAYER_WORD.search(line))


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

def rcx_header_removed(line):
    words = line.split()
    if not words or words[0] != "Metal":
        return False
    numbers = [int(word) for word in words[1:] if word.isdigit()]
    return any(number in REMOVED_METALS for number in numbers)


def cut_rcx(text):
    # A section runs from its "Metal" header to the next one; a removed
    # metal, or a pattern against one, drops its whole section. The layer
    # count then follows the removal, or OpenRCX reads past the last metal
    # and crashes.
    kept = []
    dropping = False
    for line in text.splitlines(keepends=True):
        if line.startswith("Metal "):
            dropping = rcx_header_removed(line)
        elif line.startswith("END DensityModel"):
            dropping = False
        if not dropping:
            kept.append(line)
    metals = {int(line.split()[1]) for line in kept if line.startswith("Metal ")}
    return "".join("LayerCount %d\n" % len(metals) if line.startswith("LayerCount ") else line
                   for line in kept)


def rcx_leftovers(text):
    leftovers = [line.strip() for line in text.splitlines() if rcx_header_removed(line)]
    counts = re.findall(r"^LayerCount (\d+)", text, re.M)
    if counts != ["7"]:
        leftovers.append("LayerCount %s" % counts)
    return leftovers


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(root):
    failures = []
    for pattern in CHECKED:
        paths = sorted(root.glob(pattern))
        if not paths:
            failures.append("%s: missing" % pattern)
        for path in paths:
            text = path.read_text(errors="replace")
            if path.name == Path(RCX_RULES).name:
                for header in rcx_leftovers(text):
                    failures.append("%s: %s" % (path.relative_to(root), header))
                continue
            for number, line in enumerate(text.splitlines(), 1):
                if LAYER_WORD.search(line.split("#")[0]):
                    failures.append("%s:%d: %s" % (path.relative_to(root), number, line.strip()))
    top = re.findall(r"^LAYER\s+(\S+)\s*$", (root / TECH_LEF).read_text(), re.M)
    routing = [name for name in top if re.fullmatch(r"M\d", name)]
    if routing[-1:] != ["M7"]:
        failures.append("%s: top routing layer is %s, not M7" % (TECH_LEF, routing[-1:]))
    return failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--check-only", action="store_true")
    args = parser.parse_args()

    if not args.check_only:
        if args.out.exists():
            shutil.rmtree(args.out)
        # The LibreLane set-up is no input of this flow and keeps its own M8 and M9.
        shutil.copytree(args.kit, args.out, symlinks=False,
                        ignore=shutil.ignore_patterns("openlane"))
        for name, cut in ((TECH_LEF, cut_tech_lef), (TRACKS, cut_lines),
                          (SET_RC, cut_lines), (RCX_RULES, cut_rcx)):
            path = args.out / name
            path.write_text(cut(path.read_text()))

    failures = check(args.out)
    for failure in failures:
        print("derive_platform: layer above M7 left in %s" % failure, file=sys.stderr)
    if failures:
        sys.exit(1)
    print("derive_platform: %s has no M8, M9, V7 or V8" % args.out)


if __name__ == "__main__":
    main()
