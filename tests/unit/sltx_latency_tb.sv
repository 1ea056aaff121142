// ============================================================================
// sltx_latency_tb.sv  Symbol latency after malformed slots
// ============================================================================

`timescale 1ns/1ps

module sltx_latency_tb;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  always #0.4069 clk = !clk;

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
  // Slot list
  // ==========================================================================

  localparam int MAX_SLOTS     = 8;
  localparam int LATENCY_LIMIT = 3600;
  localparam int PRBS          = 133;
  localparam int SUBCH_SIZE    = 10;

  string       case_name;
  int          errors;
  int          slot_total;
  logic [63:0] slot_header    [MAX_SLOTS];
  bit          slot_malformed [MAX_SLOTS];
  int          slot_entries   [MAX_SLOTS];
  int          slot_bad_beats [MAX_SLOTS];

  function automatic logic [63:0] header(int slot, int start, int count, int pscch_code, bit pscch_3sym,
                                         int dmrs_mask, int mod_order, bit psfch, int entries);
    logic [63:0] value;
    value        = 64'd0;
    value[4:0]   = 5'(slot);
    value[9:5]   = 5'(start);
    value[14:10] = 5'(count);
    value[17:15] = 3'(pscch_code);
    value[18]    = pscch_3sym;
    value[32:19] = 14'(dmrs_mask);
    value[34:33] = 2'(mod_order);
    value[35]    = psfch;
    value[40:36] = 5'(entries);
    value[56:41] = 16'(1000 + 37 * slot);
    return value;
  endfunction

  // Good slot kinds, all on the 133-PRB carrier with 10-PRB subchannels
  task automatic add_good(int kind);
    int number;
    number = slot_total % 20;
    case (kind)
      0: slot_header[slot_total] = header(number, 0, 1, 0, 1'b0, (1 << 4) | (1 << 9), 0, 1'b0, 0);
      1: slot_header[slot_total] = header(number, 0, 1, 0, 1'b1, (1 << 4) | (1 << 8), 1, 1'b1, 5);
      2: slot_header[slot_total] = header(number, 2, 3, 0, 1'b1, (1 << 3) | (1 << 7) | (1 << 11), 3, 1'b0, 0);
      3: slot_header[slot_total] = header(number, 0, 1, 0, 1'b0, (1 << 5), 2, 1'b1, 16);
      default: slot_header[slot_total] = header(number, 0, 1, 0, 1'b0, (1 << 3) | (1 << 6) | (1 << 9), 0, 1'b1, 0);
    endcase
    slot_malformed[slot_total] = 1'b0;
    slot_entries[slot_total]   = int'(slot_header[slot_total][40:36]);
    slot_bad_beats[slot_total] = 0;
    slot_total++;
  endtask

  // A slot number of 20 or a PSCCH width code of 7 is out of range
  task automatic add_malformed(int beats, bit bad_width);
    slot_header[slot_total]    = bad_width ? header(slot_total, 0, 1, 7, 1'b0, 1 << 4, 0, 1'b0, 0)
                                           : header(20, 0, 1, 0, 1'b0, 1 << 4, 0, 1'b0, 0);
    slot_malformed[slot_total] = 1'b1;
    slot_entries[slot_total]   = 0;
    slot_bad_beats[slot_total] = beats;
    slot_total++;
  endtask

  // ==========================================================================
  // Slot arithmetic
  // ==========================================================================

  function automatic bit slot_psfch(int s);
    return slot_header[s][35];
  endfunction

  function automatic int last_data_symbol(int s);
    return slot_psfch(s) ? 9 : 12;
  endfunction

  function automatic int pscch_width(int code);
    case (code)
      0:       return 10;
      1:       return 12;
      2:       return 15;
      3:       return 20;
      default: return 25;
    endcase
  endfunction

  function automatic int symbol_bits(int s, int l);
    logic [63:0] value;
    int          pssch_prbs;
    int          pscch_prbs;
    int          order;
    int          bits;
    value      = slot_header[s];
    pssch_prbs = int'(value[14:10]) * SUBCH_SIZE;
    pscch_prbs = pscch_width(int'(value[17:15]));
    order      = 2 * (int'(value[34:33]) + 1);
    bits       = 0;
    if (l <= (value[18] ? 3 : 2)) begin
      bits       = 2 * 9 * pscch_prbs;
      pssch_prbs = pssch_prbs - pscch_prbs;
    end
    bits = bits + order * pssch_prbs * (value[19 + l] ? 6 : 12);
    return bits;
  endfunction

  function automatic int symbol_beats(int s, int l);
    return (symbol_bits(s, l) + 63) / 64;
  endfunction

  function automatic logic [31:0] entry(int s, int e);
    logic [31:0] value;
    value        = 32'd0;
    value[7:0]   = 8'(3 + 8 * e);
    value[12:8]  = 5'((7 * e + s) % 30);
    value[16:13] = 4'((5 * e + s) % 12);
    value[17]    = 1'((e + s) % 2);
    return value;
  endfunction

  function automatic bit guard_symbol(int s, int l);
    return slot_malformed[s] || (l == 13) || (slot_psfch(s) && l == 10);
  endfunction

  function automatic bit copy_symbol(int s, int l);
    return !slot_malformed[s] && ((l == 0) || (slot_psfch(s) && l == 11));
  endfunction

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
      $display("BENCH FAIL [apb] pslverr at %h", address);
      errors++;
    end
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  // ==========================================================================
  // Encoder
  // ==========================================================================

  // Each beat carries its slot and symbol beside it, for the monitor only.
  int desc_slot;
  bit desc_entry;
  int bits_slot;
  int bits_symbol;
  bit bits_symbol_end;

  task automatic send_descriptors();
    int beats;
    for (int s = 0; s < slot_total; s++) begin
      beats = 1 + (slot_entries[s] + 1) / 2;
      for (int b = 0; b < beats; b++) begin
        if (b == 0) begin
          desc_data <= slot_header[s];
        end
        else begin
          desc_data <= {(2 * b - 1 < slot_entries[s]) ? entry(s, 2 * b - 1) : 32'd0, entry(s, 2 * b - 2)};
        end
        desc_last  <= (b == beats - 1);
        desc_valid <= 1'b1;
        desc_slot  <= s;
        desc_entry <= (b > 0);
        while (!desc_ready) begin
          @(negedge clk);
        end
        @(negedge clk);
      end
    end
    desc_valid <= 1'b0;
    desc_last  <= 1'b0;
  endtask

  task automatic send_bits();
    int beats;
    for (int s = 0; s < slot_total; s++) begin
      for (int l = slot_malformed[s] ? 0 : 1; l <= (slot_malformed[s] ? 0 : last_data_symbol(s)); l++) begin
        beats = slot_malformed[s] ? slot_bad_beats[s] : symbol_beats(s, l);
        for (int b = 0; b < beats; b++) begin
          bits_data       <= {$urandom, $urandom};
          bits_last       <= (slot_malformed[s] || l == last_data_symbol(s)) && (b == beats - 1);
          bits_valid      <= 1'b1;
          bits_slot       <= s;
          bits_symbol     <= l;
          bits_symbol_end <= (b == beats - 1);
          while (!bits_ready) begin
            @(negedge clk);
          end
          @(negedge clk);
        end
      end
    end
    bits_valid <= 1'b0;
    bits_last  <= 1'b0;
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  longint       cycle;
  longint       data_cycle   [MAX_SLOTS][14];
  longint       output_cycle [MAX_SLOTS][14];
  longint       entry_cycle  [MAX_SLOTS];
  longint       bits_cycle   [MAX_SLOTS];
  logic [127:0] beat_store   [556];
  logic [127:0] copy_body    [512];
  int           out_slot;
  int           out_symbol;
  int           out_beats;
  bit           out_open;
  bit           out_done;
  int           extra_beats;

  function automatic int symbol_length(int l);
    return (l == 0) ? 556 : 548;
  endfunction

  task automatic close_symbol();
    int  prefix;
    bit  nonzero;
    bit  copy_differs;
    bit  prefix_differs;
    prefix         = symbol_length(out_symbol) - 512;
    nonzero        = 1'b0;
    copy_differs   = 1'b0;
    prefix_differs = 1'b0;
    out_open       = 1'b0;

    if (out_beats != symbol_length(out_symbol)) begin
      $display("BENCH FAIL [order] slot %0d symbol %0d has %0d beats, expected %0d",
               out_slot, out_symbol, out_beats, symbol_length(out_symbol));
      errors++;
    end
    else begin
      for (int b = 0; b < out_beats; b++) begin
        nonzero = nonzero | (beat_store[b] != 128'd0);
      end
      for (int b = 0; b < prefix; b++) begin
        prefix_differs = prefix_differs | (beat_store[b] !== beat_store[512 + b]);
      end
      if (prefix_differs) begin
        $display("BENCH FAIL [prefix] slot %0d symbol %0d: prefix is not the end of the body", out_slot, out_symbol);
        errors++;
      end

      if (guard_symbol(out_slot, out_symbol) && nonzero) begin
        $display("BENCH FAIL [guard] slot %0d symbol %0d is a guard symbol but not zero", out_slot, out_symbol);
        errors++;
      end

      // A PSFCH slot without entries sends symbol 12 and its copy as zeros
      if (!guard_symbol(out_slot, out_symbol) && !nonzero
          && !(slot_psfch(out_slot) && slot_entries[out_slot] == 0 && out_symbol >= 11)) begin
        $display("BENCH FAIL [data] slot %0d symbol %0d carries data but is all zeros", out_slot, out_symbol);
        errors++;
      end

      if (copy_symbol(out_slot, out_symbol)) begin
        for (int b = 0; b < 512; b++) begin
          copy_body[b] = beat_store[prefix + b];
        end
      end
      if (out_symbol > 0 && copy_symbol(out_slot, out_symbol - 1)) begin
        for (int b = 0; b < 512; b++) begin
          copy_differs = copy_differs | (copy_body[b] !== beat_store[prefix + b]);
        end
        if (copy_differs) begin
          $display("BENCH FAIL [copy] slot %0d symbol %0d differs from its AGC copy", out_slot, out_symbol);
          errors++;
        end
      end
    end

    if (out_slot == slot_total - 1 && out_symbol == 13) begin
      out_done = 1'b1;
    end
  endtask

  task automatic take_output();
    if (out_done) begin
      extra_beats++;
      if (extra_beats == 1) begin
        $display("BENCH FAIL [order] output beat after the last slot, symbol %0d", fe_symbol);
        errors++;
      end
      return;
    end

    if (out_open && fe_sop) begin
      close_symbol();
    end

    if (!out_open) begin
      if (!fe_sop) begin
        $display("BENCH FAIL [order] beat without fe_sop after slot %0d symbol %0d", out_slot, out_symbol);
        errors++;
      end
      if (out_symbol == 13) begin
        out_slot++;
        out_symbol = 0;
      end
      else begin
        out_symbol++;
      end
      if (out_slot >= slot_total) begin
        $display("BENCH FAIL [order] output beyond the last slot");
        errors++;
        out_done = 1'b1;
        return;
      end
      if (fe_symbol != 4'(out_symbol)) begin
        $display("BENCH FAIL [order] slot %0d: symbol %0d came where %0d was due", out_slot, fe_symbol, out_symbol);
        errors++;
      end
      output_cycle[out_slot][out_symbol] = cycle;
      out_open  = 1'b1;
      out_beats = 0;
    end
    else if (fe_symbol != 4'(out_symbol)) begin
      $display("BENCH FAIL [order] slot %0d: beat of symbol %0d inside symbol %0d", out_slot, fe_symbol, out_symbol);
      errors++;
    end

    if (out_beats < 556) begin
      beat_store[out_beats] = fe_data;
    end
    out_beats++;
    if (out_beats == symbol_length(out_symbol)) begin
      close_symbol();
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (bits_valid && bits_ready) begin
        if (bits_symbol_end) begin
          data_cycle[bits_slot][bits_symbol] = cycle;
        end
        if (bits_last) begin
          bits_cycle[bits_slot] = cycle;
        end
      end
      if (desc_valid && desc_ready && desc_entry && desc_last) begin
        entry_cycle[desc_slot] = cycle;
      end
      if (fe_valid && fe_ready) begin
        take_output();
      end
    end
  end

  // ==========================================================================
  // Latency
  // ==========================================================================

  int worst_latency;
  int worst_slot;
  int worst_symbol;
  int exempt;

  task automatic judge_latency();
    longint from_cycle;
    longint to_cycle;
    int     out_index;
    int     latency;
    string  line;
    worst_latency = 0;
    worst_slot    = -1;
    worst_symbol  = -1;
    exempt        = 0;

    for (int s = 0; s < slot_total; s++) begin
      if (slot_malformed[s]) begin
        $display("slot %0d malformed, %0d coded-bit beats", s, slot_bad_beats[s]);
        continue;
      end
      line = "";
      for (int l = 1; l <= 12; l++) begin
        if (slot_psfch(s) && (l == 10 || l == 11)) begin
          continue;
        end
        if (slot_psfch(s) && l == 12) begin
          if (slot_entries[s] == 0) begin
            continue;
          end
          from_cycle = entry_cycle[s];

          // Entries taken into the store ahead of the coded bits count from
          // that earlier edge, which the intake rule allows to exceed the limit.
          if (from_cycle >= 0 && bits_cycle[s] >= 0 && from_cycle < bits_cycle[s]) begin
            $display("slot %0d symbol 12 exempt: entries taken at cycle %0d, before the last coded-bit beat at %0d",
                     s, from_cycle, bits_cycle[s]);
            exempt++;
            continue;
          end
          $display("slot %0d entries taken %0d cycles after the last coded-bit beat", s, from_cycle - bits_cycle[s]);
        end
        else begin
          from_cycle = data_cycle[s][l];
        end
        out_index = (l == 1) ? 0 : (slot_psfch(s) && l == 12) ? 11 : l;
        to_cycle  = output_cycle[s][out_index];
        if (from_cycle < 0 || to_cycle < 0) begin
          $display("BENCH FAIL [latency] slot %0d symbol %0d: no %s", s, l, (from_cycle < 0) ? "input edge" : "output beat");
          errors++;
          continue;
        end
        latency = int'(to_cycle - from_cycle);
        line    = {line, $sformatf(" %0d:%0d", l, latency)};
        if (latency > worst_latency) begin
          worst_latency = latency;
          worst_slot    = s;
          worst_symbol  = l;
        end
        if (latency > LATENCY_LIMIT) begin
          $display("BENCH FAIL [latency] slot %0d symbol %0d: %0d cycles, limit %0d", s, l, latency, LATENCY_LIMIT);
          errors++;
        end
      end
      $display("slot %0d latency by symbol%s", s, line);
    end

    $display("case %s worst latency %0d cycles at slot %0d symbol %0d, %0d PSFCH symbols exempt",
             case_name, worst_latency, worst_slot, worst_symbol, exempt);
    $display("FIGURE worst_latency_cycles %0d", worst_latency);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    apb_access(1'b0, address, 32'd0, value);
    $display("%s %h", name, value);
    if (value != expected) begin
      $display("BENCH FAIL [counters] %s %h, expected %h", name, value, expected);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;
    int          malformed;

    errors      = 0;
    slot_total  = 0;
    cycle       = 0;
    out_slot    = -1;
    out_symbol  = 13;
    out_beats   = 0;
    out_open    = 1'b0;
    out_done    = 1'b0;
    extra_beats = 0;
    desc_valid  = 1'b0;
    desc_last   = 1'b0;
    desc_data   = 64'd0;
    desc_slot   = 0;
    desc_entry  = 1'b0;
    bits_valid  = 1'b0;
    bits_last   = 1'b0;
    bits_data   = 64'd0;
    bits_slot   = 0;
    bits_symbol = 0;
    bits_symbol_end = 1'b0;
    fe_ready    = 1'b1;
    psel        = 1'b0;
    penable     = 1'b0;
    pwrite      = 1'b0;
    paddr       = 12'd0;
    pwdata      = 32'd0;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      entry_cycle[s] = -1;
      bits_cycle[s]  = -1;
      for (int l = 0; l < 14; l++) begin
        data_cycle[s][l]   = -1;
        output_cycle[s][l] = -1;
      end
    end

    // Cases
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "malformed_first";
    end
    if (case_name == "malformed_first") begin
      add_malformed(20, 1'b0);
      add_good(0);
      add_good(1);
      add_good(2);
      add_good(3);
    end
    else if (case_name == "two_malformed") begin
      add_malformed(9, 1'b0);
      add_malformed(33, 1'b0);
      add_good(1);
      add_good(0);
      add_good(4);
      add_good(2);
    end
    else if (case_name == "good_malformed_good") begin
      add_good(1);
      add_malformed(14, 1'b1);
      add_good(0);
      add_good(3);
      add_good(2);
    end
    else begin
      $display("BENCH FAIL unknown case %s", case_name);
      $finish;
    end
    malformed = 0;
    for (int s = 0; s < slot_total; s++) begin
      malformed += slot_malformed[s];
    end

    // Resets
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (3) @(negedge pclk);

    // Carrier, output shifts and commit
    apb_access(1'b1, 12'h004, 32'(PRBS) | (32'(SUBCH_SIZE) << 8), value);
    apb_access(1'b1, 12'h00C, 32'h0000_0505, value);
    apb_access(1'b1, 12'h010, 32'd1, value);
    value = 32'd1;
    while (value[0]) begin
      apb_access(1'b0, 12'h010, 32'd0, value);
    end

    // Steady encoder on both channels
    @(negedge clk);
    fork
      send_descriptors();
      send_bits();
    join
    wait (out_done);
    repeat (4000) @(negedge clk);
    if (extra_beats > 0) begin
      $display("%0d output beats after the last slot", extra_beats);
    end

    // Counters
    repeat (100) @(negedge pclk);
    expect_register(12'h020, 32'(slot_total), "SLOT_COUNT");
    expect_register(12'h024, 32'(malformed), "ERROR_COUNT");

    judge_latency();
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
    wait (slot_total > 0);
    wait (cycle > 60000 * slot_total + 40000);
    $display("BENCH FAIL [watchdog] at cycle %0d, output at slot %0d symbol %0d", cycle, out_slot, out_symbol);
    errors++;
    judge_latency();
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
