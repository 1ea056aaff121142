{
  "top": "sltx",
  "files": [
    "rtl/sltx_pkg.sv",
    "rtl/sltx_front_pkg.sv",
    "rtl/sltx_sync_bit.sv",
    "rtl/sltx_reset_sync.sv",
    "rtl/sltx_clock_gate.sv",
    "rtl/sltx_clock_mux.sv",
    "rtl/sltx_sram.sv",
    "rtl/sltx_skid_buffer.sv",
    "rtl/sltx_entry_store.sv",
    "rtl/sltx_bit_window.sv",
    "rtl/sltx_bit_framer.sv",
    "rtl/sltx_intake.sv",
    "rtl/sltx_modulator.sv",
    "rtl/sltx_gold_sequence.sv",
    "rtl/sltx_psfch_sequence.sv",
    "rtl/sltx_mapper.sv",
    "rtl/sltx_twiddle_rom.sv",
    "rtl/sltx_butterfly.sv",
    "rtl/sltx_cmul.sv",
    "rtl/sltx_bfp.sv",
    "rtl/sltx_engine_read_crossbar.sv",
    "rtl/sltx_engine_write_crossbar.sv",
    "rtl/sltx_engine_ctrl.sv",
    "rtl/sltx_engine.sv",
    "rtl/sltx_bank_ctrl.sv",
    "rtl/sltx_grid_ctrl.sv",
    "rtl/sltx_readout.sv",
    "rtl/sltx_apb_regs.sv",
    "rtl/sltx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sltx_tb",
    "files": [
      "tb/sltx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/cases",
      "eco2/cases"
    ],
    "seconds": 13,
    "plusargs": [
      "+test=workload",
      "+test=pacing +then=commit_done",
      "+test=slots +then=clamp",
      "+test=stalls +seed=1 +then=clamp +ready=random",
      "+test=starve +seed=2",
      "+test=errors",
      "+test=twoslots",
      "+test=resets +then=eco2_resets",
      "+test=reset_sweep",
      "+test=registers +then=commit_done +ready=random +seed=12",
      "+test=sequential +then=eco2_resets +ready=random +seed=13",
      "+test=headroom"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sltx_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sltx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
