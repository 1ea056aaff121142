// ============================================================================
// sltx_scan_tb.sv  Scan shift through every chain, then both resets
// ============================================================================

`timescale 1ps/1ps

module sltx_scan_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam int SHIFT_HALF_PS     = 5000;
  localparam int CLK_HALF_PS       = 452;
  localparam int PCLK_HALF_PS      = 2000;
  localparam int PCLK_START_PS     = 1300;
  localparam int RESET_CLK_CYCLES  = 16;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int RESET_CLK_PS      = RESET_CLK_CYCLES * 2 * CLK_HALF_PS;
  localparam int RESET_PCLK_PS     = RESET_PCLK_CYCLES * 2 * PCLK_HALF_PS;
  localparam int RESET_PS          = (RESET_CLK_PS > RESET_PCLK_PS) ? RESET_CLK_PS : RESET_PCLK_PS;
  localparam int IDLE_CYCLES       = 64;
  localparam int READ_TIMEOUT      = 16;
  localparam logic [31:0] BLOCK_ID = 32'h534C_5458;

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

  // clk runs at the shift period in test mode and at its own afterwards.
  // pclk keeps running in shift, so that a test clock mux that still passes
  // it breaks the chains through the APB domain.
  int clk_half_ps = SHIFT_HALF_PS;

  initial begin
    clk = 1'b0;
    forever #(clk_half_ps) clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_START_PS);
    forever #(PCLK_HALF_PS) pclk = !pclk;
  end

  // ==========================================================================
  // Unknown outputs after the resets
  // ==========================================================================

  // scan_out is not checked here, because outside shift it shows the last
  // flop of its chain, which can be a register without reset.

  logic checking;
  int   misses;

  task automatic report_unknown(input string name, input string value);
    misses++;
    if (misses <= 20) begin
      $display("MISS unknown %s = %s at %0t ps after test mode", name, value, $time);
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

  int          shift_cycles;
  logic        read_done;
  logic [31:0] read_data;

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      $display("MISS no +shift_cycles given");
      $finish;
    end
    checking   = 1'b0;
    misses     = 0;
    read_done  = 1'b0;
    rst_n      = 1'b1;
    presetn    = 1'b1;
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
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;

    // Each shift cycle prints the bits taken at its edge and the outputs
    // after it. The reset pins bypass their synchronizers in test mode, so
    // they stay released through the shift.
    for (int cycle = 1; cycle <= shift_cycles; cycle++) begin
      scan_in = 6'($urandom);
      @(posedge clk);
      @(negedge clk);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end

    // Leave test mode, then both resets at their minimum length
    scan_en = 1'b0;
    @(negedge clk);
    test_mode   = 1'b0;
    clk_half_ps = CLK_HALF_PS;
    @(negedge clk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_PS);
    rst_n    = 1'b1;
    presetn  = 1'b1;
    checking = 1'b1;
    fe_ready = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // One APB read of ID
    @(negedge pclk);
    psel   = 1'b1;
    paddr  = 12'h000;
    pwrite = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    for (int cycle = 0; cycle < READ_TIMEOUT && !read_done; cycle++) begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        read_done = 1'b1;
        read_data = prdata;
      end
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    if (!read_done) begin
      $display("MISS APB read after test mode did not complete in %0d pclk cycles", READ_TIMEOUT);
      misses++;
    end
    else if (read_data !== BLOCK_ID) begin
      $display("MISS APB read of ID after test mode returned %h", read_data);
      misses++;
    end
    else begin
      $display("APB read of ID after test mode returned %h", read_data);
    end

    repeat (8) @(posedge clk);
    @(negedge clk);
    $display("SCANTB DONE %0d", misses);
    $finish;
  end

endmodule
