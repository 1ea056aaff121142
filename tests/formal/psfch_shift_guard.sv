// ============================================================================
// psfch_shift_guard.sv  Mapper entries that the live PSFCH_SHIFT changes
// ============================================================================

module psfch_shift_guard
  import sltx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        scan_en,
  input  logic        desc_valid,
  input  logic        desc_last,
  input  logic [63:0] desc_data,
  input  logic        bits_valid,
  input  logic        bits_last,
  input  logic [63:0] bits_data,
  input  logic        config_valid,
  input  logic [7:0]  config_prbs,
  input  logic [6:0]  config_subch_size,
  input  logic [15:0] config_pscch_id,
  input  logic [4:0]  config_out_shift,
  input  logic [4:0]  config_psfch_out_shift,
  input  logic        buffer_grant,
  input  logic        grant_buffer,
  input  logic        queue_ready
);

  // ==========================================================================
  // Intake
  // ==========================================================================

  logic           slot_open;
  logic           slot_valid;
  logic           slot_malformed;
  logic [4:0]     slot_number;
  logic [7:0]     slot_prbs;
  logic [7:0]     slot_alloc_first;
  logic [7:0]     slot_alloc_end;
  logic [7:0]     slot_pscch_end;
  logic           slot_pscch_3sym;
  logic [13:0]    slot_dmrs_mask;
  logic [1:0]     slot_mod_order;
  logic           slot_psfch;
  logic [15:0]    slot_pssch_id;
  logic [15:0]    slot_pscch_id;
  logic [4:0]     slot_out_shift;
  logic [4:0]     slot_psfch_out_shift;
  logic           coded_valid;
  logic [63:0]    coded_data;
  logic           coded_void;
  logic           coded_end;
  logic           psfch_valid;
  logic [7:0]     psfch_prb;
  logic [4:0]     psfch_group;
  logic [3:0]     psfch_shift;
  logic           psfch_done;

  logic           mapper_slot_take;
  logic           mapper_coded_take;
  logic           mapper_psfch_take;
  logic [3:0]     mapper_map_symbol;
  logic           mapper_map_started;
  logic           mapper_map_waiting;
  logic           mapper_map_tail;
  logic           mapper_map_active;
  logic           mapper_buffer_request;
  logic           mapper_write_valid;
  logic [8:0]     mapper_write_group;
  logic [127:0]   mapper_write_data;
  logic           mapper_symbol_done;
  logic [7:0]     mapper_symbol_prbs;
  logic           mapper_queue_push;
  logic [3:0]     mapper_queue_symbol;
  logic [1:0]     mapper_queue_kind;
  logic           mapper_queue_buffer;
  logic           mapper_queue_release;
  logic           mapper_queue_long_prefix;
  logic [4:0]     mapper_queue_out_shift;
  logic           mapper_busy;

  sltx_intake u_intake (
    .clk                (clk),
    .rst                (rst),
    .rst_early          (rst_early),
    .desc_valid         (desc_valid),
    .desc_last          (desc_last),
    .desc_data          (desc_data),
    .desc_ready         (),
    .bits_valid         (bits_valid),
    .bits_last          (bits_last),
    .bits_data          (bits_data),
    .bits_ready         (),
    .config_valid       (config_valid),
    .config_prbs        (config_prbs),
    .config_subch_size  (config_subch_size),
    .config_pscch_id    (config_pscch_id),
    .config_out_shift   (config_out_shift),
    .config_psfch_out_shift (config_psfch_out_shift),
    .desc_error_count   (),
    .bits_error_count   (),
    .slot_open          (slot_open),
    .slot_valid         (slot_valid),
    .slot_take          (mapper_slot_take),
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
    .coded_take         (mapper_coded_take),
    .coded_data         (coded_data),
    .coded_void         (coded_void),
    .coded_end          (coded_end),
    .psfch_valid        (psfch_valid),
    .psfch_take         (mapper_psfch_take),
    .psfch_prb          (psfch_prb),
    .psfch_group        (psfch_group),
    .psfch_shift        (psfch_shift),
    .psfch_done         (psfch_done),
    .map_symbol         (mapper_map_symbol),
    .map_started        (mapper_map_started),
    .map_waiting        (mapper_map_waiting),
    .map_tail           (mapper_map_tail),
    .map_active         (mapper_map_active)
  );

  // ==========================================================================
  // Mapper clock gate, as in the top
  // ==========================================================================

  logic mapper_clk;

  sltx_clock_gate u_gate_mapper (
    .clk       (clk),
    .enable    (mapper_busy | slot_open | rst),
    .scan_en   (scan_en),
    .gated_clk (mapper_clk)
  );

  // ==========================================================================
  // Mapper
  // ==========================================================================

  sltx_mapper u_mapper (
    .clk                (mapper_clk),
    .rst                (rst),
    .slot_valid         (slot_valid),
    .slot_take          (mapper_slot_take),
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
    .coded_take         (mapper_coded_take),
    .coded_data         (coded_data),
    .coded_void         (coded_void),
    .coded_end          (coded_end),
    .psfch_valid        (psfch_valid),
    .psfch_take         (mapper_psfch_take),
    .psfch_prb          (psfch_prb),
    .psfch_group        (psfch_group),
    .psfch_shift        (psfch_shift),
    .psfch_done         (psfch_done),
    .map_symbol         (mapper_map_symbol),
    .map_started        (mapper_map_started),
    .map_waiting        (mapper_map_waiting),
    .map_tail           (mapper_map_tail),
    .map_active         (mapper_map_active),
    .buffer_request     (mapper_buffer_request),
    .buffer_grant       (buffer_grant),
    .grant_buffer       (grant_buffer),
    .write_valid        (mapper_write_valid),
    .write_group        (mapper_write_group),
    .write_data         (mapper_write_data),
    .symbol_done        (mapper_symbol_done),
    .symbol_prbs        (mapper_symbol_prbs),
    .queue_push         (mapper_queue_push),
    .queue_ready        (queue_ready),
    .queue_symbol       (mapper_queue_symbol),
    .queue_kind         (mapper_queue_kind),
    .queue_buffer       (mapper_queue_buffer),
    .queue_release      (mapper_queue_release),
    .queue_long_prefix  (mapper_queue_long_prefix),
    .queue_out_shift    (mapper_queue_out_shift),
    .busy               (mapper_busy)
  );

  logic           mutant_queue_push;
  logic [1:0]     mutant_queue_kind;
  logic [4:0]     mutant_queue_out_shift;

  sltx_mapper_mutant u_mutant (
    .clk                (mapper_clk),
    .rst                (rst),
    .slot_valid         (slot_valid),
    .slot_take          (),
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
    .coded_take         (),
    .coded_data         (coded_data),
    .coded_void         (coded_void),
    .coded_end          (coded_end),
    .psfch_valid        (psfch_valid),
    .psfch_take         (),
    .psfch_prb          (psfch_prb),
    .psfch_group        (psfch_group),
    .psfch_shift        (psfch_shift),
    .psfch_done         (psfch_done),
    .map_symbol         (),
    .map_started        (),
    .map_waiting        (),
    .map_tail           (),
    .map_active         (),
    .buffer_request     (),
    .buffer_grant       (buffer_grant),
    .grant_buffer       (grant_buffer),
    .write_valid        (),
    .write_group        (),
    .write_data         (),
    .symbol_done        (),
    .symbol_prbs        (),
    .queue_push         (mutant_queue_push),
    .queue_ready        (queue_ready),
    .queue_symbol       (),
    .queue_kind         (mutant_queue_kind),
    .queue_buffer       (),
    .queue_release      (),
    .queue_long_prefix  (),
    .queue_out_shift    (mutant_queue_out_shift),
    .busy               ()
  );

  // ==========================================================================
  // Reset at start
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // ==========================================================================
  // Entry pushed with another shift
  // ==========================================================================

  // This must fail. A malformed slot leaves map_tail high, so the next
  // header can be decided while the mapper still pushes the slot's guards,
  // and the mutant's guard of symbol 12 then takes the next slot's shift.
  logic differs;

  assign differs = mapper_queue_push & mutant_queue_push
                 & (mapper_queue_out_shift != mutant_queue_out_shift);

  always_comb begin
    if (started) begin
      assert (!differs);
    end
  end

endmodule
