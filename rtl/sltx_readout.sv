// ============================================================================
// sltx_readout.sv  Cyclic prefix, copies, guards, scaling and output
// ============================================================================

module sltx_readout
  import sltx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,

  // Queue head
  input  logic         entry_valid,
  input  logic [3:0]   entry_symbol,
  input  logic [1:0]   entry_kind,
  input  logic         entry_buffer,
  input  logic         entry_release,
  input  logic         entry_long_prefix,
  input  logic [4:0]   entry_out_shift,
  output logic         entry_pop,

  // Buffers
  input  logic [1:0]   buffer_ready,
  input  logic [9:0]   buffer_exponent,
  output logic         release_valid,
  output logic         release_buffer,

  // Bank reads
  output logic         read_valid,
  output logic         read_buffer,
  output logic [31:0]  read_row,
  input  logic [511:0] bank_data,

  // Front end
  output logic         fe_valid,
  input  logic         fe_ready,
  output logic [127:0] fe_data,
  output logic         fe_sop,
  output logic [3:0]   fe_symbol,

  // Status
  output logic [15:0]  slot_count,
  output logic         slot_clamped,
  output logic         busy
);

  // A beat is in flight for four cycles (issue register, bank request, SRAM
  // and capture) before it enters the FIFO. With the FIFO head and the
  // output register busy, seven beats keep the output going every cycle.
  localparam int PIPELINE_DEPTH = 4;
  localparam int CAPACITY       = 7;
  localparam int FIFO_DEPTH     = CAPACITY - 1;

  // Beat information carried beside the bank reads
  typedef struct packed {
    logic       sop;
    logic       last;
    logic [3:0] symbol;
    logic       zero;
    logic       buffer;
    logic [1:0] rotate;
    logic       half;
    logic [5:0] shift_right;
  } beat_t;

  // ==========================================================================
  // Symbol sequencer
  // ==========================================================================

  logic       active;
  logic [3:0] symbol;
  logic       guard;
  logic       buffer;
  logic       release_at_end;
  logic [9:0] beats_left;
  logic [8:0] sample;
  logic       first_beat;
  logic [5:0] shift_right;
  logic       shift_zero;

  logic       head_ready;
  logic       issue;
  logic       last_beat;
  logic       start;
  logic [3:0] occupancy;

  assign head_ready = entry_valid & ((entry_kind == KIND_GUARD) | buffer_ready[entry_buffer]);
  assign last_beat  = beats_left == 10'd0;
  assign issue      = active & (occupancy < 4'(CAPACITY));
  assign start      = head_ready & (!active | (issue & last_beat));
  assign entry_pop  = start;

  // Samples are scaled by 2^d with d = E - OUT_SHIFT. Every sample is first
  // placed 17 bits up and then shifted right by 17 - d, so that one shifter
  // serves both signs of d. Below d = -16 every sample rounds to zero.
  logic [4:0] start_exponent;
  logic [5:0] start_right;

  assign start_exponent = entry_buffer ? buffer_exponent[9:5] : buffer_exponent[4:0];
  assign start_right    = 6'd17 + {1'b0, entry_out_shift} - {1'b0, start_exponent};

  always_ff @(posedge clk) begin
    if (rst) begin
      active        <= 1'b0;
      release_valid <= 1'b0;
    end
    else begin
      release_valid <= issue & last_beat & release_at_end & !guard;
      if (start) begin
        active <= 1'b1;
      end
      else if (issue & last_beat) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      symbol         <= entry_symbol;
      guard          <= entry_kind == KIND_GUARD;
      buffer         <= entry_buffer;
      release_at_end <= entry_release;
      beats_left     <= entry_long_prefix ? 10'd555 : 10'd547;
      sample         <= entry_long_prefix ? 9'd468 : 9'd476;
      first_beat     <= 1'b1;
      shift_right    <= start_right;
      shift_zero     <= start_right > 6'd32;
    end
    else if (issue) begin
      beats_left <= beats_left - 10'd1;
      sample     <= sample + 9'd1;
      first_beat <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue & last_beat) begin
      release_buffer <= buffer;
    end
  end

  // ==========================================================================
  // Bank reads
  // ==========================================================================

  // Sample k + i of a beat, with k a multiple of four, lies in word
  // 256 i + 64 k1 + 16 k2 + 4 k3 + k4, half k5. That word is in bank
  // (i + k1 + k2 + k3 + k4) mod 4 at row {i, k1, k2, k3}, so the four
  // samples of a beat meet four banks.
  logic [1:0] k1;
  logic [1:0] k2;
  logic [1:0] k3;
  logic [1:0] k4;
  logic [1:0] rotate;
  beat_t      issue_beat;

  assign k1     = sample[1:0];
  assign k2     = sample[3:2];
  assign k3     = sample[5:4];
  assign k4     = sample[7:6];
  assign rotate = k1 + k2 + k3 + k4;

  assign issue_beat.sop          = first_beat;
  assign issue_beat.last         = last_beat;
  assign issue_beat.symbol       = symbol;
  assign issue_beat.zero         = guard | shift_zero;
  assign issue_beat.buffer       = buffer;
  assign issue_beat.rotate       = rotate;
  assign issue_beat.half         = sample[8];
  assign issue_beat.shift_right  = shift_right;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= issue & !guard;
    end
  end

  always_ff @(posedge clk) begin
    read_buffer <= buffer;
    for (int b = 0; b < 4; b++) begin
      read_row[8*b +: 8] <= {2'(b[1:0] - rotate), k1, k2, k3};
    end
  end

  // ==========================================================================
  // Beat pipeline
  // ==========================================================================

  logic [PIPELINE_DEPTH-1:0] stage_valid;
  beat_t                     stage_beat [PIPELINE_DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[PIPELINE_DEPTH-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_beat[0] <= issue_beat;
    for (int s = 1; s < PIPELINE_DEPTH; s++) begin
      stage_beat[s] <= stage_beat[s-1];
    end
  end

  // Sample select from the capture registers of the beat's buffer
  beat_t        capture_beat;
  logic [31:0]  half_word [4];
  logic [127:0] select_data;

  assign capture_beat = stage_beat[PIPELINE_DEPTH-1];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [63:0] word;
      word         = capture_beat.buffer ? bank_data[64*(4+b) +: 64] : bank_data[64*b +: 64];
      half_word[b] = capture_beat.half ? word[63:32] : word[31:0];
    end
    for (int i = 0; i < 4; i++) begin
      select_data[32*i +: 32] = capture_beat.zero ? 32'd0 : half_word[2'(capture_beat.rotate + i[1:0])];
    end
  end

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  typedef struct packed {
    logic         sop;
    logic         last;
    logic [3:0]   symbol;
    logic [5:0]   shift_right;
    logic [127:0] data;
  } fifo_entry_t;

  // The head is always entry 0, so that no read mux lies between the FIFO
  // and the scaling. The entries move one place toward the head whenever
  // the output register takes the head.
  fifo_entry_t fifo [FIFO_DEPTH];
  fifo_entry_t fifo_head;
  fifo_entry_t fifo_input;
  logic [2:0]  fifo_count;
  logic [2:0]  write_slot;
  logic        fifo_empty;
  logic        fifo_write;
  logic        fifo_read;
  logic        skid_valid;

  // The FIFO is read whenever the skid register is empty, so that fe_ready,
  // which arrives late in the cycle, reaches only the output and skid
  // registers and not the FIFO's entries (run 008: fe_ready through a
  // buffer tree into about 900 flops missed setup by 7.4 ps).
  assign fifo_write  = stage_valid[PIPELINE_DEPTH-1];
  assign fifo_empty  = fifo_count == 3'd0;
  assign fifo_head   = fifo[0];
  assign fifo_read   = !skid_valid & !fifo_empty;
  assign write_slot  = fifo_read ? fifo_count - 3'd1 : fifo_count;

  assign fifo_input.sop         = capture_beat.sop;
  assign fifo_input.last        = capture_beat.last;
  assign fifo_input.symbol      = capture_beat.symbol;
  assign fifo_input.shift_right = capture_beat.shift_right;
  assign fifo_input.data        = select_data;

  always_ff @(posedge clk) begin
    for (int j = 0; j < FIFO_DEPTH - 1; j++) begin
      if (fifo_write && write_slot == 3'(j)) begin
        fifo[j] <= fifo_input;
      end
      else if (fifo_read) begin
        fifo[j] <= fifo[j+1];
      end
    end
    if (fifo_write && write_slot == 3'(FIFO_DEPTH - 1)) begin
      fifo[FIFO_DEPTH-1] <= fifo_input;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 3'd0;
    end
    else begin
      fifo_count <= fifo_count + {2'd0, fifo_write} - {2'd0, fifo_read};
    end
  end

  // Credits
  logic [2:0] in_flight;

  always_comb begin
    in_flight = 3'd0;
    for (int s = 0; s < PIPELINE_DEPTH; s++) begin
      in_flight = in_flight + {2'd0, stage_valid[s]};
    end
  end

  assign occupancy = {1'b0, in_flight} + {1'b0, fifo_count} + {3'd0, fe_valid} + {3'd0, skid_valid};

  // ==========================================================================
  // Scaling
  // ==========================================================================

  // A rounding bit comes only with d < 0, where the sum cannot overflow, and
  // saturation only with d >= 0, where the rounding bit is zero.
  logic [127:0] head_data;
  logic [5:0]   head_shift;
  logic [127:0] scaled_data;
  logic [7:0]   value_clamp;

  assign head_data  = fifo_head.data;
  assign head_shift = fifo_head.shift_right;

  always_comb begin
    value_clamp = 8'd0;
    for (int c = 0; c < 8; c++) begin
      logic signed [15:0] value;
      logic signed [33:0] wide;
      logic signed [32:0] whole;
      value = head_data[16*c +: 16];
      wide  = $signed({value, 18'd0}) >>> head_shift;
      whole = wide[33:1];
      if (whole > 33'sd32767) begin
        scaled_data[16*c +: 16] = 16'h7FFF;
        value_clamp[c]          = 1'b1;
      end
      else if (whole < -33'sd32768) begin
        scaled_data[16*c +: 16] = 16'h8000;
        value_clamp[c]          = 1'b1;
      end
      else begin
        scaled_data[16*c +: 16] = whole[15:0] + {15'd0, wide[0]};
      end
    end
  end

  // ==========================================================================
  // Output and skid registers
  // ==========================================================================

  // A beat read from the FIFO goes to the output register when that is free
  // in the same cycle, and to the skid register otherwise. The skid register
  // loads every beat that is read, and skid_valid says whether it holds one
  // that the output register has not taken. The output register takes the
  // skid register's beat first. fe_ready selects only the output register's
  // load and the two valid flags; no beat is lost or repeated, and with the
  // front end always ready the skid register stays empty and the beats keep
  // their cycles.
  typedef struct packed {
    logic         sop;
    logic         last;
    logic [3:0]   symbol;
    logic [127:0] data;
  } output_beat_t;

  output_beat_t head_beat;
  output_beat_t skid_beat;
  output_beat_t next_beat;
  logic         output_free;
  logic         fe_last;

  assign head_beat.sop    = fifo_head.sop;
  assign head_beat.last   = fifo_head.last;
  assign head_beat.symbol = fifo_head.symbol;
  assign head_beat.data   = scaled_data;

  assign next_beat   = skid_valid ? skid_beat : head_beat;
  assign output_free = !fe_valid | fe_ready;

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      skid_beat <= head_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end
    else begin
      skid_valid <= (skid_valid | fifo_read) & !output_free;
    end
  end

  // fe_valid is cleared one synchronizer stage early, so that it is low in
  // the first cycle of the core reset too.
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      fe_valid <= 1'b0;
    end
    else if (output_free) begin
      fe_valid <= skid_valid | !fifo_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fe_data   <= 128'd0;
      fe_sop    <= 1'b0;
      fe_last   <= 1'b0;
      fe_symbol <= 4'd0;
    end
    else if (output_free && (skid_valid || fifo_read)) begin
      fe_data   <= next_beat.data;
      fe_sop    <= next_beat.sop;
      fe_last   <= next_beat.last;
      fe_symbol <= next_beat.symbol;
    end
  end

  // ==========================================================================
  // Slot counter and activity
  // ==========================================================================

  // The accepted last beat is registered before the increment, because
  // fe_ready arrives late in the cycle and the counter's carry is long.
  logic slot_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_sent <= 1'b0;
    end
    else begin
      slot_sent <= fe_valid & fe_ready & fe_last & (fe_symbol == 4'd13);
    end
  end

  // ==========================================================================
  // Clamp record
  // ==========================================================================

  // Every beat read from the FIFO is sent, in order, so the clamps of a
  // slot are those of the beats read up to its last beat (the last beat of
  // symbol 13). The head's clamps are registered in three groups of its
  // eight 16-bit values, grouped as the values' saturation logic lies in
  // release 2.0's layout (specification, section 10.9), and only while the
  // head holds a beat. A head that waits for the skid register is seen
  // more than once, which an OR does not count. slot_end marks the cycle in
  // which the group flags show the slot's last beat: the record of the
  // beats read so far then passes to slot_pending, which slot_sent loads
  // into slot_clamped beside slot_count at least one cycle later.
  logic [2:0] clamp_seen;
  logic       clamp_any;
  logic       slot_end;
  logic       slot_clamp;
  logic       slot_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      clamp_seen <= 3'd0;
      slot_end   <= 1'b0;
    end
    else begin
      clamp_seen <= fifo_empty ? 3'd0 : {value_clamp[1] | value_clamp[0],
                                         value_clamp[7] | value_clamp[3] | value_clamp[2],
                                         value_clamp[6] | value_clamp[5] | value_clamp[4]};
      slot_end   <= fifo_read & fifo_head.last & (fifo_head.symbol == 4'd13);
    end
  end

  assign clamp_any = |clamp_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_clamp   <= 1'b0;
      slot_pending <= 1'b0;
    end
    else if (slot_end) begin
      slot_clamp   <= 1'b0;
      slot_pending <= slot_clamp | clamp_any;
    end
    else begin
      slot_clamp   <= slot_clamp | clamp_any;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count   <= 16'd0;
      slot_clamped <= 1'b0;
    end
    else if (slot_sent) begin
      slot_count   <= slot_count + 16'd1;
      slot_clamped <= slot_pending;
    end
  end

  assign busy = active | (|stage_valid) | !fifo_empty | fe_valid | skid_valid | slot_sent;

endmodule
