#!/usr/bin/env python3
# ============================================================================
# mutate.py  Mutated copies of RTL modules for the survivor proofs
# ============================================================================

import argparse
import pathlib
import re
import sys

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Each change is (file, exact text, replacement); the text must occur once.
# The copy's module is renamed with the suffix _mutant.
MUTANTS = {
    # Mapper DMRS mask loaded whenever no header is taken
    "dmrs_mask": [
        ("sltx_mapper.sv",
         "      dmrs_mask   <= slot_dmrs_mask;\n",
         ""),
        ("sltx_mapper.sv",
         "  assign symbol_prbs = prbs;\n",
         "  always_ff @(posedge clk) begin\n"
         "    if (!slot_take) begin\n"
         "      dmrs_mask <= slot_dmrs_mask;\n"
         "    end\n"
         "  end\n"
         "\n"
         "  assign symbol_prbs = prbs;\n"),
    ],
    # Bad input: DMRS mask bit 1 stuck at 0
    "dmrs_mask_bad": [
        ("sltx_mapper.sv",
         "      dmrs_mask   <= slot_dmrs_mask;\n",
         "      dmrs_mask   <= slot_dmrs_mask & ~14'h0002;\n"),
    ],
    # Core reset with a second output for the block-exponent unit, whose
    # test bypass is stuck at 0
    "bfp_reset": [
        ("sltx_reset_sync.sv",
         "  output logic rst\n",
         "  output logic rst,\n"
         "  output logic bfp_rst\n"),
        ("sltx_reset_sync.sv",
         "  assign rst       = test_mode ? !reset_n : !stage_n;\n",
         "  assign rst       = test_mode ? !reset_n : !stage_n;\n"
         "  assign bfp_rst   = 1'b0 ? !reset_n : !stage_n;\n"),
    ],
    # Bank controller's readout select stuck at 1
    "bank_select": [
        ("sltx_bank_ctrl.sv",
         "  assign select_readout = owner == OWNER_READOUT;\n",
         "  assign select_readout = 1'b1;\n"),
    ],
    # Bad input: the same select stuck at 0
    "bank_select_bad": [
        ("sltx_bank_ctrl.sv",
         "  assign select_readout = owner == OWNER_READOUT;\n",
         "  assign select_readout = 1'b0;\n"),
    ],
    # Bad input for the ownership lemma: a buffer is ready for the readout
    # as soon as it is mapped
    "early_ready": [
        ("sltx_grid_ctrl.sv",
         "      buffer_ready <= {state_next[1] == BUFFER_TRANSFORMED, state_next[0] == BUFFER_TRANSFORMED};\n",
         "      buffer_ready <= {state_next[1] >= BUFFER_MAPPED, state_next[0] >= BUFFER_MAPPED};\n"),
    ],
    # Bad input: the same bypass stuck at 1
    "bfp_reset_bad": [
        ("sltx_reset_sync.sv",
         "  output logic rst\n",
         "  output logic rst,\n"
         "  output logic bfp_rst\n"),
        ("sltx_reset_sync.sv",
         "  assign rst       = test_mode ? !reset_n : !stage_n;\n",
         "  assign rst       = test_mode ? !reset_n : !stage_n;\n"
         "  assign bfp_rst   = 1'b1 ? !reset_n : !stage_n;\n"),
    ],
    # Mapper PSFCH symbol shift read from the intake's live slot context
    "psfch_shift": [
        ("sltx_mapper.sv",
         "  assign symbol_shift = (psfch_slot && symbol == 4'd12) ? psfch_out_shift : out_shift;\n",
         "  assign symbol_shift = (psfch_slot && symbol == 4'd12) ? slot_psfch_out_shift : out_shift;\n"),
    ],
    # Bad input: the slot's copy of PSFCH_SHIFT loaded from OUT_SHIFT
    "psfch_shift_bad": [
        ("sltx_mapper.sv",
         "      psfch_out_shift <= slot_psfch_out_shift;\n",
         "      psfch_out_shift <= slot_out_shift;\n"),
    ],
    # Bad input for the hold lemma: the intake passes the live register
    # to the mapper instead of the header's snapshot
    "live_shift": [
        ("sltx_intake.sv",
         "      slot_psfch_out_shift <= snap_psfch_out_shift;\n",
         ""),
        ("sltx_intake.sv",
         "  // ==========================================================================\n"
         "  // PSFCH entry store\n",
         "  always_ff @(posedge clk) begin\n"
         "    slot_psfch_out_shift <= config_psfch_out_shift;\n"
         "  end\n"
         "\n"
         "  // ==========================================================================\n"
         "  // PSFCH entry store\n"),
    ],
    # Readout group flags without their reset term
    "clamp_seen": [
        ("sltx_readout.sv",
         "      clamp_seen <= 3'd0;\n",
         "      clamp_seen <= fifo_empty ? 3'd0 : {value_clamp[1] | value_clamp[0],\n"
         "                                         value_clamp[7] | value_clamp[3] | value_clamp[2],\n"
         "                                         value_clamp[6] | value_clamp[5] | value_clamp[4]};\n"),
    ],
    # Readout slot end decoded on symbol 12
    "slot_end_symbol": [
        ("sltx_readout.sv",
         "      slot_end   <= fifo_read & fifo_head.last & (fifo_head.symbol == 4'd13);\n",
         "      slot_end   <= fifo_read & fifo_head.last & (fifo_head.symbol == 4'd12);\n"),
    ],
    # Readout slot end taken in the read cycle of the last beat
    "slot_end_read": [
        ("sltx_readout.sv",
         "    else if (slot_end) begin\n",
         "    else if (fifo_read & fifo_head.last & (fifo_head.symbol == 4'd13)) begin\n"),
    ],
    # Readout pending flag not reset
    "pending_reset": [
        ("sltx_readout.sv",
         "      slot_pending <= 1'b0;\n",
         ""),
    ],
    # Readout pending flag from the record alone
    "pending_record": [
        ("sltx_readout.sv",
         "      slot_pending <= slot_clamp | clamp_any;\n",
         "      slot_pending <= slot_clamp;\n"),
    ],
    # Bad input: the clamp flag kept through a core reset
    "clamped_reset_bad": [
        ("sltx_readout.sv",
         "      slot_clamped <= 1'b0;\n",
         ""),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep-name", action="store_true",
                        help="keep the module name, for a copy read in place of the original")
    args = parser.parse_args()

    texts = {}
    for name, old, new in MUTANTS[args.mutant]:
        text = texts.get(name)
        if text is None:
            text = (pathlib.Path(args.rtl) / name).read_text()
        if text.count(old) != 1:
            sys.exit(f"MISS {args.mutant}: {name} holds the changed text {text.count(old)} times")
        texts[name] = text.replace(old, new)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        module = name[:-3]
        if args.keep_name:
            target = out / name
            target.write_text(text)
            print(f"wrote {target}")
            continue
        text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
        if count != 1:
            sys.exit(f"MISS {args.mutant}: module {module} not found in {name}")
        target = out / f"{module}_mutant.sv"
        target.write_text(text)
        print(f"wrote {target}")


if __name__ == "__main__":
    main()
