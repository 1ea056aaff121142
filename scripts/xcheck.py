#!/usr/bin/env python3
# ============================================================================
# xcheck.py  Four-state reset check of the RTL in Icarus
# ============================================================================

import argparse
import re
import shutil
from pathlib import Path

from checklib import ROOT, CannotRun, design, finish, main_guard, need_file, run

BENCH = ROOT / "tests/xcheck/sltx_xcheck_tb.sv"
MODELS = ROOT / "tests/models"


def drop_reset(source, register):
    """Removes the assignments to register inside the reset branch of source."""
    lines = source.read_text().splitlines(keepends=True)
    assignment = re.compile(rf"^\s*{re.escape(register)}\s*<=")
    reset_branch = re.compile(r"^\s*(else\s+)?if\s*\(.*\b\w*rst\w*\b.*\)\s*begin\b")
    kept = []
    removed = 0
    depth = 0
    for line in lines:
        code = line.split("//")[0]
        if depth == 0 and reset_branch.match(code):
            depth = 1
            kept.append(line)
            continue
        if depth:
            depth += len(re.findall(r"\bbegin\b", code)) - len(re.findall(r"\bend\b", code))
            if assignment.match(code):
                removed += 1
                continue
        kept.append(line)
    if removed != 1:
        raise CannotRun(f"{register} has {removed} reset assignments in {source.name}, expected one")
    source.write_text("".join(kept))


def check(arguments):
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    spec = design()
    if spec.get("top") != "sltx":
        raise CannotRun(f"design.json names top {spec.get('top')}, expected sltx")
    names = arguments.rtl or spec.get("files") or []
    files = [need_file(ROOT / name, "RTL file") for name in names]
    if not files:
        raise CannotRun("design.json lists no RTL files")
    include = [ROOT / name for name in spec.get("inc") or []]
    models = sorted(MODELS.glob("*.v"))
    if not models:
        raise CannotRun(f"no cell models in {MODELS}")
    need_file(BENCH, "testbench")

    # Edited copy of the RTL
    notes = []
    if arguments.drop_reset:
        name, _, register = arguments.drop_reset.partition(":")
        copy = build / "rtl"
        shutil.rmtree(copy, ignore_errors=True)
        copy.mkdir()
        edited = [copy / path.name for path in files]
        for path, target in zip(files, edited):
            shutil.copy(path, target)
        drop_reset(copy / Path(name).name, register)
        files = edited
        notes.append(f"reset of {register} removed from a copy of {name}")

    # Compile and run
    image = build / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", image, "-s", "sltx_xcheck_tb"]
    for folder in include:
        command += ["-I", folder]
    defines = spec.get("defines") or {}
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    command += [f"-D{define}" for define in defines]
    code, output = run(command + [BENCH, *files, *models], build / "compile.log", arguments.timeout)
    if code != 0 or not image.is_file():
        errors = [line for line in output.splitlines()
                  if ("error" in line.lower() or "sorry" in line) and "constant selects" not in line]
        raise CannotRun(f"iverilog failed, see {build / 'compile.log'}: " + "; ".join(errors[:5]))

    code, output = run(["vvp", "-n", image], build / "run.log", arguments.timeout)
    lines = [line for line in output.splitlines() if line.strip()]
    misses = [line[5:] for line in lines if line.startswith("MISS ")]
    misses += [f"RTL {line}" for line in lines if line.startswith(("ERROR:", "FATAL:"))]
    for line in lines:
        if line.startswith(("resets released", "APB read", "outputs at the end")):
            notes.append(line)
    if code != 0:
        misses.append(f"vvp exited with {code}, see {build / 'run.log'}")
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    if verdicts and verdicts != ["XCHECK PASS"]:
        notes.append("bench: " + verdicts[-1])
    if verdicts != ["XCHECK PASS"]:
        if not misses:
            misses.append(f"the bench did not end with its verdict, see {build / 'run.log'}")
    finish("XCHECK", misses, notes)


def main():
    parser = argparse.ArgumentParser(description="Unknown control outputs after both resets")
    parser.add_argument("--build", default=str(ROOT / "build/checks/xcheck"))
    parser.add_argument("--drop-reset", metavar="FILE:REGISTER",
                        help="remove the reset of one register in a copy of the RTL")
    parser.add_argument("--rtl", nargs="+", help="RTL files in place of those of design.json")
    parser.add_argument("--timeout", type=int, default=120)
    arguments = parser.parse_args()
    main_guard("XCHECK", lambda: check(arguments))


if __name__ == "__main__":
    main()
