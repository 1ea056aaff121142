// ============================================================================
// sltx_grid_tb.sv  Grid control, banks and readout against a bank model
// ============================================================================

`timescale 1ns/1ps

module sltx_grid_tb;
  import sltx_pkg::*;

  // ==========================================================================
  // Clock, reset and options
  // ==========================================================================

  logic clk = 1'b0;
  logic rst;
  logic rst_early;
  int   seed;
  int   ready_percent;
  int   errors;

  always #0.452 clk = !clk;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    void'($urandom(seed));
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         buffer_request;
  logic         buffer_grant;
  logic         grant_buffer;
  logic         symbol_done;
  logic [7:0]   symbol_prbs;
  logic         write_valid;
  logic [8:0]   write_group;
  logic [127:0] write_data;
  logic [3:0]   mapper_enable;
  logic [7:0]   mapper_row;
  logic [255:0] mapper_data;
  logic         queue_push;
  logic         queue_ready;
  logic [3:0]   queue_symbol;
  logic [1:0]   queue_kind;
  logic         queue_buffer;
  logic         queue_release;
  logic         queue_long_prefix;
  logic [4:0]   queue_out_shift;
  logic         start_valid;
  logic         start_ready;
  logic         start_buffer;
  logic [7:0]   start_prbs;
  logic         done;
  logic         done_buffer;
  logic [4:0]   done_exponent;
  logic         engine_ending;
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
  logic         grid_busy;
  logic         read_valid;
  logic         read_buffer;
  logic [31:0]  read_row;
  logic [511:0] bank_data;
  logic [7:0]   bank_clock_enable;
  logic         fe_valid;
  logic         fe_ready;
  logic [127:0] fe_data;
  logic         fe_sop;
  logic [3:0]   fe_symbol;
  logic [15:0]  slot_count;
  logic         readout_busy;

  sltx_grid_ctrl u_grid (
    .clk               (clk),
    .rst               (rst),
    .buffer_request    (buffer_request),
    .buffer_grant      (buffer_grant),
    .grant_buffer      (grant_buffer),
    .symbol_done       (symbol_done),
    .symbol_prbs       (symbol_prbs),
    .write_valid       (write_valid),
    .write_group       (write_group),
    .write_data        (write_data),
    .mapper_enable     (mapper_enable),
    .mapper_row        (mapper_row),
    .mapper_data       (mapper_data),
    .queue_push        (queue_push),
    .queue_ready       (queue_ready),
    .queue_symbol      (queue_symbol),
    .queue_kind        (queue_kind),
    .queue_buffer      (queue_buffer),
    .queue_release     (queue_release),
    .queue_long_prefix (queue_long_prefix),
    .queue_out_shift   (queue_out_shift),
    .start_valid       (start_valid),
    .start_ready       (start_ready),
    .start_buffer      (start_buffer),
    .start_prbs        (start_prbs),
    .done              (done),
    .done_buffer       (done_buffer),
    .done_exponent     (done_exponent),
    .engine_ending     (engine_ending),
    .entry_valid       (entry_valid),
    .entry_symbol      (entry_symbol),
    .entry_kind        (entry_kind),
    .entry_buffer      (entry_buffer),
    .entry_release     (entry_release),
    .entry_long_prefix (entry_long_prefix),
    .entry_out_shift   (entry_out_shift),
    .entry_pop         (entry_pop),
    .buffer_ready      (buffer_ready),
    .buffer_exponent   (buffer_exponent),
    .release_valid     (release_valid),
    .release_buffer    (release_buffer),
    .bank_owner        (bank_owner),
    .busy              (grid_busy)
  );

  // Banks on their own gated clocks, without engine requests
  for (genvar i = 0; i < 8; i++) begin : g_bank
    logic gated_clk;

    sltx_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_clock_enable[i]),
      .scan_en   (1'b0),
      .gated_clk (gated_clk)
    );

    sltx_bank_ctrl u_bank (
      .clk            (gated_clk),
      .rst            (rst),
      .owner          (bank_owner[2*(i/4) +: 2]),
      .mapper_enable  (mapper_enable[i%4]),
      .mapper_row     (mapper_row),
      .mapper_data    (mapper_data[64*(i%4) +: 64]),
      .read_enable    (1'b0),
      .read_row       (8'd0),
      .write_enable   (1'b0),
      .write_row      (8'd0),
      .write_data     (64'd0),
      .readout_enable (read_valid & (read_buffer == 1'(i/4))),
      .readout_row    (read_row[8*(i%4) +: 8]),
      .clock_enable   (bank_clock_enable[i]),
      .capture_data   (bank_data[64*i +: 64])
    );
  end

  logic readout_clk;

  sltx_clock_gate u_gate_readout (
    .clk       (clk),
    .enable    (readout_busy | entry_valid | rst | rst_early),
    .scan_en   (1'b0),
    .gated_clk (readout_clk)
  );

  sltx_readout u_readout (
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
    .entry_pop         (entry_pop),
    .buffer_ready      (buffer_ready),
    .buffer_exponent   (buffer_exponent),
    .release_valid     (release_valid),
    .release_buffer    (release_buffer),
    .read_valid        (read_valid),
    .read_buffer       (read_buffer),
    .read_row          (read_row),
    .bank_data         (bank_data),
    .fe_valid          (fe_valid),
    .fe_ready          (fe_ready),
    .fe_data           (fe_data),
    .fe_sop            (fe_sop),
    .fe_symbol         (fe_symbol),
    .slot_count        (slot_count),
    .busy              (readout_busy)
  );

  // ==========================================================================
  // Expected symbols
  // ==========================================================================

  typedef struct {
    int          symbol;
    int          kind;
    bit          long_prefix;
    int          scale;
    logic [31:0] samples [2048];
  } expected_t;

  expected_t expected [$];

  function automatic int position(int k);
    return 512 * (k & 3) + 128 * ((k >> 2) & 3) + 32 * ((k >> 4) & 3) + 8 * ((k >> 6) & 3) + 2 * ((k >> 8) & 3) + ((k >> 10) & 1);
  endfunction

  function automatic logic [15:0] scale_component(logic [15:0] value, int d);
    longint x;
    x = longint'($signed(value));
    if (d >= 0) begin
      x = x <<< d;
    end
    else begin
      x = (x + (64'sd1 <<< (-d - 1))) >>> (-d);
    end
    if (x > 32767) begin
      x = 32767;
    end
    if (x < -32768) begin
      x = -32768;
    end
    return 16'(x);
  endfunction

  // ==========================================================================
  // Mapper and engine stand-ins
  // ==========================================================================

  logic [31:0] grid [2][2048];
  int          symbol_scale [2];

  task automatic push_entry(int symbol, int kind, bit buffer, bit release_buffer, bit long_prefix, int out_shift);
    queue_symbol      <= 4'(symbol);
    queue_kind        <= 2'(kind);
    queue_buffer      <= buffer;
    queue_release     <= release_buffer;
    queue_long_prefix <= long_prefix;
    queue_out_shift   <= 5'(out_shift);
    while (!queue_ready) begin
      @(negedge clk);
    end
    queue_push <= 1'b1;
    @(negedge clk);
    queue_push <= 1'b0;
  endtask

  task automatic push_guard(int symbol, bit long_prefix);
    expected_t e;
    e.symbol      = symbol;
    e.kind        = KIND_GUARD;
    e.long_prefix = long_prefix;
    e.scale       = 0;
    for (int p = 0; p < 2048; p++) begin
      e.samples[p] = 32'd0;
    end
    expected.push_back(e);
    push_entry(symbol, KIND_GUARD, 1'b0, 1'b0, long_prefix, 0);
  endtask

  // One transformed symbol: grant, queue entries, 512 group writes, done
  task automatic map_symbol(int symbol, int copy_symbol, int exponent, int out_shift);
    bit        buffer;
    expected_t e;

    buffer_request <= 1'b1;
    @(negedge clk);
    while (!buffer_grant) begin
      @(negedge clk);
    end
    buffer_request <= 1'b0;
    buffer = grant_buffer;

    for (int p = 0; p < 2048; p++) begin
      grid[buffer][p] = $urandom;
    end
    e.kind        = KIND_DATA;
    e.long_prefix = copy_symbol == 0;
    e.scale       = exponent - out_shift;
    e.samples        = grid[buffer];
    if (copy_symbol >= 0) begin
      e.symbol = copy_symbol;
      e.kind   = KIND_COPY;
      expected.push_back(e);
      push_entry(copy_symbol, KIND_COPY, buffer, 1'b0, copy_symbol == 0, out_shift);
    end
    e.symbol      = symbol;
    e.kind        = KIND_DATA;
    e.long_prefix = 1'b0;
    expected.push_back(e);
    push_entry(symbol, KIND_DATA, buffer, 1'b1, 1'b0, out_shift);

    for (int g = 0; g < 512; g++) begin
      write_valid <= 1'b1;
      write_group <= 9'(g);
      write_data  <= {grid[buffer][4*g+3], grid[buffer][4*g+2], grid[buffer][4*g+1], grid[buffer][4*g]};
      @(negedge clk);
    end
    write_valid    <= 1'b0;
    symbol_done    <= 1'b1;
    symbol_prbs    <= 8'(symbol);
    symbol_scale[buffer] = exponent;
    @(negedge clk);
    symbol_done <= 1'b0;
  endtask

  // The engine takes a buffer, waits and reports the exponent
  initial begin
    start_ready   = 1'b0;
    done          = 1'b0;
    done_buffer   = 1'b0;
    done_exponent = 5'd0;
    engine_ending = 1'b1;
    forever begin
      @(negedge clk);
      if (!rst && start_valid && !start_ready) begin
        bit buffer;
        buffer = start_buffer;
        start_ready <= 1'b1;
        @(negedge clk);
        start_ready <= 1'b0;
        repeat (200 + $urandom_range(0, 300)) @(negedge clk);
        done          <= 1'b1;
        done_buffer   <= buffer;
        done_exponent <= 5'(symbol_scale[buffer]);
        @(negedge clk);
        done <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Front end and checker
  // ==========================================================================

  int  beats_seen;
  int  symbols_seen;
  bit  in_symbol;
  bit  steady_ready;
  expected_t current;

  always @(negedge clk) begin
    fe_ready <= steady_ready ? 1'b1 : ($urandom_range(1, 100) <= ready_percent);
  end

  always @(posedge clk) begin
    if (rst) begin
      in_symbol  <= 1'b0;
      beats_seen <= 0;
    end
    else begin
      if (in_symbol && !fe_valid && fe_ready && steady_ready) begin
        $display("BENCH FAIL gap inside symbol %0d at beat %0d", current.symbol, beats_seen);
        errors++;
      end
      if (fe_valid && fe_ready) begin
        int cp;
        int beats;
        int k;
        if (!in_symbol) begin
          if (expected.size() == 0) begin
            $display("BENCH FAIL unexpected beat");
            errors++;
          end
          else begin
            current = expected.pop_front();
          end
          if (!fe_sop) begin
            $display("BENCH FAIL first beat of symbol %0d without sop", current.symbol);
            errors++;
          end
        end
        else if (fe_sop) begin
          $display("BENCH FAIL sop inside symbol %0d", current.symbol);
          errors++;
        end
        cp    = current.long_prefix ? 176 : 144;
        beats = cp / 4 + 512;
        k     = (2048 - cp + 4 * (in_symbol ? beats_seen : 0)) % 2048;
        if (fe_symbol != 4'(current.symbol)) begin
          $display("BENCH FAIL symbol %0d shown as %0d", current.symbol, fe_symbol);
          errors++;
        end
        for (int i = 0; i < 4; i++) begin
          logic [31:0] bin;
          logic [31:0] want;
          bin  = current.samples[position(k + i)];
          want = {scale_component(bin[31:16], current.scale), scale_component(bin[15:0], current.scale)};
          if (fe_data[32*i +: 32] !== want && errors < 10) begin
            $display("BENCH FAIL symbol %0d sample %0d: %h, expected %h", current.symbol, k + i, fe_data[32*i +: 32], want);
            errors++;
          end
        end
        if ((in_symbol ? beats_seen : 0) + 1 == beats) begin
          in_symbol  <= 1'b0;
          beats_seen <= 0;
          symbols_seen++;
        end
        else begin
          in_symbol  <= 1'b1;
          beats_seen <= (in_symbol ? beats_seen : 0) + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors            = 0;
    symbols_seen      = 0;
    steady_ready      = 1'b0;
    buffer_request    = 1'b0;
    symbol_done       = 1'b0;
    symbol_prbs       = 8'd0;
    write_valid       = 1'b0;
    write_group       = 9'd0;
    write_data        = 128'd0;
    queue_push        = 1'b0;
    queue_symbol      = 4'd0;
    queue_kind        = 2'd0;
    queue_buffer      = 1'b0;
    queue_release     = 1'b0;
    queue_long_prefix = 1'b0;
    queue_out_shift   = 5'd0;
    rst_early         = 1'b1;
    rst               = 1'b1;
    repeat (4) @(negedge clk);
    rst_early <= 1'b0;
    @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);

    // Slot without PSFCH, front end always ready
    steady_ready = 1'b1;
    map_symbol(1, 0, 9, 5);
    for (int l = 2; l <= 12; l++) begin
      map_symbol(l, -1, $urandom_range(0, 17), $urandom_range(0, 31));
    end
    push_guard(13, 1'b0);

    // Slot with PSFCH, random back-pressure
    wait (expected.size() == 0);
    steady_ready = 1'b0;
    map_symbol(1, 0, 17, 0);
    for (int l = 2; l <= 9; l++) begin
      map_symbol(l, -1, $urandom_range(0, 17), $urandom_range(0, 31));
    end
    push_guard(10, 1'b0);
    map_symbol(12, 11, 3, 20);
    push_guard(13, 1'b0);

    // Malformed slot
    push_guard(0, 1'b1);
    for (int l = 1; l <= 13; l++) begin
      push_guard(l, 1'b0);
    end

    wait (expected.size() == 0);
    @(negedge clk);
    wait (!in_symbol);
    repeat (20) @(negedge clk);
    if (in_symbol || grid_busy || readout_busy) begin
      $display("BENCH FAIL not idle at the end");
      errors++;
    end
    if (slot_count != 16'd3) begin
      $display("BENCH FAIL slot count %0d, expected 3", slot_count);
      errors++;
    end
    $display("FIGURE symbols %0d", symbols_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
