// ============================================================================
// sltx_engine_ctrl.sv  Pass and address sequencing of the transform
// ============================================================================

module sltx_engine_ctrl (
  input  logic         clk,
  input  logic         rst,

  // Grid controller
  input  logic         start_valid,
  output logic         start_ready,
  input  logic         start_buffer,
  input  logic [7:0]   start_prbs,
  output logic         done,
  output logic         done_buffer,
  output logic         busy,
  output logic         ending,

  // Bank requests
  output logic         read_buffer,
  output logic [3:0]   read_enable,
  output logic [31:0]  read_row,
  output logic         write_buffer,
  output logic [3:0]   write_enable,
  output logic [31:0]  write_row,

  // Twiddle indices, two cycles after the read
  output logic [10:0]  tau_a,
  output logic [10:0]  tau_b,
  output logic [10:0]  tau_c,

  // Read crossbar, three cycles after the read
  output logic         crossbar_first,
  output logic         crossbar_buffer,
  output logic [1:0]   crossbar_rotation,
  output logic         crossbar_radix2,
  output logic [3:0]   crossbar_keep,

  // Butterfly
  output logic         butterfly_radix2,

  // Block floating point
  output logic         shift_first_pass,
  output logic         gather_valid,
  output logic         gather_restart,
  output logic         decide,
  output logic [2:0]   decide_pass,

  // Write crossbar
  output logic         store_first,
  output logic         store_second,
  output logic [1:0]   store_rotation,
  output logic         store_radix2
);

  localparam int          LATENCY      = 15;
  localparam logic [7:0]  LAST_COUNT   = 8'd255;
  localparam logic [7:0]  ENDING_COUNT = 8'd45;    // 2 x (255 - 45) = 420 cycles before the last read

  // --------------------------------------------------------------------------
  // Address helpers
  // --------------------------------------------------------------------------

  function automatic logic [1:0] digit_sum(input logic [7:0] count);
    digit_sum = count[1:0] + count[3:2] + count[5:4] + count[7:6];
  endfunction

  // Pass q reads words base + i 4^D with D = 5 - q (0 for pass 6): word i
  // lies in bank digit_sum + i, and its row is the word with digit 0 dropped.
  function automatic logic [31:0] bank_rows(input logic [2:0] pass, input logic [7:0] count);
    logic [1:0] word;
    for (int bank = 0; bank < 4; bank++) begin
      word = 2'(bank) - digit_sum(count);
      case (pass)
        3'd1:    bank_rows[8*bank +: 8] = {word, count[7:2]};
        3'd2:    bank_rows[8*bank +: 8] = {count[7:6], word, count[5:2]};
        3'd3:    bank_rows[8*bank +: 8] = {count[7:4], word, count[3:2]};
        3'd4:    bank_rows[8*bank +: 8] = {count[7:2], word};
        default: bank_rows[8*bank +: 8] = count;
      endcase
    end
  endfunction

  // tau = n x 2048 / M for the twiddle of y1, with n the sample's offset in
  // its group of M = 4 x span.
  function automatic logic [10:0] first_tau(input logic [2:0] pass, input logic [7:0] count, input logic half);
    case (pass)
      3'd1:    first_tau = {2'b0, count, half};
      3'd2:    first_tau = {2'b0, count[5:0], half, 2'b0};
      3'd3:    first_tau = {2'b0, count[3:0], half, 4'b0};
      3'd4:    first_tau = {2'b0, count[1:0], half, 6'b0};
      3'd5:    first_tau = {2'b0, half, 8'b0};
      default: first_tau = '0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------

  // The sequencer takes one slot of a read cycle and a write cycle at a
  // time and moves on at the end of the write cycle.
  typedef struct packed {
    logic        active;
    logic        bubble;
    logic [2:0]  pass;
    logic [7:0]  count;
    logic        buffer;
  } slot_t;

  logic        write_phase;
  slot_t       slot;
  slot_t       next_slot;
  slot_t       slot_after;
  logic        last_slot;
  logic        free;
  logic        accept;
  logic [9:0]  written_end;
  logic [10:0] written_start;
  logic [9:0]  written_half;

  assign last_slot    = slot.active & ~slot.bubble & (slot.pass == 3'd6) & (slot.count == LAST_COUNT);
  assign free         = ~slot.active | last_slot;
  assign accept       = start_valid & start_ready;
  assign written_half = 10'(3 * start_prbs) + 10'(start_prbs[0]);

  always_comb begin
    next_slot = slot;
    if (free) begin
      next_slot.active = accept;
      next_slot.bubble = 1'b0;
      next_slot.pass   = 3'd1;
      next_slot.count  = '0;
      next_slot.buffer = accept ? start_buffer : slot.buffer;
    end
    else if (slot.bubble) begin
      next_slot.bubble = 1'b0;
      next_slot.pass   = slot.pass + 3'd1;
      next_slot.count  = '0;
    end
    else if (slot.count == LAST_COUNT) begin
      next_slot.bubble = 1'b1;
    end
    else begin
      next_slot.count = slot.count + 8'd1;
    end
  end

  assign slot_after = write_phase ? next_slot : slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_phase   <= 1'b0;
      slot          <= '0;
      start_ready   <= 1'b0;
      ending        <= 1'b1;
      read_enable   <= '0;
      read_row      <= '0;
      read_buffer   <= 1'b0;
      written_end   <= '0;
      written_start <= '0;
    end
    else begin
      write_phase <= ~write_phase;
      slot        <= slot_after;
      start_ready <= ~write_phase & free;
      ending      <= ~slot_after.active | ((slot_after.pass == 3'd6) & ~slot_after.bubble & (slot_after.count >= ENDING_COUNT));
      if (write_phase) begin
        read_enable <= {4{next_slot.active & ~next_slot.bubble}};
        read_row    <= bank_rows(next_slot.pass, next_slot.count);
        read_buffer <= next_slot.buffer;
      end
      else begin
        read_enable <= '0;
      end
      if (accept) begin
        written_end   <= written_half;
        written_start <= 11'd1024 - 11'(written_half);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read tags
  // --------------------------------------------------------------------------

  // Tag k describes the read issued k cycles ago. Reads come every other
  // cycle, so of two neighbouring tags at most one is valid.
  typedef struct packed {
    logic        valid;
    logic [2:0]  pass;
    logic [7:0]  count;
    logic        buffer;
  } tag_t;

  tag_t             read_tag;
  tag_t [LATENCY:1] tags;
  logic [3:1][3:0]  keeps;
  logic [3:0]       keep_now;

  assign read_tag = {read_enable[0], slot.pass, slot.count, slot.buffer};

  // Words of pass 1 that the mapper did not write read as zero.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      keep_now[i] = (slot.pass != 3'd1) | ({2'(i), slot.count} < written_end) | ({1'b0, 2'(i), slot.count} >= written_start);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tags  <= '0;
      keeps <= '0;
    end
    else begin
      tags  <= {tags[LATENCY-1:1], read_tag};
      keeps <= {keeps[2:1], keep_now};
    end
  end

  // --------------------------------------------------------------------------
  // Datapath control
  // --------------------------------------------------------------------------

  tag_t twiddle_tag;
  logic [10:0] tau;

  assign twiddle_tag = tags[1].valid ? tags[1] : tags[2];
  assign tau         = first_tau(twiddle_tag.pass, twiddle_tag.count, ~tags[1].valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      tau_a <= '0;
      tau_b <= '0;
      tau_c <= '0;
    end
    else begin
      tau_a <= tau;
      tau_b <= tau << 1;
      tau_c <= tau + (tau << 1);
    end
  end

  assign crossbar_first    = tags[3].valid;
  assign crossbar_buffer   = tags[3].buffer;
  assign crossbar_rotation = digit_sum(tags[3].count);
  assign crossbar_radix2   = tags[3].pass == 3'd6;
  assign crossbar_keep     = keeps[3];

  assign butterfly_radix2  = tags[4].valid ? (tags[4].pass == 3'd6) : (tags[5].pass == 3'd6);

  assign shift_first_pass  = tags[8].valid ? (tags[8].pass == 3'd1) : (tags[9].pass == 3'd1);
  assign gather_valid      = tags[9].valid | tags[10].valid;
  assign gather_restart    = tags[9].valid & (tags[9].count == '0);
  assign decide            = tags[11].valid & (tags[11].count == LAST_COUNT) & (tags[11].pass != 3'd6);
  assign decide_pass       = tags[11].pass;

  assign store_first       = tags[13].valid;
  assign store_second      = tags[14].valid;
  assign store_rotation    = digit_sum(tags[13].valid ? tags[13].count : tags[14].count);
  assign store_radix2      = tags[13].valid ? (tags[13].pass == 3'd6) : (tags[14].pass == 3'd6);

  // --------------------------------------------------------------------------
  // Write requests and ending
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
      write_row    <= '0;
      write_buffer <= 1'b0;
      done         <= 1'b0;
      done_buffer  <= 1'b0;
    end
    else begin
      write_enable <= {4{tags[LATENCY-1].valid}};
      if (tags[LATENCY-1].valid) begin
        write_row    <= bank_rows(tags[LATENCY-1].pass, tags[LATENCY-1].count);
        write_buffer <= tags[LATENCY-1].buffer;
      end
      done <= tags[LATENCY].valid & (tags[LATENCY].pass == 3'd6) & (tags[LATENCY].count == LAST_COUNT);
      if (tags[LATENCY].valid) begin
        done_buffer <= tags[LATENCY].buffer;
      end
    end
  end

  always_comb begin
    busy = slot.active | read_tag.valid | done;
    for (int k = 1; k <= LATENCY; k++) begin
      busy = busy | tags[k].valid;
    end
  end

  // --------------------------------------------------------------------------
  // Schedule assertions
  // --------------------------------------------------------------------------

  // The histories reach 15 cycles back, so these hold only after a reset
  // of at least that length.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_checks
    assert property (@(posedge clk) disable iff (rst)
      !(read_enable[bank] && write_enable[bank] && (read_buffer == write_buffer)));

    // A word read in the last 14 cycles still waits for its write, so a
    // second read would return the value from before the previous pass.
    for (genvar k = 1; k <= 7; k++) begin : g_in_flight
      assert property (@(posedge clk) disable iff (rst)
        !(read_enable[bank] && $past(read_enable[bank], 2*k) && (read_buffer == $past(read_buffer, 2*k))
          && (read_row[8*bank +: 8] == $past(read_row[8*bank +: 8], 2*k))));
    end
  end

  assert property (@(posedge clk) disable iff (rst) !((|read_enable) && write_phase));
  assert property (@(posedge clk) disable iff (rst) !((|write_enable) && !write_phase));

  assert property (@(posedge clk) disable iff (rst) write_enable == $past(read_enable, LATENCY));
  assert property (@(posedge clk) disable iff (rst)
    !(|write_enable) || ((write_row == $past(read_row, LATENCY)) && (write_buffer == $past(read_buffer, LATENCY))));

endmodule
