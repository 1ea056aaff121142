// ============================================================================
// psfch_shift_proof.sv  Mapper, grid and readout against the live-shift mutant
// ============================================================================

module psfch_shift_proof
  import sltx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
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
  input  logic         start_ready,
  input  logic         done,
  input  logic         done_buffer,
  input  logic [4:0]   done_exponent,
  input  logic         engine_ending,
  input  logic [511:0] bank_data,
  input  logic         fe_ready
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
  logic           original_buffer_grant;
  logic           original_grant_buffer;
  logic           original_map_write_valid;
  logic [8:0]     original_map_write_group;
  logic [127:0]   original_map_write_data;
  logic           original_symbol_done;
  logic [7:0]     original_symbol_prbs;
  logic           original_queue_push;
  logic           original_queue_ready;
  logic [3:0]     original_queue_symbol;
  logic [1:0]     original_queue_kind;
  logic           original_queue_buffer;
  logic           original_queue_release;
  logic           original_queue_long_prefix;
  logic [4:0]     original_queue_out_shift;
  logic           original_mapper_busy;
  logic [3:0]     original_mapper_enable;
  logic [7:0]     original_mapper_row;
  logic [255:0]   original_mapper_data;
  logic           original_start_valid;
  logic           original_start_buffer;
  logic [7:0]     original_start_prbs;
  logic           original_entry_valid;
  logic [3:0]     original_entry_symbol;
  logic [1:0]     original_entry_kind;
  logic           original_entry_buffer;
  logic           original_entry_release;
  logic           original_entry_long_prefix;
  logic [4:0]     original_entry_out_shift;
  logic           original_entry_pop;
  logic [1:0]     original_buffer_ready;
  logic [9:0]     original_buffer_exponent;
  logic           original_release_valid;
  logic           original_release_buffer;
  logic [3:0]     original_bank_owner;
  logic           original_grid_busy;
  logic           original_readout_read_valid;
  logic           original_readout_read_buffer;
  logic [31:0]    original_readout_read_row;
  logic           original_fe_valid;
  logic [127:0]   original_fe_data;
  logic           original_fe_sop;
  logic [3:0]     original_fe_symbol;
  logic [15:0]    original_slot_count;
  logic           original_readout_busy;

  logic           mutant_slot_take;
  logic           mutant_coded_take;
  logic           mutant_psfch_take;
  logic [3:0]     mutant_map_symbol;
  logic           mutant_map_started;
  logic           mutant_map_waiting;
  logic           mutant_map_tail;
  logic           mutant_map_active;
  logic           mutant_buffer_request;
  logic           mutant_buffer_grant;
  logic           mutant_grant_buffer;
  logic           mutant_map_write_valid;
  logic [8:0]     mutant_map_write_group;
  logic [127:0]   mutant_map_write_data;
  logic           mutant_symbol_done;
  logic [7:0]     mutant_symbol_prbs;
  logic           mutant_queue_push;
  logic           mutant_queue_ready;
  logic [3:0]     mutant_queue_symbol;
  logic [1:0]     mutant_queue_kind;
  logic           mutant_queue_buffer;
  logic           mutant_queue_release;
  logic           mutant_queue_long_prefix;
  logic [4:0]     mutant_queue_out_shift;
  logic           mutant_mapper_busy;
  logic [3:0]     mutant_mapper_enable;
  logic [7:0]     mutant_mapper_row;
  logic [255:0]   mutant_mapper_data;
  logic           mutant_start_valid;
  logic           mutant_start_buffer;
  logic [7:0]     mutant_start_prbs;
  logic           mutant_entry_valid;
  logic [3:0]     mutant_entry_symbol;
  logic [1:0]     mutant_entry_kind;
  logic           mutant_entry_buffer;
  logic           mutant_entry_release;
  logic           mutant_entry_long_prefix;
  logic [4:0]     mutant_entry_out_shift;
  logic           mutant_entry_pop;
  logic [1:0]     mutant_buffer_ready;
  logic [9:0]     mutant_buffer_exponent;
  logic           mutant_release_valid;
  logic           mutant_release_buffer;
  logic [3:0]     mutant_bank_owner;
  logic           mutant_grid_busy;
  logic           mutant_readout_read_valid;
  logic           mutant_readout_read_buffer;
  logic [31:0]    mutant_readout_read_row;
  logic           mutant_fe_valid;
  logic [127:0]   mutant_fe_data;
  logic           mutant_fe_sop;
  logic [3:0]     mutant_fe_symbol;
  logic [15:0]    mutant_slot_count;
  logic           mutant_readout_busy;

  // ==========================================================================
  // Start, reset and the slot's PSFCH_SHIFT
  // ==========================================================================

  // Both copies start from one free state, as one block would, and reset is
  // asserted until the first clk edge.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // The intake changes PSFCH_SHIFT only while the mapper cannot read it
  // (psfch_shift_lemma.sv proves this on the intake and the mapper).
  localparam logic [3:0] CONTROL_IDLE   = 4'd0;
  localparam logic [3:0] CONTROL_GUARDS = 4'd1;
  localparam logic [3:0] CONTROL_GUARD  = 4'd3;
  localparam logic [3:0] CONTROL_SETUP  = 4'd4;
  localparam logic [3:0] CONTROL_WALK   = 4'd8;

  logic held;

  assign held = (u_original.state != CONTROL_IDLE) & (u_original.state != CONTROL_GUARDS)
              & !u_original.malformed & (u_original.symbol <= 4'd12);

  always_comb begin
    if (started && held) begin
      assume (slot_psfch_out_shift == u_original.psfch_out_shift);
    end
  end

  // ==========================================================================
  // Clock gates, as in the top
  // ==========================================================================

  // The original's enables drive the gates of both copies. The mutant's
  // enables are outputs below, so a difference there fails the proof.
  logic mapper_clk;
  logic readout_clk;

  sltx_clock_gate u_gate_mapper (
    .clk       (clk),
    .enable    (original_mapper_busy | slot_open | rst),
    .scan_en   (scan_en),
    .gated_clk (mapper_clk)
  );

  sltx_clock_gate u_gate_readout (
    .clk       (clk),
    .enable    (original_readout_busy | original_entry_valid | rst | rst_early),
    .scan_en   (scan_en),
    .gated_clk (readout_clk)
  );

  // ==========================================================================
  // Original mapper, grid control and readout
  // ==========================================================================

  sltx_mapper u_original (
    .clk                  (mapper_clk),
    .rst                  (rst),
    .slot_valid           (slot_valid),
    .slot_take            (original_slot_take),
    .slot_malformed       (slot_malformed),
    .slot_number          (slot_number),
    .slot_prbs            (slot_prbs),
    .slot_alloc_first     (slot_alloc_first),
    .slot_alloc_end       (slot_alloc_end),
    .slot_pscch_end       (slot_pscch_end),
    .slot_pscch_3sym      (slot_pscch_3sym),
    .slot_dmrs_mask       (slot_dmrs_mask),
    .slot_mod_order       (slot_mod_order),
    .slot_psfch           (slot_psfch),
    .slot_pssch_id        (slot_pssch_id),
    .slot_pscch_id        (slot_pscch_id),
    .slot_out_shift       (slot_out_shift),
    .slot_psfch_out_shift (slot_psfch_out_shift),
    .coded_valid          (coded_valid),
    .coded_take           (original_coded_take),
    .coded_data           (coded_data),
    .coded_void           (coded_void),
    .coded_end            (coded_end),
    .psfch_valid          (psfch_valid),
    .psfch_take           (original_psfch_take),
    .psfch_prb            (psfch_prb),
    .psfch_group          (psfch_group),
    .psfch_shift          (psfch_shift),
    .psfch_done           (psfch_done),
    .map_symbol           (original_map_symbol),
    .map_started          (original_map_started),
    .map_waiting          (original_map_waiting),
    .map_tail             (original_map_tail),
    .map_active           (original_map_active),
    .buffer_request       (original_buffer_request),
    .buffer_grant         (original_buffer_grant),
    .grant_buffer         (original_grant_buffer),
    .write_valid          (original_map_write_valid),
    .write_group          (original_map_write_group),
    .write_data           (original_map_write_data),
    .symbol_done          (original_symbol_done),
    .symbol_prbs          (original_symbol_prbs),
    .queue_push           (original_queue_push),
    .queue_ready          (original_queue_ready),
    .queue_symbol         (original_queue_symbol),
    .queue_kind           (original_queue_kind),
    .queue_buffer         (original_queue_buffer),
    .queue_release        (original_queue_release),
    .queue_long_prefix    (original_queue_long_prefix),
    .queue_out_shift      (original_queue_out_shift),
    .busy                 (original_mapper_busy)
  );

  sltx_grid_ctrl u_original_grid (
    .clk               (clk),
    .rst               (rst),
    .buffer_request    (original_buffer_request),
    .buffer_grant      (original_buffer_grant),
    .grant_buffer      (original_grant_buffer),
    .symbol_done       (original_symbol_done),
    .symbol_prbs       (original_symbol_prbs),
    .write_valid       (original_map_write_valid),
    .write_group       (original_map_write_group),
    .write_data        (original_map_write_data),
    .mapper_enable     (original_mapper_enable),
    .mapper_row        (original_mapper_row),
    .mapper_data       (original_mapper_data),
    .queue_push        (original_queue_push),
    .queue_ready       (original_queue_ready),
    .queue_symbol      (original_queue_symbol),
    .queue_kind        (original_queue_kind),
    .queue_buffer      (original_queue_buffer),
    .queue_release     (original_queue_release),
    .queue_long_prefix (original_queue_long_prefix),
    .queue_out_shift   (original_queue_out_shift),
    .start_valid       (original_start_valid),
    .start_ready       (start_ready),
    .start_buffer      (original_start_buffer),
    .start_prbs        (original_start_prbs),
    .done              (done),
    .done_buffer       (done_buffer),
    .done_exponent     (done_exponent),
    .engine_ending     (engine_ending),
    .entry_valid       (original_entry_valid),
    .entry_symbol      (original_entry_symbol),
    .entry_kind        (original_entry_kind),
    .entry_buffer      (original_entry_buffer),
    .entry_release     (original_entry_release),
    .entry_long_prefix (original_entry_long_prefix),
    .entry_out_shift   (original_entry_out_shift),
    .entry_pop         (original_entry_pop),
    .buffer_ready      (original_buffer_ready),
    .buffer_exponent   (original_buffer_exponent),
    .release_valid     (original_release_valid),
    .release_buffer    (original_release_buffer),
    .bank_owner        (original_bank_owner),
    .busy              (original_grid_busy)
  );

  sltx_readout u_original_readout (
    .clk               (readout_clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .entry_valid       (original_entry_valid),
    .entry_symbol      (original_entry_symbol),
    .entry_kind        (original_entry_kind),
    .entry_buffer      (original_entry_buffer),
    .entry_release     (original_entry_release),
    .entry_long_prefix (original_entry_long_prefix),
    .entry_out_shift   (original_entry_out_shift),
    .entry_pop         (original_entry_pop),
    .buffer_ready      (original_buffer_ready),
    .buffer_exponent   (original_buffer_exponent),
    .release_valid     (original_release_valid),
    .release_buffer    (original_release_buffer),
    .read_valid        (original_readout_read_valid),
    .read_buffer       (original_readout_read_buffer),
    .read_row          (original_readout_read_row),
    .bank_data         (bank_data),
    .fe_valid          (original_fe_valid),
    .fe_ready          (fe_ready),
    .fe_data           (original_fe_data),
    .fe_sop            (original_fe_sop),
    .fe_symbol         (original_fe_symbol),
    .slot_count        (original_slot_count),
    .busy              (original_readout_busy)
  );

  // ==========================================================================
  // Mutant mapper, grid control and readout
  // ==========================================================================

  sltx_mapper_mutant u_mutant (
    .clk                  (mapper_clk),
    .rst                  (rst),
    .slot_valid           (slot_valid),
    .slot_take            (mutant_slot_take),
    .slot_malformed       (slot_malformed),
    .slot_number          (slot_number),
    .slot_prbs            (slot_prbs),
    .slot_alloc_first     (slot_alloc_first),
    .slot_alloc_end       (slot_alloc_end),
    .slot_pscch_end       (slot_pscch_end),
    .slot_pscch_3sym      (slot_pscch_3sym),
    .slot_dmrs_mask       (slot_dmrs_mask),
    .slot_mod_order       (slot_mod_order),
    .slot_psfch           (slot_psfch),
    .slot_pssch_id        (slot_pssch_id),
    .slot_pscch_id        (slot_pscch_id),
    .slot_out_shift       (slot_out_shift),
    .slot_psfch_out_shift (slot_psfch_out_shift),
    .coded_valid          (coded_valid),
    .coded_take           (mutant_coded_take),
    .coded_data           (coded_data),
    .coded_void           (coded_void),
    .coded_end            (coded_end),
    .psfch_valid          (psfch_valid),
    .psfch_take           (mutant_psfch_take),
    .psfch_prb            (psfch_prb),
    .psfch_group          (psfch_group),
    .psfch_shift          (psfch_shift),
    .psfch_done           (psfch_done),
    .map_symbol           (mutant_map_symbol),
    .map_started          (mutant_map_started),
    .map_waiting          (mutant_map_waiting),
    .map_tail             (mutant_map_tail),
    .map_active           (mutant_map_active),
    .buffer_request       (mutant_buffer_request),
    .buffer_grant         (mutant_buffer_grant),
    .grant_buffer         (mutant_grant_buffer),
    .write_valid          (mutant_map_write_valid),
    .write_group          (mutant_map_write_group),
    .write_data           (mutant_map_write_data),
    .symbol_done          (mutant_symbol_done),
    .symbol_prbs          (mutant_symbol_prbs),
    .queue_push           (mutant_queue_push),
    .queue_ready          (mutant_queue_ready),
    .queue_symbol         (mutant_queue_symbol),
    .queue_kind           (mutant_queue_kind),
    .queue_buffer         (mutant_queue_buffer),
    .queue_release        (mutant_queue_release),
    .queue_long_prefix    (mutant_queue_long_prefix),
    .queue_out_shift      (mutant_queue_out_shift),
    .busy                 (mutant_mapper_busy)
  );

  sltx_grid_ctrl u_mutant_grid (
    .clk               (clk),
    .rst               (rst),
    .buffer_request    (mutant_buffer_request),
    .buffer_grant      (mutant_buffer_grant),
    .grant_buffer      (mutant_grant_buffer),
    .symbol_done       (mutant_symbol_done),
    .symbol_prbs       (mutant_symbol_prbs),
    .write_valid       (mutant_map_write_valid),
    .write_group       (mutant_map_write_group),
    .write_data        (mutant_map_write_data),
    .mapper_enable     (mutant_mapper_enable),
    .mapper_row        (mutant_mapper_row),
    .mapper_data       (mutant_mapper_data),
    .queue_push        (mutant_queue_push),
    .queue_ready       (mutant_queue_ready),
    .queue_symbol      (mutant_queue_symbol),
    .queue_kind        (mutant_queue_kind),
    .queue_buffer      (mutant_queue_buffer),
    .queue_release     (mutant_queue_release),
    .queue_long_prefix (mutant_queue_long_prefix),
    .queue_out_shift   (mutant_queue_out_shift),
    .start_valid       (mutant_start_valid),
    .start_ready       (start_ready),
    .start_buffer      (mutant_start_buffer),
    .start_prbs        (mutant_start_prbs),
    .done              (done),
    .done_buffer       (done_buffer),
    .done_exponent     (done_exponent),
    .engine_ending     (engine_ending),
    .entry_valid       (mutant_entry_valid),
    .entry_symbol      (mutant_entry_symbol),
    .entry_kind        (mutant_entry_kind),
    .entry_buffer      (mutant_entry_buffer),
    .entry_release     (mutant_entry_release),
    .entry_long_prefix (mutant_entry_long_prefix),
    .entry_out_shift   (mutant_entry_out_shift),
    .entry_pop         (mutant_entry_pop),
    .buffer_ready      (mutant_buffer_ready),
    .buffer_exponent   (mutant_buffer_exponent),
    .release_valid     (mutant_release_valid),
    .release_buffer    (mutant_release_buffer),
    .bank_owner        (mutant_bank_owner),
    .busy              (mutant_grid_busy)
  );

  sltx_readout u_mutant_readout (
    .clk               (readout_clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .entry_valid       (mutant_entry_valid),
    .entry_symbol      (mutant_entry_symbol),
    .entry_kind        (mutant_entry_kind),
    .entry_buffer      (mutant_entry_buffer),
    .entry_release     (mutant_entry_release),
    .entry_long_prefix (mutant_entry_long_prefix),
    .entry_out_shift   (mutant_entry_out_shift),
    .entry_pop         (mutant_entry_pop),
    .buffer_ready      (mutant_buffer_ready),
    .buffer_exponent   (mutant_buffer_exponent),
    .release_valid     (mutant_release_valid),
    .release_buffer    (mutant_release_buffer),
    .read_valid        (mutant_readout_read_valid),
    .read_buffer       (mutant_readout_read_buffer),
    .read_row          (mutant_readout_read_row),
    .bank_data         (bank_data),
    .fe_valid          (mutant_fe_valid),
    .fe_ready          (fe_ready),
    .fe_data           (mutant_fe_data),
    .fe_sop            (mutant_fe_sop),
    .fe_symbol         (mutant_fe_symbol),
    .slot_count        (mutant_slot_count),
    .busy              (mutant_readout_busy)
  );

  // ==========================================================================
  // Outputs to the rest of the block
  // ==========================================================================

  // The intake, engine, banks, registers and front end see the three units
  // only through these signals, so while they agree both blocks give the
  // free inputs above the same values.
  logic [480:0] original_outputs;
  logic [480:0] mutant_outputs;

  assign original_outputs = {
    original_slot_take, original_coded_take, original_psfch_take, original_map_symbol,
    original_map_started, original_map_waiting, original_map_tail, original_map_active,
    original_mapper_busy, original_mapper_enable, original_mapper_row, original_mapper_data,
    original_start_valid, original_start_buffer, original_start_prbs, original_bank_owner,
    original_grid_busy, original_readout_read_valid, original_readout_read_buffer,
    original_readout_read_row, original_fe_valid, original_fe_data, original_fe_sop,
    original_fe_symbol, original_slot_count, original_readout_busy, original_entry_valid
  };

  assign mutant_outputs = {
    mutant_slot_take, mutant_coded_take, mutant_psfch_take, mutant_map_symbol, mutant_map_started,
    mutant_map_waiting, mutant_map_tail, mutant_map_active, mutant_mapper_busy,
    mutant_mapper_enable, mutant_mapper_row, mutant_mapper_data, mutant_start_valid,
    mutant_start_buffer, mutant_start_prbs, mutant_bank_owner, mutant_grid_busy,
    mutant_readout_read_valid, mutant_readout_read_buffer, mutant_readout_read_row, mutant_fe_valid,
    mutant_fe_data, mutant_fe_sop, mutant_fe_symbol, mutant_slot_count, mutant_readout_busy,
    mutant_entry_valid
  };

  always_comb begin
    assert (original_outputs == mutant_outputs);
  end

  // ==========================================================================
  // Induction strengthening
  // ==========================================================================

  // Every register pair is assumed equal before the first edge. After it,
  // every pair agrees except the output shifts of guards, which both copies
  // send as zeros: the mapper's and the queue's shift of a guard entry, the
  // readout's shift of a guard symbol, the shift of a beat marked zero, and
  // the shift of a FIFO beat whose samples are zero.
`define SAME(original, mutant) \
  if (!started) assume (original == mutant); \
  else assert (original == mutant);
`define SAME_UNLESS(original, mutant, free) \
  if (!started) assume (original == mutant); \
  else if (!(free)) assert (original == mutant);

  // Mapper
  always_comb begin
    `SAME(u_original.alloc_end, u_mutant.alloc_end)
    `SAME(u_original.alloc_first, u_mutant.alloc_first)
    `SAME(u_original.buffer_request, u_mutant.buffer_request)
    `SAME(u_original.dmrs_mask, u_mutant.dmrs_mask)
    `SAME(u_original.entry_group, u_mutant.entry_group)
    `SAME(u_original.entry_prb, u_mutant.entry_prb)
    `SAME(u_original.entry_shift, u_mutant.entry_shift)
    `SAME(u_original.entry_valid, u_mutant.entry_valid)
    `SAME(u_original.first_group, u_mutant.first_group)
    `SAME(u_original.granted_buffer, u_mutant.granted_buffer)
    `SAME(u_original.group_advance, u_mutant.group_advance)
    `SAME(u_original.group_high_prb, u_mutant.group_high_prb)
    `SAME(u_original.group_pair, u_mutant.group_pair)
    `SAME(u_original.group_kind, u_mutant.group_kind)
    `SAME(u_original.group_last, u_mutant.group_last)
    `SAME(u_original.group_low_prb, u_mutant.group_low_prb)
    `SAME(u_original.group_need, u_mutant.group_need)
    `SAME(u_original.group_number, u_mutant.group_number)
    `SAME(u_original.group_offset, u_mutant.group_offset)
    `SAME(u_original.group_split, u_mutant.group_split)
    `SAME(u_original.group_valid, u_mutant.group_valid)
    `SAME(u_original.groups, u_mutant.groups)
    `SAME(u_original.high_pair, u_mutant.high_pair)
    `SAME(u_original.high_prb, u_mutant.high_prb)
    `SAME(u_original.malformed, u_mutant.malformed)
    `SAME(u_original.map_waiting, u_mutant.map_waiting)
    `SAME(u_original.mapping, u_mutant.mapping)
    `SAME(u_original.mod_order, u_mutant.mod_order)
    `SAME(u_original.multiplier, u_mutant.multiplier)
    `SAME(u_original.next_group, u_mutant.next_group)
    `SAME(u_original.odd, u_mutant.odd)
    `SAME(u_original.out_shift, u_mutant.out_shift)
    `SAME(u_original.prbs, u_mutant.prbs)
    `SAME(u_original.pre_advance, u_mutant.pre_advance)
    `SAME(u_original.pre_high_prb, u_mutant.pre_high_prb)
    `SAME(u_original.pre_pair, u_mutant.pre_pair)
    `SAME(u_original.pre_kind, u_mutant.pre_kind)
    `SAME(u_original.pre_last, u_mutant.pre_last)
    `SAME(u_original.pre_need, u_mutant.pre_need)
    `SAME(u_original.pre_number, u_mutant.pre_number)
    `SAME(u_original.pre_offset, u_mutant.pre_offset)
    `SAME(u_original.pre_split, u_mutant.pre_split)
    `SAME(u_original.pre_valid, u_mutant.pre_valid)
    `SAME(u_original.pscch_3sym, u_mutant.pscch_3sym)
    `SAME(u_original.pscch_end, u_mutant.pscch_end)
    `SAME(u_original.pscch_id, u_mutant.pscch_id)
    `SAME(u_original.pscch_product, u_mutant.pscch_product)
    `SAME(u_original.psfch_out_shift, u_mutant.psfch_out_shift)
    `SAME(u_original.psfch_slot, u_mutant.psfch_slot)
    `SAME(u_original.pssch_id, u_mutant.pssch_id)
    `SAME(u_original.pssch_product, u_mutant.pssch_product)
    `SAME(u_original.queue_buffer, u_mutant.queue_buffer)
    `SAME(u_original.queue_kind, u_mutant.queue_kind)
    `SAME(u_original.queue_long_prefix, u_mutant.queue_long_prefix)
    `SAME(u_original.queue_push, u_mutant.queue_push)
    `SAME(u_original.queue_release, u_mutant.queue_release)
    `SAME(u_original.queue_symbol, u_mutant.queue_symbol)
    `SAME(u_original.remaining, u_mutant.remaining)
    `SAME(u_original.setup_step, u_mutant.setup_step)
    `SAME(u_original.slot_index, u_mutant.slot_index)
    `SAME(u_original.stage1_group, u_mutant.stage1_group)
    `SAME(u_original.stage1_kind, u_mutant.stage1_kind)
    `SAME(u_original.stage1_last, u_mutant.stage1_last)
    `SAME(u_original.stage1_offset, u_mutant.stage1_offset)
    `SAME(u_original.stage1_order, u_mutant.stage1_order)
    `SAME(u_original.stage1_pscch_bits, u_mutant.stage1_pscch_bits)
    `SAME(u_original.stage1_pssch_bits, u_mutant.stage1_pssch_bits)
    `SAME(u_original.stage1_sequence_group, u_mutant.stage1_sequence_group)
    `SAME(u_original.stage1_sequence_pair, u_mutant.stage1_sequence_pair)
    `SAME(u_original.stage1_sequence_shift, u_mutant.stage1_sequence_shift)
    `SAME(u_original.stage1_valid, u_mutant.stage1_valid)
    `SAME(u_original.stage2_dmrs, u_mutant.stage2_dmrs)
    `SAME(u_original.stage2_group, u_mutant.stage2_group)
    `SAME(u_original.stage2_kind, u_mutant.stage2_kind)
    `SAME(u_original.stage2_last, u_mutant.stage2_last)
    `SAME(u_original.stage2_valid, u_mutant.stage2_valid)
    `SAME(u_original.state, u_mutant.state)
    `SAME(u_original.symbol, u_mutant.symbol)
    `SAME(u_original.symbol_dmrs, u_mutant.symbol_dmrs)
    `SAME(u_original.symbol_done, u_mutant.symbol_done)
    `SAME(u_original.symbol_pscch, u_mutant.symbol_pscch)
    `SAME(u_original.symbol_psfch, u_mutant.symbol_psfch)
    `SAME(u_original.walking, u_mutant.walking)
    `SAME(u_original.write_data, u_mutant.write_data)
    `SAME(u_original.write_group, u_mutant.write_group)
    `SAME(u_original.write_last, u_mutant.write_last)
    `SAME(u_original.write_valid, u_mutant.write_valid)
    `SAME(u_original.written, u_mutant.written)
    `SAME(u_original.u_bit_window.chunk, u_mutant.u_bit_window.chunk)
    `SAME(u_original.u_bit_window.end_seen, u_mutant.u_bit_window.end_seen)
    `SAME(u_original.u_bit_window.lane_void, u_mutant.u_bit_window.lane_void)
    `SAME(u_original.u_bit_window.pointer, u_mutant.u_bit_window.pointer)
    `SAME(u_original.u_bit_window.reach, u_mutant.u_bit_window.reach)
    `SAME(u_original.u_bit_window.word, u_mutant.u_bit_window.word)
    `SAME(u_original.u_bit_window.word_valid, u_mutant.u_bit_window.word_valid)
    `SAME(u_original.u_bit_window.word_void, u_mutant.u_bit_window.word_void)
    `SAME(u_original.u_modulator.re_bits, u_mutant.u_modulator.re_bits)
    `SAME(u_original.u_modulator.re_order, u_mutant.u_modulator.re_order)
    `SAME(u_original.u_pscch_gold.x1, u_mutant.u_pscch_gold.x1)
    `SAME(u_original.u_pscch_gold.x2, u_mutant.u_pscch_gold.x2)
    `SAME(u_original.u_pssch_gold.x1, u_mutant.u_pssch_gold.x1)
    `SAME(u_original.u_pssch_gold.x2, u_mutant.u_pssch_gold.x2)
    `SAME(u_original.u_psfch_sequence.phase, u_mutant.u_psfch_sequence.phase)
    `SAME_UNLESS(u_original.queue_out_shift, u_mutant.queue_out_shift, u_original.queue_kind == KIND_GUARD)
  end

  // Grid control
  always_comb begin
    `SAME(u_original_grid.bank_owner, u_mutant_grid.bank_owner)
    `SAME(u_original_grid.buffer_grant, u_mutant_grid.buffer_grant)
    `SAME(u_original_grid.buffer_ready, u_mutant_grid.buffer_ready)
    `SAME(u_original_grid.busy, u_mutant_grid.busy)
    `SAME(u_original_grid.entry_valid, u_mutant_grid.entry_valid)
    `SAME(u_original_grid.exponent, u_mutant_grid.exponent)
    `SAME(u_original_grid.mapping_buffer, u_mutant_grid.mapping_buffer)
    `SAME(u_original_grid.next_grant, u_mutant_grid.next_grant)
    `SAME(u_original_grid.next_start, u_mutant_grid.next_start)
    `SAME(u_original_grid.prbs, u_mutant_grid.prbs)
    `SAME(u_original_grid.queue_count, u_mutant_grid.queue_count)
    `SAME(u_original_grid.queue_ready, u_mutant_grid.queue_ready)
    `SAME(u_original_grid.read_pointer, u_mutant_grid.read_pointer)
    `SAME(u_original_grid.start_buffer, u_mutant_grid.start_buffer)
    `SAME(u_original_grid.start_prbs, u_mutant_grid.start_prbs)
    `SAME(u_original_grid.start_valid, u_mutant_grid.start_valid)
    `SAME(u_original_grid.state, u_mutant_grid.state)
    `SAME(u_original_grid.write_pointer, u_mutant_grid.write_pointer)
    for (int i = 0; i < 8; i++) begin
      `SAME(u_original_grid.queue[i].symbol, u_mutant_grid.queue[i].symbol)
      `SAME(u_original_grid.queue[i].kind, u_mutant_grid.queue[i].kind)
      `SAME(u_original_grid.queue[i].buffer, u_mutant_grid.queue[i].buffer)
      `SAME(u_original_grid.queue[i].release_buffer, u_mutant_grid.queue[i].release_buffer)
      `SAME(u_original_grid.queue[i].long_prefix, u_mutant_grid.queue[i].long_prefix)
      `SAME_UNLESS(u_original_grid.queue[i].out_shift, u_mutant_grid.queue[i].out_shift, u_original_grid.queue[i].kind == KIND_GUARD)
    end
  end

  // Readout
  always_comb begin
    `SAME(u_original_readout.active, u_mutant_readout.active)
    `SAME(u_original_readout.beats_left, u_mutant_readout.beats_left)
    `SAME(u_original_readout.buffer, u_mutant_readout.buffer)
    `SAME(u_original_readout.fe_data, u_mutant_readout.fe_data)
    `SAME(u_original_readout.fe_last, u_mutant_readout.fe_last)
    `SAME(u_original_readout.fe_sop, u_mutant_readout.fe_sop)
    `SAME(u_original_readout.fe_symbol, u_mutant_readout.fe_symbol)
    `SAME(u_original_readout.fe_valid, u_mutant_readout.fe_valid)
    `SAME(u_original_readout.fifo_count, u_mutant_readout.fifo_count)
    `SAME(u_original_readout.first_beat, u_mutant_readout.first_beat)
    `SAME(u_original_readout.guard, u_mutant_readout.guard)
    `SAME(u_original_readout.read_buffer, u_mutant_readout.read_buffer)
    `SAME(u_original_readout.read_row, u_mutant_readout.read_row)
    `SAME(u_original_readout.read_valid, u_mutant_readout.read_valid)
    `SAME(u_original_readout.release_at_end, u_mutant_readout.release_at_end)
    `SAME(u_original_readout.release_buffer, u_mutant_readout.release_buffer)
    `SAME(u_original_readout.release_valid, u_mutant_readout.release_valid)
    `SAME(u_original_readout.sample, u_mutant_readout.sample)
    `SAME(u_original_readout.skid_beat, u_mutant_readout.skid_beat)
    `SAME(u_original_readout.skid_valid, u_mutant_readout.skid_valid)
    `SAME(u_original_readout.slot_count, u_mutant_readout.slot_count)
    `SAME(u_original_readout.slot_sent, u_mutant_readout.slot_sent)
    `SAME(u_original_readout.stage_valid, u_mutant_readout.stage_valid)
    `SAME(u_original_readout.symbol, u_mutant_readout.symbol)
    `SAME_UNLESS(u_original_readout.shift_right, u_mutant_readout.shift_right, u_original_readout.guard)
    `SAME_UNLESS(u_original_readout.shift_zero, u_mutant_readout.shift_zero, u_original_readout.guard)
    for (int s = 0; s < 4; s++) begin
      `SAME(u_original_readout.stage_beat[s].sop, u_mutant_readout.stage_beat[s].sop)
      `SAME(u_original_readout.stage_beat[s].last, u_mutant_readout.stage_beat[s].last)
      `SAME(u_original_readout.stage_beat[s].symbol, u_mutant_readout.stage_beat[s].symbol)
      `SAME(u_original_readout.stage_beat[s].zero, u_mutant_readout.stage_beat[s].zero)
      `SAME(u_original_readout.stage_beat[s].buffer, u_mutant_readout.stage_beat[s].buffer)
      `SAME(u_original_readout.stage_beat[s].rotate, u_mutant_readout.stage_beat[s].rotate)
      `SAME(u_original_readout.stage_beat[s].half, u_mutant_readout.stage_beat[s].half)
      `SAME_UNLESS(u_original_readout.stage_beat[s].shift_right, u_mutant_readout.stage_beat[s].shift_right, u_original_readout.stage_beat[s].zero)
    end
    for (int j = 0; j < 6; j++) begin
      `SAME(u_original_readout.fifo[j].sop, u_mutant_readout.fifo[j].sop)
      `SAME(u_original_readout.fifo[j].last, u_mutant_readout.fifo[j].last)
      `SAME(u_original_readout.fifo[j].symbol, u_mutant_readout.fifo[j].symbol)
      `SAME(u_original_readout.fifo[j].data, u_mutant_readout.fifo[j].data)
      `SAME_UNLESS(u_original_readout.fifo[j].shift_right, u_mutant_readout.fifo[j].shift_right, u_original_readout.fifo[j].data == 128'd0)
    end
  end

  // Mapper symbol ranges, so that every non-guard entry is pushed while the
  // shift is held
  always_comb begin
    if (started) begin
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
    end
  end

endmodule
