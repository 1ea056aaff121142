// ============================================================================
// dmrs_mask_proof.sv  Mapper against its DMRS-mask mutant
// ============================================================================

module dmrs_mask_proof (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         slot_open,
  input  logic         slot_valid,
  input  logic         slot_malformed,
  input  logic [4:0]   slot_number,
  input  logic [7:0]   slot_prbs,
  input  logic [7:0]   slot_alloc_first,
  input  logic [7:0]   slot_alloc_end,
  input  logic [7:0]   slot_pscch_end,
  input  logic         slot_pscch_3sym,
  input  logic [13:0]  slot_dmrs_mask,
  input  logic [1:0]   slot_mod_order,
  input  logic         slot_psfch,
  input  logic [15:0]  slot_pssch_id,
  input  logic [15:0]  slot_pscch_id,
  input  logic [4:0]   slot_out_shift,
  input  logic [4:0]   slot_psfch_out_shift,
  input  logic         coded_valid,
  input  logic [63:0]  coded_data,
  input  logic         coded_void,
  input  logic         coded_end,
  input  logic         psfch_valid,
  input  logic [7:0]   psfch_prb,
  input  logic [4:0]   psfch_group,
  input  logic [3:0]   psfch_shift,
  input  logic         psfch_done,
  input  logic         buffer_grant,
  input  logic         grant_buffer,
  input  logic         queue_ready
);

  logic           original_slot_take;
  logic           original_coded_take;
  logic           original_psfch_take;
  logic [3:0]     original_map_symbol;
  logic           original_map_started;
  logic           original_map_waiting;
  logic           original_map_tail;
  logic           original_map_active;
  logic           original_buffer_request;
  logic           original_write_valid;
  logic [8:0]     original_write_group;
  logic [127:0]   original_write_data;
  logic           original_symbol_done;
  logic [7:0]     original_symbol_prbs;
  logic           original_queue_push;
  logic [3:0]     original_queue_symbol;
  logic [1:0]     original_queue_kind;
  logic           original_queue_buffer;
  logic           original_queue_release;
  logic           original_queue_long_prefix;
  logic [4:0]     original_queue_out_shift;
  logic           original_busy;

  logic           mutant_slot_take;
  logic           mutant_coded_take;
  logic           mutant_psfch_take;
  logic [3:0]     mutant_map_symbol;
  logic           mutant_map_started;
  logic           mutant_map_waiting;
  logic           mutant_map_tail;
  logic           mutant_map_active;
  logic           mutant_buffer_request;
  logic           mutant_write_valid;
  logic [8:0]     mutant_write_group;
  logic [127:0]   mutant_write_data;
  logic           mutant_symbol_done;
  logic [7:0]     mutant_symbol_prbs;
  logic           mutant_queue_push;
  logic [3:0]     mutant_queue_symbol;
  logic [1:0]     mutant_queue_kind;
  logic           mutant_queue_buffer;
  logic           mutant_queue_release;
  logic           mutant_queue_long_prefix;
  logic [4:0]     mutant_queue_out_shift;
  logic           mutant_busy;

  // Mapper states
  localparam logic [3:0] CONTROL_IDLE   = 4'd0;
  localparam logic [3:0] CONTROL_GUARDS = 4'd1;
  localparam logic [3:0] CONTROL_ROLE   = 4'd2;
  localparam logic [3:0] CONTROL_GUARD  = 4'd3;
  localparam logic [3:0] CONTROL_SETUP  = 4'd4;
  localparam logic [3:0] CONTROL_WALK   = 4'd8;

  // The intake changes its mask only while the mapper cannot read it
  // (dmrs_hold_lemma.sv proves this on the intake and the mapper).
  logic held;

  assign held = (u_original.state != CONTROL_IDLE) & (u_original.state != CONTROL_GUARDS)
              & !u_original.malformed & (u_original.symbol <= 4'd12);

  always_comb begin
    if (held) begin
      assume (slot_dmrs_mask == u_original.dmrs_mask);
    end
  end

  // ==========================================================================
  // Mapper clock gate, as in the top
  // ==========================================================================

  logic mapper_clk;

  sltx_clock_gate u_gate_mapper (
    .clk       (clk),
    .enable    (original_busy | slot_open | rst),
    .scan_en   (scan_en),
    .gated_clk (mapper_clk)
  );

  // ==========================================================================
  // Original and mutant
  // ==========================================================================

  sltx_mapper u_original (
    .clk                (mapper_clk),
    .rst                (rst),
    .slot_valid         (slot_valid),
    .slot_take          (original_slot_take),
    .slot_malformed     (slot_malformed),
    .slot_number        (slot_number),
    .slot_prbs          (slot_prbs),
    .slot_alloc_first   (slot_alloc_first),
    .slot_alloc_end     (slot_alloc_end),
    .slot_pscch_end     (slot_pscch_end),
    .slot_pscch_3sym    (slot_pscch_3sym),
    .slot_dmrs_mask     (slot_dmrs_mask),
    .slot_mod_order     (slot_mod_order),
    .slot_psfch         (slot_psfch),
    .slot_pssch_id      (slot_pssch_id),
    .slot_pscch_id      (slot_pscch_id),
    .slot_out_shift     (slot_out_shift),
    .slot_psfch_out_shift (slot_psfch_out_shift),
    .coded_valid        (coded_valid),
    .coded_take         (original_coded_take),
    .coded_data         (coded_data),
    .coded_void         (coded_void),
    .coded_end          (coded_end),
    .psfch_valid        (psfch_valid),
    .psfch_take         (original_psfch_take),
    .psfch_prb          (psfch_prb),
    .psfch_group        (psfch_group),
    .psfch_shift        (psfch_shift),
    .psfch_done         (psfch_done),
    .map_symbol         (original_map_symbol),
    .map_started        (original_map_started),
    .map_waiting        (original_map_waiting),
    .map_tail           (original_map_tail),
    .map_active         (original_map_active),
    .buffer_request     (original_buffer_request),
    .buffer_grant       (buffer_grant),
    .grant_buffer       (grant_buffer),
    .write_valid        (original_write_valid),
    .write_group        (original_write_group),
    .write_data         (original_write_data),
    .symbol_done        (original_symbol_done),
    .symbol_prbs        (original_symbol_prbs),
    .queue_push         (original_queue_push),
    .queue_ready        (queue_ready),
    .queue_symbol       (original_queue_symbol),
    .queue_kind         (original_queue_kind),
    .queue_buffer       (original_queue_buffer),
    .queue_release      (original_queue_release),
    .queue_long_prefix  (original_queue_long_prefix),
    .queue_out_shift    (original_queue_out_shift),
    .busy               (original_busy)
  );

  sltx_mapper_mutant u_mutant (
    .clk                (mapper_clk),
    .rst                (rst),
    .slot_valid         (slot_valid),
    .slot_take          (mutant_slot_take),
    .slot_malformed     (slot_malformed),
    .slot_number        (slot_number),
    .slot_prbs          (slot_prbs),
    .slot_alloc_first   (slot_alloc_first),
    .slot_alloc_end     (slot_alloc_end),
    .slot_pscch_end     (slot_pscch_end),
    .slot_pscch_3sym    (slot_pscch_3sym),
    .slot_dmrs_mask     (slot_dmrs_mask),
    .slot_mod_order     (slot_mod_order),
    .slot_psfch         (slot_psfch),
    .slot_pssch_id      (slot_pssch_id),
    .slot_pscch_id      (slot_pscch_id),
    .slot_out_shift     (slot_out_shift),
    .slot_psfch_out_shift (slot_psfch_out_shift),
    .coded_valid        (coded_valid),
    .coded_take         (mutant_coded_take),
    .coded_data         (coded_data),
    .coded_void         (coded_void),
    .coded_end          (coded_end),
    .psfch_valid        (psfch_valid),
    .psfch_take         (mutant_psfch_take),
    .psfch_prb          (psfch_prb),
    .psfch_group        (psfch_group),
    .psfch_shift        (psfch_shift),
    .psfch_done         (psfch_done),
    .map_symbol         (mutant_map_symbol),
    .map_started        (mutant_map_started),
    .map_waiting        (mutant_map_waiting),
    .map_tail           (mutant_map_tail),
    .map_active         (mutant_map_active),
    .buffer_request     (mutant_buffer_request),
    .buffer_grant       (buffer_grant),
    .grant_buffer       (grant_buffer),
    .write_valid        (mutant_write_valid),
    .write_group        (mutant_write_group),
    .write_data         (mutant_write_data),
    .symbol_done        (mutant_symbol_done),
    .symbol_prbs        (mutant_symbol_prbs),
    .queue_push         (mutant_queue_push),
    .queue_ready        (queue_ready),
    .queue_symbol       (mutant_queue_symbol),
    .queue_kind         (mutant_queue_kind),
    .queue_buffer       (mutant_queue_buffer),
    .queue_release      (mutant_queue_release),
    .queue_long_prefix  (mutant_queue_long_prefix),
    .queue_out_shift    (mutant_queue_out_shift),
    .busy               (mutant_busy)
  );

  // ==========================================================================
  // Outputs of the two copies
  // ==========================================================================

  logic [174:0] original_outputs;
  logic [174:0] mutant_outputs;

  assign original_outputs = {
    original_slot_take, original_coded_take, original_psfch_take, original_map_symbol,
    original_map_started, original_map_waiting, original_map_tail, original_map_active,
    original_buffer_request, original_write_valid, original_write_group, original_write_data,
    original_symbol_done, original_symbol_prbs, original_queue_push, original_queue_symbol,
    original_queue_kind, original_queue_buffer, original_queue_release, original_queue_long_prefix,
    original_queue_out_shift, original_busy
  };

  assign mutant_outputs = {
    mutant_slot_take, mutant_coded_take, mutant_psfch_take, mutant_map_symbol, mutant_map_started,
    mutant_map_waiting, mutant_map_tail, mutant_map_active, mutant_buffer_request,
    mutant_write_valid, mutant_write_group, mutant_write_data, mutant_symbol_done,
    mutant_symbol_prbs, mutant_queue_push, mutant_queue_symbol, mutant_queue_kind,
    mutant_queue_buffer, mutant_queue_release, mutant_queue_long_prefix, mutant_queue_out_shift,
    mutant_busy
  };

  // ==========================================================================
  // Induction strengthening
  // ==========================================================================

  // Every register of the two copies agrees, the mask aside. The mask agrees
  // wherever the mapper can still read it, except in the cycle after the
  // take, in which the mutant has not loaded it yet.
  always_comb begin
    assert (u_original.alloc_end == u_mutant.alloc_end);
    assert (u_original.alloc_first == u_mutant.alloc_first);
    assert (u_original.buffer_request == u_mutant.buffer_request);
    assert (u_original.chunk == u_mutant.chunk);
    assert (u_original.entry_group == u_mutant.entry_group);
    assert (u_original.entry_prb == u_mutant.entry_prb);
    assert (u_original.entry_shift == u_mutant.entry_shift);
    assert (u_original.entry_valid == u_mutant.entry_valid);
    assert (u_original.first_group == u_mutant.first_group);
    assert (u_original.granted_buffer == u_mutant.granted_buffer);
    assert (u_original.group_advance == u_mutant.group_advance);
    assert (u_original.group_high_prb == u_mutant.group_high_prb);
    assert (u_original.group_pair == u_mutant.group_pair);
    assert (u_original.group_kind == u_mutant.group_kind);
    assert (u_original.group_last == u_mutant.group_last);
    assert (u_original.group_low_prb == u_mutant.group_low_prb);
    assert (u_original.group_need == u_mutant.group_need);
    assert (u_original.group_number == u_mutant.group_number);
    assert (u_original.group_offset == u_mutant.group_offset);
    assert (u_original.group_split == u_mutant.group_split);
    assert (u_original.group_valid == u_mutant.group_valid);
    assert (u_original.groups == u_mutant.groups);
    assert (u_original.high_pair == u_mutant.high_pair);
    assert (u_original.high_prb == u_mutant.high_prb);
    assert (u_original.lane_void == u_mutant.lane_void);
    assert (u_original.malformed == u_mutant.malformed);
    assert (u_original.map_started == u_mutant.map_started);
    assert (u_original.map_symbol == u_mutant.map_symbol);
    assert (u_original.map_waiting == u_mutant.map_waiting);
    assert (u_original.mapping == u_mutant.mapping);
    assert (u_original.mod_order == u_mutant.mod_order);
    assert (u_original.multiplier == u_mutant.multiplier);
    assert (u_original.next_group == u_mutant.next_group);
    assert (u_original.odd == u_mutant.odd);
    assert (u_original.out_shift == u_mutant.out_shift);
    assert (u_original.prbs == u_mutant.prbs);
    assert (u_original.pre_advance == u_mutant.pre_advance);
    assert (u_original.pre_high_prb == u_mutant.pre_high_prb);
    assert (u_original.pre_pair == u_mutant.pre_pair);
    assert (u_original.pre_kind == u_mutant.pre_kind);
    assert (u_original.pre_last == u_mutant.pre_last);
    assert (u_original.pre_need == u_mutant.pre_need);
    assert (u_original.pre_number == u_mutant.pre_number);
    assert (u_original.pre_offset == u_mutant.pre_offset);
    assert (u_original.pre_split == u_mutant.pre_split);
    assert (u_original.pre_valid == u_mutant.pre_valid);
    assert (u_original.pscch_3sym == u_mutant.pscch_3sym);
    assert (u_original.pscch_end == u_mutant.pscch_end);
    assert (u_original.pscch_id == u_mutant.pscch_id);
    assert (u_original.pscch_product == u_mutant.pscch_product);
    assert (u_original.psfch_out_shift == u_mutant.psfch_out_shift);
    assert (u_original.psfch_slot == u_mutant.psfch_slot);
    assert (u_original.pssch_id == u_mutant.pssch_id);
    assert (u_original.pssch_product == u_mutant.pssch_product);
    assert (u_original.queue_buffer == u_mutant.queue_buffer);
    assert (u_original.queue_kind == u_mutant.queue_kind);
    assert (u_original.queue_long_prefix == u_mutant.queue_long_prefix);
    assert (u_original.queue_out_shift == u_mutant.queue_out_shift);
    assert (u_original.queue_push == u_mutant.queue_push);
    assert (u_original.queue_release == u_mutant.queue_release);
    assert (u_original.queue_symbol == u_mutant.queue_symbol);
    assert (u_original.remaining == u_mutant.remaining);
    assert (u_original.setup_step == u_mutant.setup_step);
    assert (u_original.slot_index == u_mutant.slot_index);
    assert (u_original.stage1_group == u_mutant.stage1_group);
    assert (u_original.stage1_kind == u_mutant.stage1_kind);
    assert (u_original.stage1_last == u_mutant.stage1_last);
    assert (u_original.stage1_offset == u_mutant.stage1_offset);
    assert (u_original.stage1_order == u_mutant.stage1_order);
    assert (u_original.stage1_pscch_bits == u_mutant.stage1_pscch_bits);
    assert (u_original.stage1_pssch_bits == u_mutant.stage1_pssch_bits);
    assert (u_original.stage1_sequence_group == u_mutant.stage1_sequence_group);
    assert (u_original.stage1_sequence_pair == u_mutant.stage1_sequence_pair);
    assert (u_original.stage1_sequence_shift == u_mutant.stage1_sequence_shift);
    assert (u_original.stage1_valid == u_mutant.stage1_valid);
    assert (u_original.stage2_dmrs == u_mutant.stage2_dmrs);
    assert (u_original.stage2_group == u_mutant.stage2_group);
    assert (u_original.stage2_kind == u_mutant.stage2_kind);
    assert (u_original.stage2_last == u_mutant.stage2_last);
    assert (u_original.stage2_valid == u_mutant.stage2_valid);
    assert (u_original.state == u_mutant.state);
    assert (u_original.symbol == u_mutant.symbol);
    assert (u_original.symbol_dmrs == u_mutant.symbol_dmrs);
    assert (u_original.symbol_done == u_mutant.symbol_done);
    assert (u_original.symbol_prbs == u_mutant.symbol_prbs);
    assert (u_original.symbol_pscch == u_mutant.symbol_pscch);
    assert (u_original.symbol_psfch == u_mutant.symbol_psfch);
    assert (u_original.u_bit_window.chunk == u_mutant.u_bit_window.chunk);
    assert (u_original.u_bit_window.end_seen == u_mutant.u_bit_window.end_seen);
    assert (u_original.u_bit_window.lane_void == u_mutant.u_bit_window.lane_void);
    assert (u_original.u_bit_window.need == u_mutant.u_bit_window.need);
    assert (u_original.u_bit_window.next_need == u_mutant.u_bit_window.next_need);
    assert (u_original.u_bit_window.pointer == u_mutant.u_bit_window.pointer);
    assert (u_original.u_bit_window.reach == u_mutant.u_bit_window.reach);
    assert (u_original.u_bit_window.word == u_mutant.u_bit_window.word);
    assert (u_original.u_bit_window.word_valid == u_mutant.u_bit_window.word_valid);
    assert (u_original.u_bit_window.word_void == u_mutant.u_bit_window.word_void);
    assert (u_original.u_modulator.chunk == u_mutant.u_modulator.chunk);
    assert (u_original.u_modulator.offset == u_mutant.u_modulator.offset);
    assert (u_original.u_modulator.order == u_mutant.u_modulator.order);
    assert (u_original.u_modulator.re_bits == u_mutant.u_modulator.re_bits);
    assert (u_original.u_modulator.re_order == u_mutant.u_modulator.re_order);
    assert (u_original.u_pscch_gold.x1 == u_mutant.u_pscch_gold.x1);
    assert (u_original.u_pscch_gold.x2 == u_mutant.u_pscch_gold.x2);
    assert (u_original.u_psfch_sequence.group == u_mutant.u_psfch_sequence.group);
    assert (u_original.u_psfch_sequence.index == u_mutant.u_psfch_sequence.index);
    assert (u_original.u_psfch_sequence.phase == u_mutant.u_psfch_sequence.phase);
    assert (u_original.u_psfch_sequence.shift == u_mutant.u_psfch_sequence.shift);
    assert (u_original.u_pssch_gold.x1 == u_mutant.u_pssch_gold.x1);
    assert (u_original.u_pssch_gold.x2 == u_mutant.u_pssch_gold.x2);
    assert (u_original.walking == u_mutant.walking);
    assert (u_original.write_data == u_mutant.write_data);
    assert (u_original.write_group == u_mutant.write_group);
    assert (u_original.write_last == u_mutant.write_last);
    assert (u_original.write_valid == u_mutant.write_valid);
    assert (u_original.written == u_mutant.written);
    if (u_original.state != CONTROL_IDLE && u_original.state != CONTROL_GUARDS) begin
      assert (!u_original.malformed);
      assert (u_original.symbol <= 4'd14);
    end
    if (u_original.state == CONTROL_GUARD) begin
      assert (u_original.symbol <= 4'd13);
    end
    if (u_original.state >= CONTROL_SETUP && u_original.state <= CONTROL_WALK) begin
      assert (u_original.symbol <= 4'd12);
    end
    if (held && !(u_original.state == CONTROL_ROLE && u_original.symbol == 4'd1)) begin
      assert (u_original.dmrs_mask == u_mutant.dmrs_mask);
    end
  end

  // ==========================================================================
  // Every output in every step
  // ==========================================================================

  always_comb begin
    assert (original_outputs == mutant_outputs);
  end

endmodule
