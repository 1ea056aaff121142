// ============================================================================
// sltx_apb_regs_tb.sv  Registers, snapshot and status crossings, resets
// ============================================================================

`timescale 1ns/1ps

module sltx_apb_regs_tb;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  int   errors;

  always #0.452 clk = !clk;

  initial begin
    #1.37;
    forever #2.0 pclk = !pclk;
  end

  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        config_valid;
  logic [7:0]  config_prbs;
  logic [6:0]  config_subch_size;
  logic [15:0] config_pscch_id;
  logic [4:0]  config_out_shift;
  logic [15:0] slot_count;
  logic [15:0] desc_error_count;
  logic [15:0] bits_error_count;
  logic        core_busy;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic apb_clk;
  logic apb_rst;
  logic apb_rst_early;
  logic core_rst;
  logic core_rst_early;

  sltx_clock_mux u_apb_clock_mux (
    .clk       (clk),
    .pclk      (pclk),
    .test_mode (1'b0),
    .mux_clk   (apb_clk)
  );

  sltx_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .reset_n   (presetn),
    .test_mode (1'b0),
    .rst_early (apb_rst_early),
    .rst       (apb_rst)
  );

  sltx_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (1'b0),
    .rst_early (core_rst_early),
    .rst       (core_rst)
  );

  sltx_apb_regs u_apb_regs (
    .pclk              (apb_clk),
    .prst              (apb_rst),
    .prst_early        (apb_rst_early),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .irq               (irq),
    .rst_n             (rst_n),
    .clk               (clk),
    .rst               (core_rst),
    .config_valid      (config_valid),
    .config_prbs       (config_prbs),
    .config_subch_size (config_subch_size),
    .config_pscch_id   (config_pscch_id),
    .config_out_shift  (config_out_shift),
    .slot_count        (slot_count),
    .desc_error_count  (desc_error_count),
    .bits_error_count  (bits_error_count),
    .core_busy         (core_busy)
  );

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data, output logic error);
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
    read_data = prdata;
    error     = pslverr;
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] ignored;
    logic        error;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== expect_error) begin
      $display("BENCH FAIL write %h: pslverr %b", address, error);
      errors++;
    end
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected, bit expect_error = 1'b0);
    logic [31:0] value;
    logic        error;
    apb_access(1'b0, address, 32'd0, value, error);
    if (value !== expected || error !== expect_error) begin
      $display("BENCH FAIL read %h: %h pslverr %b, expected %h pslverr %b", address, value, error, expected, expect_error);
      errors++;
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, 32'd0, value, error);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  task automatic check_config(logic [7:0] prbs, logic [6:0] subch, logic [15:0] pscch, logic [4:0] shift);
    if (config_valid !== 1'b1 || config_prbs !== prbs || config_subch_size !== subch || config_pscch_id !== pscch || config_out_shift !== shift) begin
      $display("BENCH FAIL core snapshot %b %0d %0d %h %0d, expected %0d %0d %h %0d", config_valid, config_prbs, config_subch_size,
               config_pscch_id, config_out_shift, prbs, subch, pscch, shift);
      errors++;
    end
  endtask

  task automatic wait_sent();
    logic [31:0] value;
    int          tries;
    tries = 0;
    value = 32'd1;
    while (value[0] && tries < 50) begin
      apb_read(12'h010, value);
      tries++;
    end
    if (value[0]) begin
      $display("BENCH FAIL SEND_PENDING stuck");
      errors++;
    end
  endtask

  // pready stays low in the APB reset
  always @(negedge pclk) begin
    if (apb_rst && pready) begin
      $display("BENCH FAIL pready high in APB reset");
      errors++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;

    errors           = 0;
    psel             = 1'b0;
    penable          = 1'b0;
    pwrite           = 1'b0;
    paddr            = 12'd0;
    pwdata           = 32'd0;
    slot_count       = 16'd0;
    desc_error_count = 16'd0;
    bits_error_count = 16'd0;
    core_busy        = 1'b0;
    rst_n            = 1'b0;
    presetn          = 1'b0;
    wait_pclk(6);
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_pclk(4);

    // Reset values
    apb_check(12'h000, 32'h534C5458);
    apb_check(12'h004, 32'h00000A85);
    apb_check(12'h008, 32'h00000000);
    apb_check(12'h00C, 32'h00000005);
    apb_check(12'h010, 32'h00000000);
    apb_check(12'h018, 32'h00000000);
    apb_check(12'h01C, 32'h00000000);
    apb_check(12'h020, 32'h00000000);
    apb_check(12'h024, 32'h00000000);
    wait_pclk(10);
    apb_check(12'h014, 32'h00000004);
    check_config(8'd133, 7'd10, 16'd0, 5'd5);

    // Errors
    apb_check(12'h028, 32'd0, 1'b1);
    apb_check(12'h002, 32'd0, 1'b1);
    apb_check(12'h800, 32'd0, 1'b1);
    apb_write(12'h000, 32'h1, 1'b1);
    apb_write(12'h014, 32'h1, 1'b1);
    apb_write(12'h020, 32'h1, 1'b1);
    apb_write(12'h024, 32'h1, 1'b1);
    apb_write(12'h030, 32'h1, 1'b1);
    apb_write(12'h005, 32'h1, 1'b1);
    apb_check(12'h000, 32'h534C5458);

    // Registers, unlisted bits and no effect before commit
    apb_write(12'h004, 32'hFFFF_7F2A);
    apb_write(12'h008, 32'hFFFF_BEEF);
    apb_write(12'h00C, 32'hFFFF_FFF3);
    apb_check(12'h004, 32'h00007F2A);
    apb_check(12'h008, 32'h0000BEEF);
    apb_check(12'h00C, 32'h00000013);
    apb_write(12'h010, 32'h0);
    apb_check(12'h010, 32'h0);
    wait_pclk(20);
    check_config(8'd133, 7'd10, 16'd0, 5'd5);

    // Commit
    apb_write(12'h010, 32'h1);
    apb_check(12'h010, 32'h1);
    wait_sent();
    check_config(8'h2A, 7'h7F, 16'hBEEF, 5'h13);

    // Back-to-back commits: the last committed set arrives
    apb_write(12'h004, 32'h0000_0C40);
    apb_write(12'h010, 32'h1);
    apb_write(12'h004, 32'h0000_0C41);
    apb_write(12'h010, 32'h1);
    apb_write(12'h004, 32'h0000_0C42);
    apb_write(12'h010, 32'h1);
    apb_write(12'h004, 32'h0000_0C43);
    wait_sent();
    check_config(8'h42, 7'h0C, 16'hBEEF, 5'h13);

    // Status, counters and interrupts
    apb_write(12'h01C, 32'h7);
    apb_check(12'h01C, 32'h7);
    @(negedge clk);
    slot_count = 16'd3;
    core_busy  = 1'b1;
    wait_pclk(30);
    apb_check(12'h020, 32'd3);
    apb_check(12'h014, 32'h6);
    apb_check(12'h018, 32'h1);
    if (irq !== 1'b1) begin
      $display("BENCH FAIL irq low with SLOT_DONE enabled");
      errors++;
    end
    @(negedge clk);
    desc_error_count = 16'd2;
    bits_error_count = 16'd7;
    wait_pclk(30);
    apb_check(12'h024, 32'h0007_0002);
    apb_check(12'h018, 32'h7);
    apb_write(12'h018, 32'h5);
    apb_check(12'h018, 32'h2);
    apb_write(12'h01C, 32'h1);
    wait_pclk(2);
    if (irq !== 1'b0) begin
      $display("BENCH FAIL irq high with only DESC_ERROR pending and disabled");
      errors++;
    end
    apb_write(12'h018, 32'h2);
    apb_check(12'h018, 32'h0);

    // Core reset alone: snapshot lost, committed set sent again, no event
    apb_write(12'h01C, 32'h7);
    @(negedge clk);
    rst_n = 1'b0;
    slot_count       = 16'd0;
    desc_error_count = 16'd0;
    bits_error_count = 16'd0;
    core_busy        = 1'b0;
    wait_pclk(4);
    apb_check(12'h014, 32'h1);
    apb_check(12'h020, 32'h0);
    if (config_valid !== 1'b0) begin
      $display("BENCH FAIL config_valid in core reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    wait_pclk(30);
    check_config(8'h42, 7'h0C, 16'hBEEF, 5'h13);
    apb_check(12'h014, 32'h4);
    apb_check(12'h018, 32'h0);
    if (irq !== 1'b0) begin
      $display("BENCH FAIL irq after core reset");
      errors++;
    end

    // APB reset alone: defaults return and are sent
    @(negedge pclk);
    presetn = 1'b0;
    wait_pclk(4);
    presetn = 1'b1;
    wait_pclk(30);
    apb_check(12'h004, 32'h00000A85);
    apb_check(12'h01C, 32'h0);
    check_config(8'd133, 7'd10, 16'd0, 5'd5);

    // Both resets at their minimum lengths
    apb_write(12'h008, 32'h1234);
    apb_write(12'h010, 32'h1);
    @(negedge pclk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    wait_pclk(4);
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_pclk(30);
    check_config(8'd133, 7'd10, 16'd0, 5'd5);
    apb_check(12'h008, 32'h0);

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
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
