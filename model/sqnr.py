#!/usr/bin/env python3
# ============================================================================
# sqnr.py  Transform SQNR and headroom at each SAMPLE_WIDTH
# ============================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sltx_model as model

WIDTHS     = range(16, 21)
N_PRB      = 133
SYMBOLS    = 32
OUT_SHIFT  = 5
TONE_BIN   = 37

# ============================================================================
# Inputs
# ============================================================================


def random_256qam(rng):
    k = 12 * N_PRB
    levels = np.arange(1, 16, 2)
    real = model.axis_value(rng.choice(levels, k) * rng.choice([-1, 1], k), 8)
    imag = model.axis_value(rng.choice(levels, k) * rng.choice([-1, 1], k), 8)
    return model.grid_bins(model.Config(N_PRB), real, imag)


def single_tone():
    real = np.zeros(model.FFT_SIZE, dtype=np.int64)
    imag = np.zeros(model.FFT_SIZE, dtype=np.int64)
    real[TONE_BIN] = model.MAX_MAGNITUDE
    imag[TONE_BIN] = model.MAX_MAGNITUDE
    return real, imag


def peak_input():
    k = 12 * N_PRB
    value = np.full(k, model.MAX_MAGNITUDE, dtype=np.int64)
    return model.grid_bins(model.Config(N_PRB), value, value)

# ============================================================================
# Measurements
# ============================================================================


def measure(grids, width):
    signal = 0.0
    block_noise = 0.0
    port_noise = 0.0
    exponents = []
    for real, imag in grids:
        reference = np.fft.ifft(real + 1j * imag) * model.FFT_SIZE
        stored_real, stored_imag, exponent = model.transform_samples(real, imag, width)
        out_real = stored_real[model.OUTPUT_POSITION]
        out_imag = stored_imag[model.OUTPUT_POSITION]
        block = (out_real + 1j * out_imag) * 2.0 ** exponent
        port = (model.scale_samples(out_real, exponent, OUT_SHIFT)
                + 1j * model.scale_samples(out_imag, exponent, OUT_SHIFT)) * 2.0 ** OUT_SHIFT
        signal += np.sum(np.abs(reference) ** 2)
        block_noise += np.sum(np.abs(block - reference) ** 2)
        port_noise += np.sum(np.abs(port - reference) ** 2)
        exponents.append(exponent)
    return 10 * np.log10(signal / block_noise), 10 * np.log10(signal / port_noise), exponents


def signed_bits(magnitude):
    return int(magnitude).bit_length() + 1


def internal_bits(real, imag, width):
    trace = []
    model.transform_samples(real, imag, width, trace)
    return max(signed_bits(p["largest_sum"]) for p in trace), max(signed_bits(p["largest_product"]) for p in trace)


def directed_butterfly(width):
    """Four inputs A(1 + j) times 1, -j, -1, j; y1 takes the 45-degree twiddle."""
    fraction, bound = model.width_parameters(width)
    stored = (1 << bound) - 1
    magnitude_bits = model.bit_length_or(np.array([stored, stored]))
    shift = model.pass_shift(magnitude_bits, bound, 4)

    inputs = [complex(stored, stored) * factor for factor in (1, -1j, -1, 1j)]
    x_real = [np.array([int(x.real) << fraction]) for x in inputs]
    x_imag = [np.array([int(x.imag) << fraction]) for x in inputs]
    tw_real, tw_imag = zip(*(model.twiddle(np.array([tau])) for tau in (256, 512, 768)))
    sums, products = model.radix4_butterfly(x_real, x_imag, tw_real, tw_imag)

    largest_sum = max(abs(int(a[0])) for part in sums for a in part)
    largest_product = max(abs(int(a[0])) for part in products for a in part)
    results = [int(model.round_shift(a, shift + fraction)[0]) for part in products for a in part]
    largest_stored = max(abs(v) for v in results)
    wraps = signed_bits(largest_sum) > width or signed_bits(largest_product) > width + 1 or largest_stored >= (1 << bound)
    return {
        "stored": stored,
        "shift": shift,
        "sum": largest_sum,
        "product": largest_product,
        "result": largest_stored,
        "bound": 1 << bound,
        "wraps": wraps,
    }

# ============================================================================
# Report
# ============================================================================


def main():
    rng = np.random.default_rng(7)
    random_grids = [random_256qam(rng) for _ in range(SYMBOLS)]
    tone_grid = [single_tone()]
    peak = peak_input()

    print(f"SQNR against a float IFFT, dB ({SYMBOLS} random 256QAM symbols on {N_PRB} PRBs, "
          f"one tone at bin {TONE_BIN}, port output at OUT_SHIFT {OUT_SHIFT})")
    print()
    print(f"{'Width':>5}  {'256QAM block':>12}  {'256QAM port':>11}  {'E':>3}  {'Tone block':>10}  {'Tone port':>9}  {'E':>3}"
          f"  {'Peak sum bits':>13}  {'Peak product bits':>17}")
    failed = False
    for width in WIDTHS:
        qam_block, qam_port, qam_exponents = measure(random_grids, width)
        tone_block, tone_port, tone_exponents = measure(tone_grid, width)
        sum_bits, product_bits = internal_bits(*peak, width)
        failed |= sum_bits > width or product_bits > width + 1
        exponent_text = f"{min(qam_exponents)}" if min(qam_exponents) == max(qam_exponents) else f"{min(qam_exponents)}-{max(qam_exponents)}"
        print(f"{width:>5}  {qam_block:>12.1f}  {qam_port:>11.1f}  {exponent_text:>3}  {tone_block:>10.1f}  {tone_port:>9.1f}"
              f"  {tone_exponents[0]:>3}  {f'{sum_bits} of {width}':>13}  {f'{product_bits} of {width + 1}':>17}")

    print()
    print("Directed radix-4 butterfly, A(1 + j) times 1, -j, -1, j, 45-degree twiddle on y1")
    print()
    print(f"{'Width':>5}  {'A':>6}  {'S':>2}  {'Largest sum':>12}  {'Largest product':>16}  {'Stored':>7}  {'Bound':>6}  {'Wrap':>4}")
    for width in WIDTHS:
        result = directed_butterfly(width)
        failed |= result["wraps"]
        print(f"{width:>5}  {result['stored']:>6}  {result['shift']:>2}  "
              f"{result['sum']:>7} ({signed_bits(result['sum']):>2})  {result['product']:>10} ({signed_bits(result['product']):>2})  "
              f"{result['result']:>7}  {result['bound']:>6}  {'yes' if result['wraps'] else 'no':>4}")
    print()
    print("Bits in parentheses are signed widths; sums must fit SAMPLE_WIDTH and products one bit more.")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
