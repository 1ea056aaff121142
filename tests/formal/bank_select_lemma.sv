// ============================================================================
// bank_select_lemma.sv  Readout reads a buffer only while it owns it
// ============================================================================

module bank_select_lemma
  import sltx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  // Intake side of the mapper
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
  input  logic         coded_valid,
  input  logic [63:0]  coded_data,
  input  logic         coded_void,
  input  logic         coded_end,
  input  logic         psfch_valid,
  input  logic [7:0]   psfch_prb,
  input  logic [4:0]   psfch_group,
  input  logic [3:0]   psfch_shift,
  input  logic         psfch_done,

  // Engine side, free: a done of any buffer at any time only moves that
  // buffer to the readout, so it cannot take a buffer from the readout
  input  logic         start_ready,
  input  logic         done,
  input  logic         done_buffer,
  input  logic [4:0]   done_exponent,
  input  logic         engine_ending,

  // Bank read data and front end
  input  logic [511:0] bank_data,
  input  logic         fe_ready
);

  // ==========================================================================
  // Mapper
  // ==========================================================================

  logic         slot_take;
  logic         coded_take;
  logic         psfch_take;
  logic [3:0]   map_symbol;
  logic         map_started;
  logic         map_waiting;
  logic         map_tail;
  logic         map_active;
  logic         buffer_request;
  logic         buffer_grant;
  logic         grant_buffer;
  logic         map_write_valid;
  logic [8:0]   map_write_group;
  logic [127:0] map_write_data;
  logic         symbol_done;
  logic [7:0]   symbol_prbs;
  logic         queue_push;
  logic         queue_ready;
  logic [3:0]   queue_symbol;
  logic [1:0]   queue_kind;
  logic         queue_buffer;
  logic         queue_release;
  logic         queue_long_prefix;
  logic [4:0]   queue_out_shift;
  logic         mapper_busy;
  logic         mapper_clk;

  sltx_clock_gate u_gate_mapper (
    .clk       (clk),
    .enable    (mapper_busy | slot_open | rst),
    .scan_en   (scan_en),
    .gated_clk (mapper_clk)
  );

  sltx_mapper u_mapper (
    .clk                (mapper_clk),
    .rst                (rst),
    .slot_valid         (slot_valid),
    .slot_take          (slot_take),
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
    .coded_valid        (coded_valid),
    .coded_take         (coded_take),
    .coded_data         (coded_data),
    .coded_void         (coded_void),
    .coded_end          (coded_end),
    .psfch_valid        (psfch_valid),
    .psfch_take         (psfch_take),
    .psfch_prb          (psfch_prb),
    .psfch_group        (psfch_group),
    .psfch_shift        (psfch_shift),
    .psfch_done         (psfch_done),
    .map_symbol         (map_symbol),
    .map_started        (map_started),
    .map_waiting        (map_waiting),
    .map_tail           (map_tail),
    .map_active         (map_active),
    .buffer_request     (buffer_request),
    .buffer_grant       (buffer_grant),
    .grant_buffer       (grant_buffer),
    .write_valid        (map_write_valid),
    .write_group        (map_write_group),
    .write_data         (map_write_data),
    .symbol_done        (symbol_done),
    .symbol_prbs        (symbol_prbs),
    .queue_push         (queue_push),
    .queue_ready        (queue_ready),
    .queue_symbol       (queue_symbol),
    .queue_kind         (queue_kind),
    .queue_buffer       (queue_buffer),
    .queue_release      (queue_release),
    .queue_long_prefix  (queue_long_prefix),
    .queue_out_shift    (queue_out_shift),
    .busy               (mapper_busy)
  );

  // ==========================================================================
  // Grid control
  // ==========================================================================

  logic [3:0]   mapper_enable;
  logic [7:0]   mapper_row;
  logic [255:0] mapper_data;
  logic         start_valid;
  logic         start_buffer;
  logic [7:0]   start_prbs;
  logic         entry_valid;
  logic [3:0]   entry_symbol;
  logic [1:0]   entry_kind;
  logic         entry_buffer;
  logic         entry_release;
  logic         entry_long_prefix;
  logic [4:0]   entry_out_shift;
  logic         entry_pop;
  logic [1:0]   buffer_ready;
  logic [9:0]   buffer_exponent;
  logic         release_valid;
  logic         release_buffer;
  logic [3:0]   bank_owner;

  sltx_grid_ctrl u_grid (
    .clk                (clk),
    .rst                (rst),
    .buffer_request     (buffer_request),
    .buffer_grant       (buffer_grant),
    .grant_buffer       (grant_buffer),
    .symbol_done        (symbol_done),
    .symbol_prbs        (symbol_prbs),
    .write_valid        (map_write_valid),
    .write_group        (map_write_group),
    .write_data         (map_write_data),
    .mapper_enable      (mapper_enable),
    .mapper_row         (mapper_row),
    .mapper_data        (mapper_data),
    .queue_push         (queue_push),
    .queue_ready        (queue_ready),
    .queue_symbol       (queue_symbol),
    .queue_kind         (queue_kind),
    .queue_buffer       (queue_buffer),
    .queue_release      (queue_release),
    .queue_long_prefix  (queue_long_prefix),
    .queue_out_shift    (queue_out_shift),
    .start_valid        (start_valid),
    .start_ready        (start_ready),
    .start_buffer       (start_buffer),
    .start_prbs         (start_prbs),
    .done               (done),
    .done_buffer        (done_buffer),
    .done_exponent      (done_exponent),
    .engine_ending      (engine_ending),
    .entry_valid        (entry_valid),
    .entry_symbol       (entry_symbol),
    .entry_kind         (entry_kind),
    .entry_buffer       (entry_buffer),
    .entry_release      (entry_release),
    .entry_long_prefix  (entry_long_prefix),
    .entry_out_shift    (entry_out_shift),
    .entry_pop          (entry_pop),
    .buffer_ready       (buffer_ready),
    .buffer_exponent    (buffer_exponent),
    .release_valid      (release_valid),
    .release_buffer     (release_buffer),
    .bank_owner         (bank_owner),
    .busy               ()
  );

  // ==========================================================================
  // Readout
  // ==========================================================================

  logic         readout_read_valid;
  logic         readout_read_buffer;
  logic [31:0]  readout_read_row;
  logic         readout_busy;
  logic         readout_clk;

  sltx_clock_gate u_gate_readout (
    .clk       (clk),
    .enable    (readout_busy | entry_valid | rst | rst_early),
    .scan_en   (scan_en),
    .gated_clk (readout_clk)
  );

  sltx_readout u_readout (
    .clk                (readout_clk),
    .rst                (rst),
    .rst_early          (rst_early),
    .entry_valid        (entry_valid),
    .entry_symbol       (entry_symbol),
    .entry_kind         (entry_kind),
    .entry_buffer       (entry_buffer),
    .entry_release      (entry_release),
    .entry_long_prefix  (entry_long_prefix),
    .entry_out_shift    (entry_out_shift),
    .entry_pop          (entry_pop),
    .buffer_ready       (buffer_ready),
    .buffer_exponent    (buffer_exponent),
    .release_valid      (release_valid),
    .release_buffer     (release_buffer),
    .read_valid         (readout_read_valid),
    .read_buffer        (readout_read_buffer),
    .read_row           (readout_read_row),
    .bank_data          (bank_data),
    .fe_valid           (),
    .fe_ready           (fe_ready),
    .fe_data            (),
    .fe_sop             (),
    .fe_symbol          (),
    .slot_count         (),
    .busy               (readout_busy)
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
  // Bank reads only from the owner
  // ==========================================================================

  // Bank controller i of buffer b selects the readout's request when
  // read_valid is high and read_buffer is b, and serves it only while the
  // buffer's owner is the readout.
  always_comb begin
    if (started) begin
      for (int b = 0; b < 2; b++) begin
        if (readout_read_valid && readout_read_buffer == 1'(b)) begin
          assert (bank_owner[2*b +: 2] == OWNER_READOUT);
        end
      end
    end
  end

  // ==========================================================================
  // Strengthening assertions for the induction
  // ==========================================================================

  // The bad-input run leaves them out, so that only the goal above can fail.
`ifndef GOAL_ONLY

  // Every buffer has at most one release entry between the mapper, the
  // queue and the readout, and it comes after every other entry of that
  // buffer. A buffer is granted again only after its release, and buffers
  // are granted in turn, so no entry of a buffer follows its release entry.
  // Mapper control states, as sltx_mapper encodes them
  localparam logic [3:0] MAPPER_GUARDS  = 4'd1;
  localparam logic [3:0] MAPPER_GUARD   = 4'd3;
  localparam logic [3:0] MAPPER_REQUEST = 4'd5;
  localparam logic [3:0] MAPPER_COPY    = 4'd6;
  localparam logic [3:0] MAPPER_DATA    = 4'd7;
  localparam logic [3:0] MAPPER_WALK    = 4'd8;

  logic [1:0] readout_on;
  logic [1:0] readout_releases;
  logic [1:0] release_pending;
  logic [1:0] mapper_pending;
  logic [1:0] mapper_holds;
  logic [7:0] queued      [2];
  logic [7:0] queued_last [2];
  logic       mapper_sending;

  assign mapper_sending = (u_mapper.state == MAPPER_COPY) | (u_mapper.state == MAPPER_DATA);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      readout_on[b]       = u_readout.active & !u_readout.guard & (u_readout.buffer == 1'(b));
      readout_releases[b] = readout_on[b] & u_readout.release_at_end;
      release_pending[b]  = u_readout.release_valid & (u_readout.release_buffer == 1'(b));
      mapper_pending[b]   = u_mapper.queue_push & (u_mapper.queue_kind != KIND_GUARD) & (u_mapper.queue_buffer == 1'(b));
      mapper_holds[b]     = mapper_sending & (u_mapper.granted_buffer == 1'(b));
      for (int i = 0; i < 8; i++) begin
        queued[b][i]      = (4'(i) < u_grid.queue_count)
                          & (u_grid.queue[u_grid.read_pointer + 3'(i)].kind != KIND_GUARD)
                          & (u_grid.queue[u_grid.read_pointer + 3'(i)].buffer == 1'(b));
        queued_last[b][i] = queued[b][i] & u_grid.queue[u_grid.read_pointer + 3'(i)].release_buffer;
      end
    end
  end

  always_comb begin
    if (started) begin
      // Grid control
      assert (u_grid.queue_count <= 4'd8);
      assert (u_grid.write_pointer == u_grid.read_pointer + u_grid.queue_count[2:0]);
      assert (u_grid.entry_valid == (u_grid.queue_count != 4'd0));
      if (u_grid.queue_ready) begin
        assert (u_grid.queue_count != 4'd8);
      end
      if (u_grid.start_valid) begin
        assert (u_grid.state[u_grid.start_buffer] == BUFFER_MAPPED);
      end
      for (int b = 0; b < 2; b++) begin
        assert ((bank_owner[2*b +: 2] == OWNER_READOUT) == (u_grid.state[b] == BUFFER_TRANSFORMED));
        assert (buffer_ready[b] == (u_grid.state[b] == BUFFER_TRANSFORMED));
      end

      // Readout
      if (u_readout.read_valid || u_readout.release_valid) begin
        assert (u_readout.stage_valid[0]);
      end
      for (int b = 0; b < 2; b++) begin
        if (readout_on[b]) begin
          assert (u_grid.state[b] == BUFFER_TRANSFORMED);
          assert (!release_pending[b]);
        end
      end

      // Mapper
      assert (u_mapper.state <= MAPPER_WALK);
      assert (u_mapper.buffer_request == (u_mapper.state == MAPPER_REQUEST));
      if (u_mapper.queue_push && !mapper_sending) begin
        assert (u_mapper.queue_kind == KIND_GUARD);
        assert (u_mapper.state == MAPPER_GUARDS || u_mapper.state == MAPPER_GUARD);
      end
      if (u_mapper.queue_push && mapper_sending) begin
        assert (u_mapper.queue_kind != KIND_GUARD);
        assert (u_mapper.queue_buffer == u_mapper.granted_buffer);
        assert (u_mapper.queue_release == (u_mapper.state == MAPPER_DATA));
      end
      if (buffer_grant) begin
        assert (u_mapper.state == MAPPER_REQUEST);
      end

      // Entries of each buffer
      for (int b = 0; b < 2; b++) begin
        if (readout_releases[b]) begin
          assert (queued[b] == '0);
          assert (!mapper_pending[b]);
        end
        for (int i = 0; i < 8; i++) begin
          if (queued_last[b][i]) begin
            assert ((queued[b] >> (i + 1)) == '0);
            assert (!mapper_pending[b]);
          end
        end
        if (release_pending[b] || u_grid.state[b] == BUFFER_FREE
            || (buffer_grant && u_grid.mapping_buffer == 1'(b))) begin
          assert (!readout_on[b]);
          assert (queued[b] == '0);
          assert (!mapper_pending[b]);
          assert (!mapper_holds[b]);
        end
        if (u_grid.state[b] == BUFFER_FREE || (buffer_grant && u_grid.mapping_buffer == 1'(b))) begin
          assert (!release_pending[b]);
        end
        if (buffer_grant && u_grid.mapping_buffer == 1'(b)) begin
          assert (u_grid.state[b] != BUFFER_FREE);
        end
        if (mapper_holds[b]) begin
          assert (u_grid.state[b] != BUFFER_FREE);
          assert (!release_pending[b]);
          assert (!readout_releases[b]);
          assert (queued_last[b] == '0);
        end
      end
    end
  end

`endif

endmodule
