// ============================================================================
// clamp_record_proof.sv  Readout clamp-record mutants against the original
// ============================================================================

module clamp_record_proof
  import sltx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,
  input  logic         entry_valid,
  input  logic [3:0]   entry_symbol,
  input  logic [1:0]   entry_kind,
  input  logic         entry_buffer,
  input  logic         entry_release,
  input  logic         entry_long_prefix,
  input  logic [4:0]   entry_out_shift,
  input  logic [1:0]   buffer_ready,
  input  logic [9:0]   buffer_exponent,
  input  logic [511:0] bank_data,
  input  logic         fe_ready
);

  // Symbol after a slot's symbol
  function automatic logic [3:0] next_symbol(logic [3:0] symbol);
    return (symbol == 4'd13) ? 4'd0 : symbol + 4'd1;
  endfunction

  // ==========================================================================
  // Start and core reset
  // ==========================================================================

  // Both copies start from one free state, as one block would. A core reset
  // is asserted from the start, and every core reset lasts at least 16 clk
  // cycles (SLTX Specification, section 9.2). rst_early, scan_en,
  // buffer_ready, the exponents, the bank data and fe_ready are free.
  logic       started = 1'b0;
  logic [4:0] reset_run = 5'd0;

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    reset_run <= !rst ? 5'd0 : reset_run + {4'd0, reset_run != 5'd16};
  end

  always_comb begin
    if (!started || (reset_run != 5'd0 && reset_run < 5'd16)) begin
      assume (rst);
    end
    assert (reset_run <= 5'd16);
    if (!started) begin
      assert (reset_run == 5'd0);
    end
  end

  // ==========================================================================
  // Clock gate, as in the top
  // ==========================================================================

  // The original's enable drives the gate of both copies. The mutant's busy
  // is an output below, so a difference there fails the proof.
  logic original_busy;
  logic readout_clk;

  sltx_clock_gate u_gate_readout (
    .clk       (clk),
    .enable    (original_busy | entry_valid | rst | rst_early),
    .scan_en   (scan_en),
    .gated_clk (readout_clk)
  );

  // ==========================================================================
  // Original and mutant readouts
  // ==========================================================================

  logic         original_entry_pop;
  logic         original_release_valid;
  logic         original_release_buffer;
  logic         original_read_valid;
  logic         original_read_buffer;
  logic [31:0]  original_read_row;
  logic         original_fe_valid;
  logic [127:0] original_fe_data;
  logic         original_fe_sop;
  logic [3:0]   original_fe_symbol;
  logic [15:0]  original_slot_count;
  logic         original_slot_clamped;

  logic         mutant_entry_pop;
  logic         mutant_release_valid;
  logic         mutant_release_buffer;
  logic         mutant_read_valid;
  logic         mutant_read_buffer;
  logic [31:0]  mutant_read_row;
  logic         mutant_fe_valid;
  logic [127:0] mutant_fe_data;
  logic         mutant_fe_sop;
  logic [3:0]   mutant_fe_symbol;
  logic [15:0]  mutant_slot_count;
  logic         mutant_slot_clamped;
  logic         mutant_busy;

  sltx_readout u_original (
    .clk               (readout_clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .entry_valid       (entry_valid),
    .entry_symbol      (entry_symbol),
    .entry_kind        (entry_kind),
    .entry_buffer      (entry_buffer),
    .entry_release     (entry_release),
    .entry_long_prefix (entry_long_prefix),
    .entry_out_shift   (entry_out_shift),
    .entry_pop         (original_entry_pop),
    .buffer_ready      (buffer_ready),
    .buffer_exponent   (buffer_exponent),
    .release_valid     (original_release_valid),
    .release_buffer    (original_release_buffer),
    .read_valid        (original_read_valid),
    .read_buffer       (original_read_buffer),
    .read_row          (original_read_row),
    .bank_data         (bank_data),
    .fe_valid          (original_fe_valid),
    .fe_ready          (fe_ready),
    .fe_data           (original_fe_data),
    .fe_sop            (original_fe_sop),
    .fe_symbol         (original_fe_symbol),
    .slot_count        (original_slot_count),
    .slot_clamped      (original_slot_clamped),
    .busy              (original_busy)
  );

  sltx_readout_mutant u_mutant (
    .clk               (readout_clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .entry_valid       (entry_valid),
    .entry_symbol      (entry_symbol),
    .entry_kind        (entry_kind),
    .entry_buffer      (entry_buffer),
    .entry_release     (entry_release),
    .entry_long_prefix (entry_long_prefix),
    .entry_out_shift   (entry_out_shift),
    .entry_pop         (mutant_entry_pop),
    .buffer_ready      (buffer_ready),
    .buffer_exponent   (buffer_exponent),
    .release_valid     (mutant_release_valid),
    .release_buffer    (mutant_release_buffer),
    .read_valid        (mutant_read_valid),
    .read_buffer       (mutant_read_buffer),
    .read_row          (mutant_read_row),
    .bank_data         (bank_data),
    .fe_valid          (mutant_fe_valid),
    .fe_ready          (fe_ready),
    .fe_data           (mutant_fe_data),
    .fe_sop            (mutant_fe_sop),
    .fe_symbol         (mutant_fe_symbol),
    .slot_count        (mutant_slot_count),
    .slot_clamped      (mutant_slot_clamped),
    .busy              (mutant_busy)
  );

  // ==========================================================================
  // Queue entries
  // ==========================================================================

  // Every slot sends its 14 symbols in order, and symbol 13 is a guard in
  // every slot, a malformed one too (SLTX Specification, sections 2 and
  // 3.4). AGC copies and guards are queue entries like the transformed
  // symbols (section 7.1), and a core reset drops every slot in flight, so
  // the first entry after it is the next slot's symbol 0 (section 9.2).
  // Entries popped in reset are free.
  logic [3:0] expected_symbol;

  always_ff @(posedge readout_clk) begin
    if (rst) begin
      expected_symbol <= 4'd0;
    end
    else if (original_entry_pop) begin
      expected_symbol <= next_symbol(expected_symbol);
    end
  end

  always_comb begin
    if (started && !rst && original_entry_pop) begin
      assume (entry_symbol == expected_symbol);
      if (entry_symbol == 4'd13) begin
        assume (entry_kind == KIND_GUARD);
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Every readout output, in every cycle
  logic [188:0] original_outputs;
  logic [188:0] mutant_outputs;

  assign original_outputs = {
    original_entry_pop, original_release_valid, original_release_buffer, original_read_valid,
    original_read_buffer, original_read_row, original_fe_valid, original_fe_data, original_fe_sop,
    original_fe_symbol, original_slot_count, original_slot_clamped, original_busy
  };

  assign mutant_outputs = {
    mutant_entry_pop, mutant_release_valid, mutant_release_buffer, mutant_read_valid,
    mutant_read_buffer, mutant_read_row, mutant_fe_valid, mutant_fe_data, mutant_fe_sop,
    mutant_fe_symbol, mutant_slot_count, mutant_slot_clamped, mutant_busy
  };

  always_comb begin
    assert (original_outputs == mutant_outputs);
  end

  // ==========================================================================
  // Induction strengthening, shared state
  // ==========================================================================

  // Every register pair outside the clamp record is assumed equal before the
  // first edge and agrees after it.
`define SAME(original, mutant) \
  if (!started) assume (original == mutant); \
  else assert (original == mutant);

  always_comb begin
    `SAME(u_original.active, u_mutant.active)
    `SAME(u_original.symbol, u_mutant.symbol)
    `SAME(u_original.guard, u_mutant.guard)
    `SAME(u_original.buffer, u_mutant.buffer)
    `SAME(u_original.release_at_end, u_mutant.release_at_end)
    `SAME(u_original.beats_left, u_mutant.beats_left)
    `SAME(u_original.sample, u_mutant.sample)
    `SAME(u_original.first_beat, u_mutant.first_beat)
    `SAME(u_original.shift_right, u_mutant.shift_right)
    `SAME(u_original.shift_zero, u_mutant.shift_zero)
    `SAME(u_original.release_valid, u_mutant.release_valid)
    `SAME(u_original.release_buffer, u_mutant.release_buffer)
    `SAME(u_original.read_valid, u_mutant.read_valid)
    `SAME(u_original.read_buffer, u_mutant.read_buffer)
    `SAME(u_original.read_row, u_mutant.read_row)
    `SAME(u_original.stage_valid, u_mutant.stage_valid)
    for (int s = 0; s < 4; s++) begin
      `SAME(u_original.stage_beat[s], u_mutant.stage_beat[s])
    end
    `SAME(u_original.fifo_count, u_mutant.fifo_count)
    for (int j = 0; j < 6; j++) begin
      `SAME(u_original.fifo[j], u_mutant.fifo[j])
    end
    `SAME(u_original.skid_beat, u_mutant.skid_beat)
    `SAME(u_original.skid_valid, u_mutant.skid_valid)
    `SAME(u_original.fe_valid, u_mutant.fe_valid)
    `SAME(u_original.fe_data, u_mutant.fe_data)
    `SAME(u_original.fe_sop, u_mutant.fe_sop)
    `SAME(u_original.fe_last, u_mutant.fe_last)
    `SAME(u_original.fe_symbol, u_mutant.fe_symbol)
    `SAME(u_original.slot_sent, u_mutant.slot_sent)
    `SAME(u_original.slot_count, u_mutant.slot_count)
    `SAME(u_original.slot_clamped, u_mutant.slot_clamped)
`ifndef CLAMP_SEEN
    `SAME(u_original.clamp_seen, u_mutant.clamp_seen)
`endif
`ifndef SLOT_END_SYMBOL
    `SAME(u_original.slot_end, u_mutant.slot_end)
`endif
    if (!started) begin
      assume (u_original.slot_clamp == u_mutant.slot_clamp);
      assume (u_original.slot_pending == u_mutant.slot_pending);
`ifdef CLAMP_SEEN
      assume (u_original.clamp_seen == u_mutant.clamp_seen);
`endif
`ifdef SLOT_END_SYMBOL
      assume (u_original.slot_end == u_mutant.slot_end);
`endif
    end
  end

  // ==========================================================================
  // Induction strengthening, beat order of the original
  // ==========================================================================

  // Symbol and last flag of the last beat read from the FIFO. After a reset
  // they read as the last beat of symbol 13, which the next slot's first
  // beat follows.
  logic [3:0] read_symbol;
  logic       read_last;

  always_ff @(posedge readout_clk) begin
    if (rst) begin
      read_symbol <= 4'd13;
      read_last   <= 1'b1;
    end
    else if (u_original.fifo_read) begin
      read_symbol <= u_original.fifo_head.symbol;
      read_last   <= u_original.fifo_head.last;
    end
  end

  // Beats from the last one read to the next one to issue, oldest first: the
  // FIFO, the pipeline stages and the sequencer, or the next entry's first
  // beat while the sequencer waits. Each beat follows the valid one before
  // it: the next symbol's first beat after a last beat, and a beat of the
  // same symbol otherwise.
  localparam int BEATS = 12;

  logic [BEATS-1:0] beat_valid;
  logic [BEATS-1:0] beat_sop;
  logic [BEATS-1:0] beat_last;
  logic [3:0]       beat_symbol [BEATS];
  logic [BEATS-1:0] beat_follows;

  always_comb begin
    beat_valid[0]  = 1'b1;
    beat_sop[0]    = 1'b0;
    beat_last[0]   = read_last;
    beat_symbol[0] = read_symbol;
    for (int j = 0; j < 6; j++) begin
      beat_valid[1+j]  = 3'(j) < u_original.fifo_count;
      beat_sop[1+j]    = u_original.fifo[j].sop;
      beat_last[1+j]   = u_original.fifo[j].last;
      beat_symbol[1+j] = u_original.fifo[j].symbol;
    end
    for (int s = 0; s < 4; s++) begin
      beat_valid[7+s]  = u_original.stage_valid[3-s];
      beat_sop[7+s]    = u_original.stage_beat[3-s].sop;
      beat_last[7+s]   = u_original.stage_beat[3-s].last;
      beat_symbol[7+s] = u_original.stage_beat[3-s].symbol;
    end
    beat_valid[11]  = 1'b1;
    beat_sop[11]    = !u_original.active | u_original.first_beat;
    beat_last[11]   = u_original.active & u_original.last_beat;
    beat_symbol[11] = u_original.active ? u_original.symbol : expected_symbol;

    beat_follows = '1;
    for (int q = 1; q < BEATS; q++) begin
      logic       previous_last;
      logic [3:0] previous_symbol;
      previous_last   = beat_last[0];
      previous_symbol = beat_symbol[0];
      for (int p = 1; p < q; p++) begin
        if (beat_valid[p]) begin
          previous_last   = beat_last[p];
          previous_symbol = beat_symbol[p];
        end
      end
      if (beat_valid[q]) begin
        beat_follows[q] = previous_last ? (beat_sop[q] && beat_symbol[q] == next_symbol(previous_symbol))
                                        : (!beat_sop[q] && beat_symbol[q] == previous_symbol);
      end
    end
  end

  // Last beat of a slot in the skid or output register
  logic skid_slot_last;
  logic output_slot_last;

  assign skid_slot_last   = u_original.skid_valid & u_original.skid_beat.last & (u_original.skid_beat.symbol == 4'd13);
  assign output_slot_last = u_original.fe_valid & u_original.fe_last & (u_original.fe_symbol == 4'd13);

  always_comb begin
    if (started) begin
      // Beat order and credits
      assert (beat_follows == '1);
      assert (u_original.occupancy <= 4'(u_original.CAPACITY));
      assert (u_original.fifo_count <= 3'(u_original.FIFO_DEPTH));
      if (u_original.active) begin
        assert (expected_symbol == next_symbol(u_original.symbol));
      end
      assert (read_symbol <= 4'd13);
      assert (expected_symbol <= 4'd13);

      // Skid and output registers hold the last beat read and the one before
      if (u_original.skid_valid) begin
        assert (u_original.skid_beat.symbol == read_symbol);
        assert (u_original.skid_beat.last == read_last);
      end
      if (u_original.skid_valid && u_original.fe_valid) begin
        assert (u_original.fe_last ? (u_original.skid_beat.sop && u_original.skid_beat.symbol == next_symbol(u_original.fe_symbol))
                                   : (!u_original.skid_beat.sop && u_original.skid_beat.symbol == u_original.fe_symbol));
      end
      if (!u_original.skid_valid && u_original.fe_valid) begin
        assert (u_original.fe_symbol == read_symbol);
        assert (u_original.fe_last == read_last);
      end

      // Symbol 13 is sent as zeros
      if (u_original.active && u_original.symbol == 4'd13) begin
        assert (u_original.guard);
      end
      for (int s = 0; s < 4; s++) begin
        if (u_original.stage_valid[s] && u_original.stage_beat[s].symbol == 4'd13) begin
          assert (u_original.stage_beat[s].zero);
        end
      end
      for (int j = 0; j < 6; j++) begin
        if (3'(j) < u_original.fifo_count && u_original.fifo[j].symbol == 4'd13) begin
          assert (u_original.fifo[j].data == 128'd0);
        end
      end

      // Slot end and slot count around the last beat of symbol 13
      if (u_original.slot_end) begin
        assert (read_last && read_symbol == 4'd13);
        assert (u_original.clamp_seen == 3'd0);
        assert (!u_original.slot_sent);
      end
      if (u_original.slot_sent) begin
        assert ((read_last && read_symbol == 4'd13) || read_symbol == 4'd0);
      end

      // Core reset in progress
      if (reset_run != 5'd0) begin
        assert (!u_original.active);
        assert (u_original.stage_valid == '0);
        assert (u_original.fifo_count == 3'd0);
        assert (!u_original.skid_valid);
        assert (!u_original.fe_valid);
        assert (!u_original.slot_sent);
        assert (u_original.clamp_seen == 3'd0);
        assert (!u_original.slot_end);
        assert (!u_original.slot_clamp);
        assert (!u_original.slot_pending);
        assert (expected_symbol == 4'd0);
        assert (read_symbol == 4'd13 && read_last);
      end
    end
  end

  // ==========================================================================
  // Induction strengthening, clamp record
  // ==========================================================================

  logic same_record;

  assign same_record = (u_original.slot_clamp == u_mutant.slot_clamp)
                     & (u_original.slot_pending == u_mutant.slot_pending);

  always_comb begin
    if (started) begin
`ifdef CLAMP_SEEN
      // The mutant's group flags load in the first cycle of a reset, and the
      // empty FIFO clears them in the second.
      assert (same_record);
      if (u_original.clamp_seen != u_mutant.clamp_seen) begin
        assert (reset_run == 5'd1);
      end
`elsif SLOT_END_SYMBOL
      // From the read of the last beat of symbol 12 to that of symbol 13 the
      // mutant's pending flag holds the slot's record, which symbol 13 no
      // longer changes, and its record starts empty.
      if (u_mutant.slot_end) begin
        assert (read_last && read_symbol == 4'd12);
      end
      if ((!u_mutant.slot_end && read_symbol == 4'd12 && read_last) || (read_symbol == 4'd13 && !read_last)) begin
        assert (!u_mutant.slot_clamp);
        assert (u_mutant.slot_pending == u_original.slot_clamp);
        assert (u_original.clamp_seen == 3'd0);
        assert (!u_original.slot_sent);
        assert (!skid_slot_last && !output_slot_last);
      end
      else if (u_original.slot_end) begin
        assert (!u_mutant.slot_clamp);
        assert (u_mutant.slot_pending == u_original.slot_clamp);
      end
      else begin
        assert (same_record);
      end
`elsif SLOT_END_READ
      // The mutant passes the record on one cycle early, without the last
      // beat's flags, which are zero.
      if (u_original.slot_end) begin
        assert (!u_mutant.slot_clamp);
        assert (u_mutant.slot_pending == u_original.slot_clamp);
      end
      else begin
        assert (same_record);
      end
`elsif PENDING_RESET
      // After a reset the mutant's pending flag may differ until the next
      // slot end, which comes before any slot count.
      assert (u_original.slot_clamp == u_mutant.slot_clamp);
      if (u_original.slot_pending != u_mutant.slot_pending) begin
        assert (!u_original.slot_sent);
        assert (u_original.slot_end || (!skid_slot_last && !output_slot_last));
      end
`else
      assert (same_record);
`endif
    end
  end

endmodule
