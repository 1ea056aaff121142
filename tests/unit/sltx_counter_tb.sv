// ============================================================================
// sltx_counter_tb.sv  Slot and error counters across core resets
// ============================================================================

`timescale 1ns/1ps

module sltx_counter_tb;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #0.4069 clk = !clk;

  initial begin
    #1.1;
    forever #2.0 pclk = !pclk;
  end

  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic         desc_last  = 1'b0;
  logic [63:0]  desc_data  = 64'd0;
  logic         bits_valid = 1'b0;
  logic         bits_ready;
  logic         bits_last  = 1'b0;
  logic [63:0]  bits_data  = 64'd0;
  logic         fe_valid;
  logic         fe_ready   = 1'b1;
  logic [127:0] fe_data;
  logic         fe_sop;
  logic [3:0]   fe_symbol;
  logic         psel       = 1'b0;
  logic         penable    = 1'b0;
  logic         pwrite     = 1'b0;
  logic [11:0]  paddr      = 12'd0;
  logic [31:0]  pwdata     = 32'd0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [5:0]   scan_out;

  sltx #(
    .SAMPLE_WIDTH (16)
  ) dut (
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
  // Registers and carrier
  // ==========================================================================

  localparam logic [11:0] CARRIER     = 12'h004;
  localparam logic [11:0] PSCCH_ID    = 12'h008;
  localparam logic [11:0] OUTPUT      = 12'h00C;
  localparam logic [11:0] COMMIT      = 12'h010;
  localparam logic [11:0] STATUS      = 12'h014;
  localparam logic [11:0] IRQ_STATUS  = 12'h018;
  localparam logic [11:0] IRQ_ENABLE  = 12'h01C;
  localparam logic [11:0] SLOT_COUNT  = 12'h020;
  localparam logic [11:0] ERROR_COUNT = 12'h024;

  localparam logic [3:0] CORE_RESET   = 4'b0001;
  localparam logic [3:0] CORE_BUSY    = 4'b0010;
  localparam logic [3:0] CONFIG_VALID = 4'b0100;

  localparam logic [4:0] SLOT_DONE   = 5'b00001;
  localparam logic [4:0] DESC_ERROR  = 5'b00010;
  localparam logic [4:0] BITS_ERROR  = 5'b00100;
  localparam logic [4:0] CLAMPED     = 5'b01000;
  localparam logic [4:0] COMMIT_DONE = 5'b10000;

  localparam int PRBS       = 52;
  localparam int SUBCH_SIZE = 10;

  // ==========================================================================
  // Results
  // ==========================================================================

  int    errors = 0;
  int    checks = 0;
  string step   = "reset";

  task automatic check(string name, logic [31:0] got, logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      $display("BENCH FAIL [%s] %s: expected %h, got %h", step, name, expected, got);
      errors++;
    end
  endtask

  task automatic finish();
    if (errors == 0) begin
      $display("BENCH PASS %0d checks", checks);
    end
    else begin
      $display("BENCH FAIL %0d of %0d checks failed", errors, checks);
    end
    $finish;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Read data and pready are taken in the access phase, half a cycle before
  // the edge that ends it, which is where the slave presents them.
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] value);
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    while (!pready) begin
      @(negedge pclk);
    end
    value = prdata;
    if (pslverr) begin
      $display("BENCH FAIL [%s] pslverr at %h", step, address);
      errors++;
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value);
    apb_access(1'b0, address, 32'd0, value);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    apb_access(1'b1, address, data, value);
  endtask

  longint pclk_cycle = 0;

  always @(posedge pclk) begin
    pclk_cycle++;
  end

  // Bound on a core event reaching the registers
  task automatic settle();
    repeat (8) @(posedge clk);
    repeat (14) @(posedge pclk);
  endtask

  // ==========================================================================
  // Slot building
  // ==========================================================================

  typedef enum {
    GOOD,
    GOOD_PSFCH,
    MALFORMED,
    BITS_EARLY,
    BITS_LATE,
    DESC_LAST_ON_HEADER,
    BAD_ENTRIES,
    DESC_LAST_LATE,
    ERRORS_THEN_RESET
  } slot_kind_t;

  logic [63:0] desc_queue      [$];
  bit          desc_last_queue [$];
  logic [63:0] bits_queue      [$];
  bit          bits_last_queue [$];
  int          slot_number = 0;

  function automatic logic [63:0] header(int start, int count, bit pscch_3sym, int dmrs_mask,
                                         int mod_order, bit psfch, int entries);
    logic [63:0] value;
    value        = 64'd0;
    value[4:0]   = 5'(slot_number % 20);
    value[9:5]   = 5'(start);
    value[14:10] = 5'(count);
    value[17:15] = 3'd0;
    value[18]    = pscch_3sym;
    value[32:19] = 14'(dmrs_mask);
    value[34:33] = 2'(mod_order);
    value[35]    = psfch;
    value[40:36] = 5'(entries);
    value[56:41] = 16'(301 + 17 * slot_number);
    return value;
  endfunction

  function automatic logic [31:0] entry(int prb, int group, int shift, bit ack);
    logic [31:0] value;
    value        = 32'd0;
    value[7:0]   = 8'(prb);
    value[12:8]  = 5'(group);
    value[16:13] = 4'(shift);
    value[17]    = ack;
    return value;
  endfunction

  // PSCCH width code 0 (10 PRBs) throughout, equal to SUBCH_SIZE
  function automatic int symbol_bits(logic [63:0] value, int l);
    int alloc_prbs;
    int pscch_prbs;
    int order;
    bit pscch_symbol;
    int pssch_prbs;
    alloc_prbs   = int'(value[14:10]) * SUBCH_SIZE;
    pscch_prbs   = 10;
    order        = 2 * (int'(value[34:33]) + 1);
    pscch_symbol = l <= (value[18] ? 3 : 2);
    pssch_prbs   = pscch_symbol ? alloc_prbs - pscch_prbs : alloc_prbs;
    return (pscch_symbol ? 2 * 9 * pscch_prbs : 0) + order * pssch_prbs * (value[19 + l] ? 6 : 12);
  endfunction

  task automatic push_desc(logic [63:0] data, bit last);
    desc_queue.push_back(data);
    desc_last_queue.push_back(last);
  endtask

  task automatic push_bits(bit last);
    bits_queue.push_back({$urandom, $urandom});
    bits_last_queue.push_back(last);
  endtask

  // Coded bits of symbols 1 to L. A cut at (symbol, beat) puts bits_last
  // there and ends the slot's bits early. Extra beats follow a last expected
  // beat that goes without bits_last.
  task automatic push_slot_bits(logic [63:0] value, int cut_symbol, int cut_beat, int extra_beats);
    int last_symbol;
    int beats;
    last_symbol = value[35] ? 9 : 12;
    for (int l = 1; l <= last_symbol; l++) begin
      beats = (symbol_bits(value, l) + 63) / 64;
      for (int b = 0; b < beats; b++) begin
        if (l == cut_symbol && (b == cut_beat || (cut_beat < 0 && b == beats - 1))) begin
          push_bits(1'b1);
          return;
        end
        push_bits(extra_beats == 0 && l == last_symbol && b == beats - 1);
      end
    end
    for (int b = 0; b < extra_beats; b++) begin
      push_bits(b == extra_beats - 1);
    end
  endtask

  // Fills both queues and gives the errors that the slot must count
  task automatic build_slot(slot_kind_t kind, output int desc_errors, output int bits_errors);
    logic [63:0] value;
    desc_errors = 0;
    bits_errors = 0;
    desc_queue.delete();
    desc_last_queue.delete();
    bits_queue.delete();
    bits_last_queue.delete();

    case (kind)
      GOOD: begin
        value = header(1, 2, 1'b0, (1 << 3) | (1 << 8), 1, 1'b0, 0);
        push_desc(value, 1'b1);
        push_slot_bits(value, 0, 0, 0);
      end

      GOOD_PSFCH: begin
        value = header(0, 1, 1'b1, (1 << 4) | (1 << 7), 0, 1'b1, 3);
        push_desc(value, 1'b0);
        push_desc({entry(18, 11, 7, 1'b0), entry(5, 2, 3, 1'b1)}, 1'b0);
        push_desc({32'd0, entry(40, 29, 11, 1'b1)}, 1'b1);
        push_slot_bits(value, 0, 0, 0);
      end

      // Slot number 20 is out of range
      MALFORMED: begin
        value      = header(1, 2, 1'b0, 1 << 3, 1, 1'b0, 0);
        value[4:0] = 5'd20;
        push_desc(value, 1'b1);
        push_bits(1'b0);
        push_bits(1'b1);
        desc_errors = 1;
      end

      BITS_EARLY: begin
        value = header(1, 2, 1'b0, (1 << 3) | (1 << 8), 2, 1'b0, 0);
        push_desc(value, 1'b1);
        push_slot_bits(value, 5, -1, 0);
        bits_errors = 1;
      end

      BITS_LATE: begin
        value = header(2, 3, 1'b1, (1 << 2) | (1 << 6) | (1 << 10), 3, 1'b0, 0);
        push_desc(value, 1'b1);
        push_slot_bits(value, 0, 0, 3);
        bits_errors = 1;
      end

      // Two entries due, none sent
      DESC_LAST_ON_HEADER: begin
        value = header(0, 1, 1'b0, (1 << 3) | (1 << 8), 0, 1'b1, 2);
        push_desc(value, 1'b1);
        push_slot_bits(value, 0, 0, 0);
        desc_errors = 1;
      end

      // Entry 1 has group 30, and entry 3 lies below entry 2, the last mapped
      // one. The bits end on the first beat of symbol 1.
      BAD_ENTRIES: begin
        value = header(1, 1, 1'b0, 1 << 5, 1, 1'b1, 4);
        push_desc(value, 1'b0);
        push_desc({entry(12, 30, 1, 1'b0), entry(4, 3, 2, 1'b0)}, 1'b0);
        push_desc({entry(16, 6, 9, 1'b1), entry(20, 5, 4, 1'b1)}, 1'b1);
        push_slot_bits(value, 1, 0, 0);
        desc_errors = 2;
        bits_errors = 1;
      end

      // The one entry beat goes without desc_last, and two beats to discard follow
      DESC_LAST_LATE: begin
        value = header(3, 2, 1'b0, (1 << 4) | (1 << 9), 0, 1'b1, 2);
        push_desc(value, 1'b0);
        push_desc({entry(33, 8, 0, 1'b1), entry(7, 14, 5, 1'b0)}, 1'b0);
        push_desc({entry(44, 1, 1, 1'b1), entry(41, 1, 1, 1'b1)}, 1'b0);
        push_desc(64'hFFFF_FFFF_FFFF_FFFF, 1'b1);
        push_slot_bits(value, 0, 0, 0);
        desc_errors = 1;
      end

      // Errors in the first symbols, then a core reset drops the slot
      ERRORS_THEN_RESET: begin
        value = header(0, 2, 1'b0, 1 << 3, 1, 1'b1, 3);
        push_desc(value, 1'b1);
        push_slot_bits(value, 2, -1, 0);
        desc_errors = 1;
        bits_errors = 1;
      end
    endcase
    slot_number++;
  endtask

  // ==========================================================================
  // Encoder
  // ==========================================================================

  bit desc_idle = 1'b1;
  bit bits_idle = 1'b1;

  task automatic drive_desc();
    desc_idle = 1'b0;
    @(negedge clk);
    while (desc_queue.size() > 0) begin
      desc_data  = desc_queue.pop_front();
      desc_last  = desc_last_queue.pop_front();
      desc_valid = 1'b1;
      while (!desc_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    desc_valid = 1'b0;
    desc_last  = 1'b0;
    desc_idle  = 1'b1;
  endtask

  task automatic drive_bits();
    bits_idle = 1'b0;
    @(negedge clk);
    while (bits_queue.size() > 0) begin
      bits_data  = bits_queue.pop_front();
      bits_last  = bits_last_queue.pop_front();
      bits_valid = 1'b1;
      while (!bits_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    bits_valid = 1'b0;
    bits_last  = 1'b0;
    bits_idle  = 1'b1;
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  longint cycle       = 0;
  bit     in_reset    = 1'b1;
  int     out_symbol  = -1;
  int     out_beats   = 0;
  int     slots_out   = 0;
  int     reset_edges = 0;

  function automatic int symbol_length(int l);
    return (l == 0) ? 556 : 548;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Quiet ports in reset, from the edge after the three synchronizer stages
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 4 && (desc_ready || bits_ready || fe_valid)) begin
      $display("BENCH FAIL [%s] in core reset: desc_ready %b bits_ready %b fe_valid %b, expected 0",
               step, desc_ready, bits_ready, fe_valid);
      errors++;
    end

    // Beats of a slot that a core reset drops are not followed
    if (in_reset) begin
      out_symbol = -1;
      out_beats  = 0;
    end
    else if (fe_valid && fe_ready) begin
      if (out_beats == 0) begin
        if (!fe_sop || fe_symbol != 4'((out_symbol + 1) % 14)) begin
          $display("BENCH FAIL [%s] output: symbol %0d sop %b where symbol %0d was due",
                   step, fe_symbol, fe_sop, (out_symbol + 1) % 14);
          errors++;
        end
        out_symbol = (out_symbol + 1) % 14;
      end
      else if (fe_sop || fe_symbol != 4'(out_symbol)) begin
        $display("BENCH FAIL [%s] output: beat %0d of symbol %0d shows symbol %0d sop %b",
                 step, out_beats, out_symbol, fe_symbol, fe_sop);
        errors++;
      end
      out_beats++;
      if (out_beats == symbol_length(out_symbol)) begin
        out_beats = 0;
        if (out_symbol == 13) begin
          slots_out++;
        end
      end
    end
  end

  // ==========================================================================
  // Register checks
  // ==========================================================================

  int expected_slots = 0;
  int expected_desc  = 0;
  int expected_bits  = 0;

  task automatic expect_counters();
    logic [31:0] value;
    apb_read(SLOT_COUNT, value);
    check("SLOT_COUNT", value, 32'(expected_slots));
    apb_read(ERROR_COUNT, value);
    check("ERROR_COUNT", value, {16'(expected_bits), 16'(expected_desc)});
  endtask

  // IRQ_ENABLE holds SLOT_DONE, DESC_ERROR and BITS_ERROR, so irq follows them
  task automatic expect_interrupts(logic [4:0] expected, logic [4:0] mask);
    logic [31:0] value;
    apb_read(IRQ_STATUS, value);
    check($sformatf("IRQ_STATUS under mask %b", mask), value & 32'(mask), 32'(expected));
    check("irq", 32'(irq), 32'(|(expected & (SLOT_DONE | DESC_ERROR | BITS_ERROR))));
    apb_write(IRQ_STATUS, 32'h1F);
  endtask

  task automatic run_slot(slot_kind_t kind, string name);
    int          desc_errors;
    int          bits_errors;
    int          target;
    logic [31:0] value;
    logic [4:0]  interrupts;
    step   = name;
    target = slots_out + 1;
    build_slot(kind, desc_errors, bits_errors);
    fork
      drive_desc();
      drive_bits();
    join
    wait (slots_out >= target);
    settle();

    expected_slots++;
    expected_desc += desc_errors;
    expected_bits += bits_errors;
    expect_counters();
    apb_read(STATUS, value);
    check("STATUS[2:0]", value & 32'(CORE_RESET | CORE_BUSY | CONFIG_VALID), 32'(CONFIG_VALID));
    // CLAMPED depends on the random coded bits and is left out
    interrupts = SLOT_DONE | ((desc_errors > 0) ? DESC_ERROR : 5'd0) | ((bits_errors > 0) ? BITS_ERROR : 5'd0);
    expect_interrupts(interrupts, ~CLAMPED);
    $display("%-24s SLOT_COUNT %0d, descriptor errors %0d, coded-bit errors %0d, cycle %0d",
             name, expected_slots, expected_desc, expected_bits, cycle);
  endtask

  // Polls STATUS until the bits under mask read as given, within a number of
  // pclk cycles, and gives the cycles taken
  task automatic wait_status(logic [3:0] mask, logic [3:0] wanted, int limit, output int taken);
    logic [31:0] value;
    longint      start;
    start = pclk_cycle;
    value = 32'd0;
    apb_read(STATUS, value);
    while ((value[3:0] & mask) != wanted && pclk_cycle - start < limit) begin
      apb_read(STATUS, value);
    end
    taken = int'(pclk_cycle - start);
    check($sformatf("STATUS under mask %b", mask), {28'd0, value[3:0] & mask}, {28'd0, wanted});
  endtask

  // Waits for the first status transfers after a core reset and checks
  // that they load zeros and set no interrupt
  task automatic after_core_reset();
    int taken;
    wait_status(CORE_RESET | CONFIG_VALID, CONFIG_VALID, 200, taken);
    $display("%-24s CONFIG_VALID after %0d pclk cycles", step, taken);
    settle();
    expected_slots = 0;
    expected_desc  = 0;
    expected_bits  = 0;
    expect_counters();
    expect_interrupts(5'd0, 5'b11111);
  endtask

  task automatic expect_counters_zero_in_reset();
    logic [31:0] value;
    apb_read(SLOT_COUNT, value);
    check("SLOT_COUNT late in reset", value, 32'd0);
    apb_read(ERROR_COUNT, value);
    check("ERROR_COUNT late in reset", value, 32'd0);
    apb_read(STATUS, value);
    check("STATUS late in reset", value, 32'(CORE_RESET));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    int          taken;
    int          desc_errors;
    int          bits_errors;

    // The RTL assertions wait for the synchronized reset, so they are held
    // off until it has acted on a random start state.
    $assertoff;
    repeat (10) @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    in_reset = 1'b0;
    $asserton;

    // Configuration
    step = "configuration";
    apb_write(CARRIER, 32'(PRBS) | (32'(SUBCH_SIZE) << 8));
    apb_write(PSCCH_ID, 32'h0000_02A5);
    apb_write(OUTPUT, 32'h0000_0505);
    apb_write(COMMIT, 32'd1);
    value = 32'd1;
    while (value[0]) begin
      apb_read(COMMIT, value);
    end
    wait_status(CORE_RESET | CONFIG_VALID, CONFIG_VALID, 200, taken);
    settle();
    expect_counters();
    expect_interrupts(COMMIT_DONE, 5'b11111);
    apb_write(IRQ_ENABLE, 32'(SLOT_DONE | DESC_ERROR | BITS_ERROR));

    // Counted errors of both kinds
    run_slot(GOOD,                "a0 good");
    run_slot(MALFORMED,           "a1 malformed header");
    run_slot(BITS_EARLY,          "a2 bits_last early");
    run_slot(GOOD_PSFCH,          "a3 good, PSFCH");
    run_slot(BITS_LATE,           "a4 bits_last late");
    run_slot(DESC_LAST_ON_HEADER, "a5 desc_last on header");
    run_slot(BAD_ENTRIES,         "a6 two bad entries");
    if (expected_desc == expected_bits) begin
      $display("BENCH FAIL [sequence] error counts are equal");
      errors++;
    end

    // Core reset while pclk runs and presetn stays high
    step = "b core reset";
    @(negedge clk);
    rst_n    = 1'b0;
    in_reset = 1'b1;
    wait_status(CORE_RESET, CORE_RESET, 14, taken);
    $display("%-24s CORE_RESET after %0d pclk cycles", step, taken);
    apb_read(SLOT_COUNT, value);
    check("SLOT_COUNT", value, 32'd0);
    apb_read(ERROR_COUNT, value);
    check("ERROR_COUNT", value, 32'd0);
    apb_read(STATUS, value);
    check("STATUS", value, 32'(CORE_RESET));
    repeat (32) @(negedge pclk);
    expect_counters_zero_in_reset();

    // First status transfers after the reset
    step = "c after reset";
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    in_reset = 1'b0;
    after_core_reset();

    // Counting again from zero
    run_slot(GOOD,           "d0 good");
    run_slot(BITS_LATE,      "d1 bits_last late");
    run_slot(DESC_LAST_LATE, "d2 desc_last late");

    // Core reset of minimum length in the middle of a slot
    step = "e reset mid-slot";
    build_slot(ERRORS_THEN_RESET, desc_errors, bits_errors);
    fork
      drive_desc();
      drive_bits();
    join
    wait (out_symbol == 3);
    settle();
    expected_desc += desc_errors;
    expected_bits += bits_errors;
    expect_counters();
    apb_write(IRQ_STATUS, 32'h1F);
    @(negedge pclk);
    rst_n    = 1'b0;
    in_reset = 1'b1;
    repeat (4) @(negedge pclk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    in_reset = 1'b0;
    after_core_reset();
    run_slot(GOOD, "e1 good after reset");

    finish();
  end

  // Watchdog
  initial begin
    wait (cycle > 700000);
    $display("BENCH FAIL [%s] time-out at cycle %0d, output at symbol %0d, encoder idle %b %b",
             step, cycle, out_symbol, desc_idle, bits_idle);
    errors++;
    finish();
  end

endmodule
