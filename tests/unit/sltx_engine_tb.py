#!/usr/bin/env python3
# ============================================================================
# sltx_engine_tb.py  Builds and runs the engine testbench at each width
# ============================================================================

import argparse
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import sltx_model as model

RTL = [
    "rtl/sltx_twiddle_rom.sv",
    "rtl/sltx_cmul.sv",
    "rtl/sltx_butterfly.sv",
    "rtl/sltx_bfp.sv",
    "rtl/sltx_engine_read_crossbar.sv",
    "rtl/sltx_engine_write_crossbar.sv",
    "rtl/sltx_engine_ctrl.sv",
    "rtl/sltx_engine.sv",
]
BENCH = "tests/unit/sltx_engine_tb.sv"

QAM256 = np.array([314, 942, 1571, 2199, 2827, 3456, 4084, 4712])
QAM16  = np.array([1295, 3886])
FULL   = model.MAX_MAGNITUDE

# ============================================================================
# Grids
# ============================================================================


def constellation(rng, levels, count):
    signs = rng.choice([-1, 1], size=(2, count))
    return signs[0] * rng.choice(levels, count), signs[1] * rng.choice(levels, count)


def carrier_grid(rng, prbs, real, imag):
    """Buffer words as the mapper leaves them; unwritten words hold noise."""
    config = model.Config(n_prb=prbs)
    grid_real, grid_imag = model.grid_bins(config, real, imag)
    words = model.pack_words(grid_real, grid_imag)
    written = set(model.written_words(prbs))
    noise = rng.integers(0, 1 << 63, size=model.WORDS, dtype=np.int64)
    return [w if index in written else int(noise[index]) | (1 << 63) for index, w in enumerate(words)]


def cases(seed):
    rng = np.random.default_rng(seed)
    grids = []

    # Random full-scale 256QAM, widest carrier
    grids.append((133, *constellation(rng, QAM256, 12 * 133)))

    # Odd carrier width, 16QAM
    grids.append((51, *constellation(rng, QAM16, 12 * 51)))

    # Single tone at the largest value
    real = np.zeros(12 * 133, dtype=np.int64)
    imag = np.zeros(12 * 133, dtype=np.int64)
    real[700] = FULL
    imag[700] = -FULL
    grids.append((133, real, imag))

    # Largest magnitude on every subcarrier, all in phase
    grids.append((133, np.full(12 * 133, FULL), np.full(12 * 133, FULL)))

    # Largest magnitude with random corner phases
    grids.append((133, *constellation(rng, np.array([FULL]), 12 * 133)))

    # Narrowest odd carrier
    grids.append((1, *constellation(rng, QAM256, 12)))

    # Empty carrier, so every shift after the first is zero
    grids.append((133, np.zeros(12 * 133, dtype=np.int64), np.zeros(12 * 133, dtype=np.int64)))

    # Small single tone, for rounding at small magnitudes
    real = np.zeros(12 * 20, dtype=np.int64)
    imag = np.zeros(12 * 20, dtype=np.int64)
    real[3] = 1
    imag[3] = -2
    grids.append((20, real, imag))

    return [(prbs, carrier_grid(rng, prbs, real, imag)) for prbs, real, imag in grids]


def read_rows():
    rows = []
    for number in range(1, 7):
        for cycle in range(256):
            packed = 0
            for word in model.pass_read_words(number, cycle):
                packed |= model.row(word) << (8 * model.bank(word))
            rows.append(packed)
    return rows


def write_vectors(folder, width, seed):
    folder.mkdir(parents=True, exist_ok=True)
    grid_lines = []
    expect_lines = []
    info_lines = []
    selected = cases(seed)
    for prbs, words in selected:
        result, exponent = model.transform(words, prbs, width)
        grid_lines += [f"{w & ((1 << 64) - 1):016x}" for w in words]
        expect_lines += [f"{w:016x}" for w in result]
        info_lines.append(f"{prbs:02x}{exponent:02x}")
    (folder / "grid.hex").write_text("\n".join(grid_lines) + "\n")
    (folder / "expect.hex").write_text("\n".join(expect_lines) + "\n")
    (folder / "info.hex").write_text("\n".join(info_lines) + "\n")
    (folder / "rows.hex").write_text("\n".join(f"{r:08x}" for r in read_rows()) + "\n")
    return len(selected)

# ============================================================================
# Runs
# ============================================================================


def run(width, build, threads, seed):
    folder = build / f"width{width}"
    count = write_vectors(folder, width, seed)
    binary = folder / "obj" / "sltx_engine_tb"
    subprocess.run(
        ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps", "-Wno-TICKCOUNT",
         "--top-module", "sltx_engine_tb", f"-GSAMPLE_WIDTH={width}", "--Mdir", str(folder / "obj"),
         "-o", "sltx_engine_tb", *[str(ROOT / f) for f in RTL], str(ROOT / BENCH)],
        check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([str(binary), f"+dir={folder}", f"+cases={count}"],
                            capture_output=True, text=True)
    (folder / "run.log").write_text(result.stdout + result.stderr)
    passed = result.returncode == 0 and "ENGINE PASS" in result.stdout
    lines = [l for l in (result.stdout + result.stderr).splitlines() if "ENGINE" in l or "Error" in l]
    print(f"width {width}: {'pass' if passed else 'FAIL'}  " + (lines[-1] if lines else ""))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Run the engine testbench against the model.")
    parser.add_argument("--widths", type=int, nargs="+", default=[16, 17, 18, 19, 20])
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "engine" / "unit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    results = [run(width, arguments.build, arguments.threads, arguments.seed) for width in arguments.widths]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
