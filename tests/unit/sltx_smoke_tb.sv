// ============================================================================
// sltx_smoke_tb.sv  One small slot through the whole block
// ============================================================================

`timescale 1ns/1ps

module sltx_smoke_tb;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  int   errors;
  bit   abort;
  bit   core_reset;

  always #0.452 clk = !clk;

  initial begin
    #1.1;
    forever #2.0 pclk = !pclk;
  end

  logic         desc_valid;
  logic         desc_ready;
  logic         desc_last;
  logic [63:0]  desc_data;
  logic         bits_valid;
  logic         bits_ready;
  logic         bits_last;
  logic [63:0]  bits_data;
  logic         fe_valid;
  logic         fe_ready;
  logic [127:0] fe_data;
  logic         fe_sop;
  logic [3:0]   fe_symbol;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [5:0]   scan_out;

  sltx dut (
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_last  (desc_last),
    .desc_data  (desc_data),
    .bits_valid (bits_valid),
    .bits_ready (bits_ready),
    .bits_last  (bits_last),
    .bits_data  (bits_data),
    .fe_valid   (fe_valid),
    .fe_ready   (fe_ready),
    .fe_data    (fe_data),
    .fe_sop     (fe_sop),
    .fe_symbol  (fe_symbol),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (6'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] value);
    @(negedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= data;
    @(negedge pclk);
    penable <= 1'b1;
    @(negedge pclk);
    while (!pready) begin
      @(negedge pclk);
    end
    value = prdata;
    if (pslverr) begin
      $display("BENCH FAIL pslverr at %h", address);
      errors++;
    end
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  // ==========================================================================
  // Encoder
  // ==========================================================================

  // Carrier of 10 PRBs, one subchannel of 10 PRBs, PSCCH on symbols 1 and 2
  // over the whole allocation, PSSCH DMRS on symbols 4 and 9, QPSK.
  localparam int PRBS = 10;

  function automatic int symbol_beats(int l);
    int bits;
    if (l <= 2) begin
      bits = 2 * 9 * PRBS;
    end
    else if (l == 4 || l == 9) begin
      bits = 2 * 6 * PRBS;
    end
    else begin
      bits = 2 * 12 * PRBS;
    end
    return (bits + 63) / 64;
  endfunction

  task automatic send_descriptor();
    logic [63:0] header;
    header        = 64'd0;
    header[4:0]   = 5'd0;
    header[9:5]   = 5'd0;
    header[14:10] = 5'd1;
    header[17:15] = 3'd0;
    header[18]    = 1'b0;
    header[32:19] = 14'b00_0010_0001_0000;
    header[34:33] = 2'd0;
    header[35]    = 1'b0;
    header[40:36] = 5'd0;
    header[56:41] = 16'd77;
    desc_data  <= header;
    desc_last  <= 1'b1;
    desc_valid <= 1'b1;
    while (!desc_ready && !abort) begin
      @(negedge clk);
    end
    @(negedge clk);
    desc_valid <= 1'b0;
    desc_last  <= 1'b0;
  endtask

  task automatic send_bits();
    for (int l = 1; l <= 12 && !abort; l++) begin
      for (int b = 0; b < symbol_beats(l) && !abort; b++) begin
        bits_data  <= {$urandom, $urandom};
        bits_last  <= (l == 12) && (b == symbol_beats(l) - 1);
        bits_valid <= 1'b1;
        while (!bits_ready && !abort) begin
          @(negedge clk);
        end
        @(negedge clk);
      end
    end
    bits_valid <= 1'b0;
    bits_last  <= 1'b0;
  endtask

  // ==========================================================================
  // Front end monitor
  // ==========================================================================

  int beats_in_symbol;
  int symbols_seen;
  int expected_symbol;
  int total_beats;

  always @(posedge clk) begin
    if (dut.rst) begin
      beats_in_symbol = 0;
      symbols_seen    = 0;
      expected_symbol = 0;
      total_beats     = 0;
    end
    if (fe_valid && fe_ready) begin
      total_beats++;
      if (fe_sop) begin
        if (symbols_seen > 0) begin
          if (beats_in_symbol != ((expected_symbol == 0) ? 556 : 548)) begin
            $display("BENCH FAIL symbol %0d had %0d beats", expected_symbol, beats_in_symbol);
            errors++;
          end
          expected_symbol++;
        end
        beats_in_symbol = 0;
        symbols_seen++;
        $display("symbol %0d starts at %0t", fe_symbol, $time);
      end
      if (fe_symbol != 4'(expected_symbol)) begin
        $display("BENCH FAIL beat of symbol %0d during symbol %0d", fe_symbol, expected_symbol);
        errors++;
      end
      beats_in_symbol++;
    end
  end

  // ==========================================================================
  // Reset checks
  // ==========================================================================

  // No handshake in any cycle of the core reset, and no unknown control
  // output once both resets have acted.
  bit resets_done;

  always @(posedge clk) begin
    if (dut.rst && (desc_ready || bits_ready || fe_valid)) begin
      $display("BENCH FAIL handshake output high in core reset");
      errors++;
    end
    if (resets_done && ((^{desc_ready, bits_ready, fe_valid, fe_sop, fe_symbol, pready, pslverr, irq, prdata, scan_out}) === 1'bx)) begin
      $display("BENCH FAIL unknown control output at %0t", $time);
      errors++;
    end
    if (fe_valid && ((^fe_data) === 1'bx)) begin
      $display("BENCH FAIL unknown sample in symbol %0d at %0t", fe_symbol, $time);
      errors++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;

    errors          = 0;
    abort           = 1'b0;
    resets_done     = 1'b0;
    symbols_seen    = 0;
    expected_symbol = 0;
    beats_in_symbol = 0;
    total_beats     = 0;
    desc_valid      = 1'b0;
    desc_last       = 1'b0;
    desc_data       = 64'd0;
    bits_valid      = 1'b0;
    bits_last       = 1'b0;
    bits_data       = 64'd0;
    fe_ready        = 1'b1;
    psel            = 1'b0;
    penable         = 1'b0;
    pwrite          = 1'b0;
    paddr           = 12'd0;
    pwdata          = 32'd0;
    rst_n           = 1'b0;
    presetn         = 1'b0;
    repeat (8) @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (3) @(negedge pclk);
    resets_done = 1'b1;

    // Carrier of 10 PRBs and subchannels of 10 PRBs
    apb_access(1'b1, 12'h004, 32'h0000_0A0A, value);
    apb_access(1'b1, 12'h00C, 32'd9, value);
    apb_access(1'b1, 12'h010, 32'd1, value);
    value = 32'd1;
    while (value[0]) begin
      apb_access(1'b0, 12'h010, 32'd0, value);
    end

    // One slot, or with +core_reset a slot cut by a core reset and then a
    // whole slot
    core_reset = $test$plusargs("core_reset");
    abort      = 1'b0;
    @(negedge clk);
    fork
      send_descriptor();
      send_bits();
      if (core_reset) begin
        wait (symbols_seen == 4);
        @(negedge clk);
        abort = 1'b1;
        rst_n = 1'b0;
        repeat (24) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    if (core_reset) begin
      abort = 1'b0;
      repeat (10) @(negedge clk);
      fork
        send_descriptor();
        send_bits();
      join
    end

    wait (symbols_seen == 14 && beats_in_symbol == 548);
    repeat (100) @(negedge pclk);
    apb_access(1'b0, 12'h020, 32'd0, value);
    if (value != 32'd1) begin
      $display("BENCH FAIL SLOT_COUNT %0d", value);
      errors++;
    end
    apb_access(1'b0, 12'h024, 32'd0, value);
    $display("ERROR_COUNT %h", value);
    if (value != 32'd0) begin
      $display("BENCH FAIL errors counted");
      errors++;
    end
    apb_access(1'b0, 12'h014, 32'd0, value);
    $display("STATUS %h", value);
    $display("FIGURE fe_beats %0d", total_beats);
    if (total_beats != 556 + 13 * 548) begin
      $display("BENCH FAIL %0d beats", total_beats);
      errors++;
    end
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
    #500us;
    $display("BENCH FAIL watchdog, %0d symbols", symbols_seen);
    $finish;
  end

endmodule
