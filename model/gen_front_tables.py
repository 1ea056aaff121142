#!/usr/bin/env python3
# ============================================================================
# gen_front_tables.py  Constant tables of the intake, sequences and modulator
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sltx_model as model

# The PSSCH generator starts two positions early for an odd N_PRB, so both
# generators load the state of position -2 and step forward from there.
JUMP = model.GOLD_NC - 2

# ============================================================================
# Gold sequence jump
# ============================================================================


def step_columns(taps):
    columns = []
    for j in range(31):
        state = 1 << j
        feedback = 0
        for tap in taps:
            feedback ^= (state >> tap) & 1
        columns.append((state >> 1) | (feedback << 30))
    return columns


def apply(columns, state):
    result = 0
    for j in range(31):
        if (state >> j) & 1:
            result ^= columns[j]
    return result


def power(columns, exponent):
    result = [1 << j for j in range(31)]
    while exponent:
        if exponent & 1:
            result = [apply(columns, c) for c in result]
        columns = [apply(columns, c) for c in columns]
        exponent >>= 1
    return result


def jump_lines():
    x1 = apply(power(step_columns(model.X1_TAPS), JUMP), 1)
    x2 = power(step_columns(model.X2_TAPS), JUMP)
    lines = []
    lines.append(f"  localparam logic [30:0] GOLD_X1_START = 31'h{x1:08X};")
    lines.append("")
    lines.append("  function automatic logic [30:0] gold_x2_start(input logic [30:0] seed);")
    for i in range(31):
        terms = [f"seed[{j}]" for j in range(31) if (x2[j] >> i) & 1]
        lines.append(f"    gold_x2_start[{i}] = " + " ^ ".join(terms) + ";")
    lines.append("  endfunction")
    return lines

# ============================================================================
# PSFCH phases
# ============================================================================


def phase_lines():
    lines = []
    lines.append("  // Base phase 3 phi(n) mod 24 of each group, five bits for each n")
    lines.append("  function automatic logic [4:0] psfch_base_phase(input logic [4:0] group, input logic [3:0] index);")
    lines.append("    logic [79:0] row;")
    lines.append("    case (group)")
    for u, phis in enumerate(model.PSFCH_PHI):
        row = 0
        for n, phi in enumerate(phis):
            row |= ((3 * phi) % 24) << (5 * n)
        lines.append(f"      5'd{u:<2d}    : row = 80'h{row:020X};")
    lines.append("      default  : row = 80'h0;")
    lines.append("    endcase")
    lines.append("    psfch_base_phase = row[5 * index +: 5];")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // Cyclic-shift phase 2 cs n mod 24, five bits for each n")
    lines.append("  function automatic logic [4:0] psfch_shift_phase(input logic [3:0] shift, input logic [3:0] index);")
    lines.append("    logic [79:0] row;")
    lines.append("    case (shift)")
    for cs in range(12):
        row = 0
        for n in range(12):
            row |= ((2 * cs * n) % 24) << (5 * n)
        lines.append(f"      4'd{cs:<2d}    : row = 80'h{row:020X};")
    lines.append("      default  : row = 80'h0;")
    lines.append("    endcase")
    lines.append("    psfch_shift_phase = row[5 * index +: 5];")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // Unit-circle point of phase index t, sine high and cosine low")
    lines.append("  function automatic logic [31:0] phase_point(input logic [4:0] phase);")
    lines.append("    case (phase)")
    for t in range(24):
        re = int(model.PHASE_REAL[t]) & 0xFFFF
        im = int(model.PHASE_IMAG[t]) & 0xFFFF
        lines.append(f"      5'd{t:<2d}    : phase_point = {{16'h{im:04X}, 16'h{re:04X}}};")
    lines.append("      default  : phase_point = 32'h0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    return lines

# ============================================================================
# Constellation axis
# ============================================================================


def axis_lines():
    lines = []
    lines.append("  // Axis value from the order and the axis bits b(0), b(2), b(4), b(6)")
    lines.append("  function automatic logic [15:0] qam_axis(input logic [1:0] order, input logic [3:0] bits);")
    lines.append("    case ({order, bits})")
    for order, qm in enumerate(model.QM):
        used = qm // 2
        for code in range(16):
            axis_bits = [(code >> j) & 1 for j in range(used)]
            level = int(model.axis_levels([axis_bits]).reshape(-1)[0])
            value = int(model.axis_value(level, qm)) & 0xFFFF
            lines.append(f"      6'b{order:02b}_{code:04b} : qam_axis = 16'h{value:04X};")
    lines.append("    endcase")
    lines.append("  endfunction")
    return lines

# ============================================================================
# Package file
# ============================================================================


def package_text():
    rule = "// " + "=" * 76
    lines = [
        rule,
        "// sltx_front_pkg.sv  Front-end tables, written by gen_front_tables.py",
        rule,
        "",
        "package sltx_front_pkg;",
        "",
    ]
    lines += jump_lines()
    lines.append("")
    lines += phase_lines()
    lines.append("")
    lines += axis_lines()
    lines += ["", "endpackage", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "rtl", "sltx_front_pkg.sv"))
    args = parser.parse_args()
    with open(args.out, "w") as handle:
        handle.write(package_text())


if __name__ == "__main__":
    main()
