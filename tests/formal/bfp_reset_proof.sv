// ============================================================================
// bfp_reset_proof.sv  Block-exponent reset mutant against the original
// ============================================================================

module bfp_reset_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         start_valid,
  input  logic         start_buffer,
  input  logic [7:0]   start_prbs,
  input  logic [135:0] products
);

  // The engine as built, SAMPLE_WIDTH 16
  localparam int W           = 16;
  localparam int V           = 14;
  localparam int STORE_DELAY = 4;

  // ==========================================================================
  // Specification assumptions
  // ==========================================================================

  // Every rst_n pulse, the first included, is held for the minimum length
  // of 16 clk cycles that section 9.2 of the specification sets. test_mode
  // is free.
  logic [4:0] cycle = '0;
  logic [4:0] low_cycles = '0;

  always_ff @(posedge clk) begin
    if (cycle != 5'd31) begin
      cycle <= cycle + 5'd1;
    end
    low_cycles <= rst_n ? 5'd0 : low_cycles + {4'd0, low_cycles != 5'd31};
  end

  always_comb begin
    if (cycle == 5'd0 || (low_cycles != 5'd0 && low_cycles < 5'd16)) begin
      assume (!rst_n);
    end
  end

  // ==========================================================================
  // Core reset with the mutant's second output, and the engine clock gate
  // ==========================================================================

  logic rst;
  logic bfp_rst;
  logic busy;
  logic engine_clk;

  sltx_reset_sync_mutant u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst_early (),
    .rst       (rst),
    .bfp_rst   (bfp_rst)
  );

  sltx_clock_gate u_gate_engine (
    .clk       (clk),
    .enable    (busy | start_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // ==========================================================================
  // Sequencer, shared
  // ==========================================================================

  // The sequencer, the read crossbar, the butterfly and the multipliers do
  // not read the block-exponent unit, so both engines hold the same values
  // there in every cycle. One sequencer serves both, and the products are a
  // free input that covers every value the multipliers can give.
  logic         done;
  logic [3:0]   write_enable;
  logic         shift_first_pass;
  logic         gather_valid;
  logic         gather_restart;
  logic         decide;
  logic [2:0]   decide_pass;
  logic         store_first;
  logic         store_second;
  logic [1:0]   store_rotation;
  logic         store_radix2;

  sltx_engine_ctrl u_ctrl (
    .clk               (engine_clk),
    .rst               (rst),
    .start_valid       (start_valid),
    .start_ready       (),
    .start_buffer      (start_buffer),
    .start_prbs        (start_prbs),
    .done              (done),
    .done_buffer       (),
    .busy              (busy),
    .ending            (),
    .read_buffer       (),
    .read_enable       (),
    .read_row          (),
    .write_buffer      (),
    .write_enable      (write_enable),
    .write_row         (),
    .tau_a             (),
    .tau_b             (),
    .tau_c             (),
    .crossbar_first    (),
    .crossbar_buffer   (),
    .crossbar_rotation (),
    .crossbar_radix2   (),
    .crossbar_keep     (),
    .butterfly_radix2  (),
    .shift_first_pass  (shift_first_pass),
    .gather_valid      (gather_valid),
    .gather_restart    (gather_restart),
    .decide            (decide),
    .decide_pass       (decide_pass),
    .store_first       (store_first),
    .store_second      (store_second),
    .store_rotation    (store_rotation),
    .store_radix2      (store_radix2)
  );

  // ==========================================================================
  // Original block-exponent unit and write-back
  // ==========================================================================

  logic [8*V-1:0]                  original_stored;
  logic [4:0]                      original_exponent;
  logic [STORE_DELAY-1:0][8*V-1:0] original_delay;
  logic [255:0]                    original_data;

  sltx_bfp #(
    .SAMPLE_WIDTH (W),
    .STORED_WIDTH (V)
  ) u_original_bfp (
    .clk            (engine_clk),
    .rst            (rst),
    .products       (products),
    .first_pass     (shift_first_pass),
    .gather_valid   (gather_valid),
    .gather_restart (gather_restart),
    .decide         (decide),
    .decide_pass    (decide_pass),
    .stored         (original_stored),
    .exponent       (original_exponent)
  );

  always_ff @(posedge engine_clk) begin
    original_delay <= {original_delay[STORE_DELAY-2:0], original_stored};
  end

  sltx_engine_write_crossbar #(
    .STORED_WIDTH (V)
  ) u_original_crossbar (
    .clk        (engine_clk),
    .first      (store_first),
    .second     (store_second),
    .rotation   (store_rotation),
    .radix2     (store_radix2),
    .stored     (original_delay[STORE_DELAY-1]),
    .write_data (original_data)
  );

  // ==========================================================================
  // Mutant block-exponent unit and write-back
  // ==========================================================================

  logic [8*V-1:0]                  mutant_stored;
  logic [4:0]                      mutant_exponent;
  logic [STORE_DELAY-1:0][8*V-1:0] mutant_delay;
  logic [255:0]                    mutant_data;

  sltx_bfp #(
    .SAMPLE_WIDTH (W),
    .STORED_WIDTH (V)
  ) u_mutant_bfp (
    .clk            (engine_clk),
    .rst            (bfp_rst),
    .products       (products),
    .first_pass     (shift_first_pass),
    .gather_valid   (gather_valid),
    .gather_restart (gather_restart),
    .decide         (decide),
    .decide_pass    (decide_pass),
    .stored         (mutant_stored),
    .exponent       (mutant_exponent)
  );

  always_ff @(posedge engine_clk) begin
    mutant_delay <= {mutant_delay[STORE_DELAY-2:0], mutant_stored};
  end

  sltx_engine_write_crossbar #(
    .STORED_WIDTH (V)
  ) u_mutant_crossbar (
    .clk        (engine_clk),
    .first      (store_first),
    .second     (store_second),
    .rotation   (store_rotation),
    .radix2     (store_radix2),
    .stored     (mutant_delay[STORE_DELAY-1]),
    .write_data (mutant_data)
  );

  // ==========================================================================
  // Outputs as the grid and the banks take them
  // ==========================================================================

  // The grid takes the exponent only with done, and a bank takes write data
  // only with its enable. The checks start once the first reset has passed
  // the synchronizer, because the start state is free.
  logic checked;

  assign checked = cycle >= 5'd4;

  always_comb begin
    if (checked && done) begin
      assert (original_exponent == mutant_exponent);
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (checked && write_enable[lane]) begin
        assert (original_data[64*lane +: 64] == mutant_data[64*lane +: 64]);
      end
    end
  end

  // ==========================================================================
  // Strengthening assertions for the induction
  // ==========================================================================

  // The two units differ only in the first three cycles of a reset in test
  // mode, while the sequencer is in reset or just out of it, and a unit is
  // read only from the eleventh cycle after a reset.
  logic [2:0] history;
  logic [4:0] since_reset;
  logic       same;

  always_ff @(posedge clk) begin
    history     <= {history[1:0], rst_n};
    since_reset <= rst ? 5'd0 : since_reset + {4'd0, since_reset != 5'd31};
  end

  assign same = (u_original_bfp.gathered == u_mutant_bfp.gathered)
              & (u_original_bfp.shift == u_mutant_bfp.shift)
              & (u_original_bfp.running_exponent == u_mutant_bfp.running_exponent)
              & (u_original_bfp.exponent == u_mutant_bfp.exponent);

  always_comb begin
    if (cycle <= 5'd16) begin
      assert (low_cycles == cycle);
    end
    if (cycle >= 5'd1) begin
      assert ((low_cycles == 5'd0) == history[0]);
    end
    if (low_cycles >= 5'd2) begin
      assert (!history[1]);
    end
    if (low_cycles >= 5'd3) begin
      assert (!history[2]);
    end
    if (cycle >= 5'd3 && history[0] && !history[1]) begin
      assert (!history[2]);
    end

    // Synchronizer and pin history
    if (cycle >= 5'd1) begin
      assert (u_core_reset_sync.stage_first_n == history[0]);
    end
    if (cycle >= 5'd2) begin
      assert (u_core_reset_sync.stage_early_n == history[1]);
    end
    if (cycle >= 5'd3) begin
      assert (u_core_reset_sync.stage_n == history[2]);
    end

    if (checked) begin
      if (low_cycles >= 5'd4) begin
        assert (since_reset == 5'd0);
      end
      if (low_cycles == 5'd0 && !history[1]) begin
        assert (since_reset <= 5'd1);
      end
      if (low_cycles == 5'd0 && !history[2]) begin
        assert (since_reset <= 5'd2);
      end

      // Sequencer after a reset
      if (u_ctrl.start_ready) begin
        assert (since_reset >= 5'd1);
      end
      if (u_ctrl.slot.active) begin
        assert (since_reset >= 5'd2);
      end
      if (u_ctrl.read_enable[0]) begin
        assert (since_reset >= 5'd2);
        assert (!u_ctrl.write_phase);
      end
      for (int k = 1; k <= 15; k++) begin
        if (u_ctrl.tags[k].valid) begin
          assert (since_reset >= 5'(k + 2));
          assert (u_ctrl.write_phase == k[0]);
        end
      end

      // Block-exponent units
      if (since_reset < 5'd11) begin
        assert (u_original_bfp.gathered == '0);
        assert (u_original_bfp.shift == '0);
        assert (u_original_bfp.running_exponent == '0);
        assert (u_original_bfp.exponent == '0);
      end
      if (!same) begin
        assert (low_cycles >= 5'd1 && low_cycles <= 5'd3 && since_reset < low_cycles);
      end

      // Stored samples on their way to the banks
      if (gather_valid) begin
        assert (original_stored == mutant_stored);
      end
      for (int k = 0; k < STORE_DELAY; k++) begin
        if (u_ctrl.tags[10+k].valid || u_ctrl.tags[11+k].valid) begin
          assert (original_delay[k] == mutant_delay[k]);
        end
      end

      // Half-words that the first load of a write has placed
      for (int slot = 0; slot < 8; slot++) begin
        if (store_second && !u_original_crossbar.load[slot]) begin
          assert (original_data[32*slot +: 32] == mutant_data[32*slot +: 32]);
        end
      end
    end
  end

endmodule
