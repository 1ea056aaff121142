// ============================================================================
// sltx_xcheck_tb.sv  Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ps/1ps

module sltx_xcheck_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam int CLK_HALF_PS       = 452;
  localparam int PCLK_HALF_PS      = 2000;
  localparam int PCLK_START_PS     = 1300;
  localparam int RESET_CLK_CYCLES  = 16;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int RESET_CLK_PS      = RESET_CLK_CYCLES * 2 * CLK_HALF_PS;
  localparam int RESET_PCLK_PS     = RESET_PCLK_CYCLES * 2 * PCLK_HALF_PS;
  localparam int RESET_PS          = (RESET_CLK_PS > RESET_PCLK_PS) ? RESET_CLK_PS : RESET_PCLK_PS;
  localparam int READY_LOW_CYCLES  = 100;
  localparam int IDLE_CYCLES       = 400;
  localparam int TAIL_CYCLES       = 50;
  localparam int READ_TIMEOUT      = 16;
  localparam int WATCHDOG_PS       = 2_000_000;
  localparam int REPORT_LIMIT      = 20;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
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
  logic         test_mode;
  logic         scan_en;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;

  sltx dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_PS) clk = !clk;
  end

  // pclk starts out of phase with clk, so that no edges of the two coincide.
  initial begin
    pclk = 1'b0;
    #(PCLK_START_PS);
    forever #(PCLK_HALF_PS) pclk = !pclk;
  end

  int clk_edges_in_reset;
  int pclk_edges_in_reset;

  always @(posedge clk) begin
    if (!rst_n) clk_edges_in_reset++;
  end

  always @(posedge pclk) begin
    if (!presetn) pclk_edges_in_reset++;
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  logic checking;
  int   misses;

  task automatic report_unknown(input string name, input string value);
    misses++;
    if (misses <= REPORT_LIMIT) begin
      $display("MISS unknown %s = %s at %0t ps", name, value, $time);
    end
  endtask

  task automatic check_outputs();
    if ($isunknown(desc_ready)) report_unknown("desc_ready", $sformatf("%b", desc_ready));
    if ($isunknown(bits_ready)) report_unknown("bits_ready", $sformatf("%b", bits_ready));
    if ($isunknown(fe_valid))   report_unknown("fe_valid", $sformatf("%b", fe_valid));
    if ($isunknown(fe_sop))     report_unknown("fe_sop", $sformatf("%b", fe_sop));
    if ($isunknown(fe_symbol))  report_unknown("fe_symbol", $sformatf("%b", fe_symbol));
    if ($isunknown(pready))     report_unknown("pready", $sformatf("%b", pready));
    if ($isunknown(pslverr))    report_unknown("pslverr", $sformatf("%b", pslverr));
    if ($isunknown(irq))        report_unknown("irq", $sformatf("%b", irq));
    if ($isunknown(scan_out))   report_unknown("scan_out", $sformatf("%b", scan_out));
  endtask

  always @(negedge clk) begin
    if (checking) check_outputs();
  end

  always @(negedge pclk) begin
    if (checking) check_outputs();
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic        read_done;
  logic [31:0] read_data;
  logic        read_error;

  initial begin
    checking   = 1'b0;
    misses     = 0;
    read_done  = 1'b0;
    rst_n      = 1'b0;
    presetn    = 1'b0;
    desc_valid = 1'b0;
    desc_last  = 1'b0;
    desc_data  = '0;
    bits_valid = 1'b0;
    bits_last  = 1'b0;
    bits_data  = '0;
    fe_ready   = 1'b0;
    psel       = 1'b0;
    penable    = 1'b0;
    pwrite     = 1'b0;
    paddr      = '0;
    pwdata     = '0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;

    // Both resets together, at their minimum length
    #(RESET_PS);
    rst_n   = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("resets released at %0t ps after %0d clk and %0d pclk edges",
             $time, clk_edges_in_reset, pclk_edges_in_reset);
    if (clk_edges_in_reset < RESET_CLK_CYCLES || pclk_edges_in_reset < RESET_PCLK_CYCLES) begin
      $display("MISS reset shorter than its minimum length");
      misses++;
    end

    // The front end holds off at first, so that no ready term clears an
    // unknown state that the reset left behind.
    repeat (READY_LOW_CYCLES) @(posedge clk);
    #1;
    fe_ready = 1'b1;
    repeat (IDLE_CYCLES - READY_LOW_CYCLES) @(posedge clk);

    // One APB read of ID
    @(negedge pclk);
    psel    = 1'b1;
    paddr   = 12'h000;
    pwrite  = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    for (int cycle = 0; cycle < READ_TIMEOUT && !read_done; cycle++) begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        read_done  = 1'b1;
        read_data  = prdata;
        read_error = pslverr;
      end
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    if (read_done) begin
      $display("APB read of ID returned %h, pslverr %b", read_data, read_error);
    end
    else begin
      $display("MISS APB read did not complete in %0d pclk cycles", READ_TIMEOUT);
      misses++;
    end

    repeat (TAIL_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("outputs at the end: desc_ready %b, bits_ready %b, fe_valid %b, pready %b, pslverr %b, irq %b",
             desc_ready, bits_ready, fe_valid, pready, pslverr, irq);

    if (misses == 0) begin
      $display("XCHECK PASS");
    end
    else begin
      $display("XCHECK FAIL with %0d misses", misses);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_PS);
    $display("MISS watchdog at %0t ps", $time);
    $display("XCHECK FAIL with a time-out");
    $finish;
  end

endmodule
