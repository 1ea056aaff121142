// ============================================================================
// sltx_width_tb.sv  Model vectors at the ports at any sample width
// ============================================================================

`timescale 1ns/1ps

module sltx_width_tb #(
  parameter int SAMPLE_WIDTH = 16
);

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #0.4069 clk = !clk;

  initial begin
    #1.37;
    forever #2.0 pclk = !pclk;
  end

  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic         desc_last  = 1'b0;
  logic [63:0]  desc_data  = '0;
  logic         bits_valid = 1'b0;
  logic         bits_ready;
  logic         bits_last  = 1'b0;
  logic [63:0]  bits_data  = '0;
  logic         fe_valid;
  logic         fe_ready   = 1'b0;
  logic [127:0] fe_data;
  logic         fe_sop;
  logic [3:0]   fe_symbol;
  logic         psel       = 1'b0;
  logic         penable    = 1'b0;
  logic         pwrite     = 1'b0;
  logic [11:0]  paddr      = '0;
  logic [31:0]  pwdata     = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [5:0]   scan_out;

  sltx #(
    .SAMPLE_WIDTH (SAMPLE_WIDTH)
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
  // Settings and results
  // ==========================================================================

  localparam logic [11:0] ADDR_OUTPUT      = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT      = 12'h010;
  localparam logic [11:0] ADDR_STATUS      = 12'h014;
  localparam logic [11:0] ADDR_SLOT_COUNT  = 12'h020;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h024;

  localparam int RESET_PCLK_CYCLES = 20;
  localparam int QUIET_CYCLES      = 4000;
  localparam int COMMIT_POLLS      = 200;
  localparam int SHOWN_ERRORS      = 10;
  localparam int READY_IN_256      = 144;

  string  folder       = "tests/cases";
  string  case_name    = "";
  string  ready_mode   = "always";
  string  output_mode  = "replayed";
  int     seed         = 1;
  longint stall_limit  = 20000;
  longint cycle_limit  = 5000000;

  int     errors       = 0;
  int     mismatches   = 0;
  int     first_beat   = -1;
  int     first_symbol = -1;
  bit     finished     = 1'b0;
  longint cycle        = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void error(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("ERROR %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [135:0] parsed     [$];
  logic [135:0] desc_lines [$];
  logic [135:0] bits_lines [$];
  logic [135:0] fe_lines   [$];
  logic [135:0] cfg_lines  [$];

  int desc_count  = 0;
  int bits_count  = 0;
  int fe_count    = 0;
  int desc_errors = 0;
  int bits_errors = 0;
  int slot_count  = 0;

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9") return int'(character - "0");
    if (character >= "a" && character <= "f") return int'(character - "a") + 10;
    if (character >= "A" && character <= "F") return int'(character - "A") + 10;
    return -1;
  endfunction

  // Every line must hold exactly `digits` hex digits. Blank lines and the
  // generator's "//" banner are skipped, and any other line fails the run.
  function automatic bit read_hex(string path, int digits, int expected);
    int           handle;
    int           line_number;
    int           length;
    int           digit;
    string        text;
    logic [135:0] value;
    byte          character;

    parsed.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      error($sformatf("missing case file %s", path));
      return 1'b0;
    end

    line_number = 0;
    while ($fgets(text, handle) > 0) begin
      line_number++;
      length = text.len();
      while (length > 0) begin
        character = text.getc(length - 1);
        if (character != "\n" && character != "\r" && character != " " && character != "\t") break;
        length--;
      end
      if (length == 0) continue;
      if (length >= 2 && text.getc(0) == "/" && text.getc(1) == "/") continue;
      if (length != digits) begin
        error($sformatf("%s line %0d: %0d characters, %0d hex digits expected", path, line_number, length, digits));
        $fclose(handle);
        return 1'b0;
      end
      value = '0;
      for (int i = 0; i < length; i++) begin
        digit = hex_digit(text.getc(i));
        if (digit < 0) begin
          error($sformatf("%s line %0d: not a hex digit at column %0d", path, line_number, i + 1));
          $fclose(handle);
          return 1'b0;
        end
        value = (value << 4) | 136'(digit);
      end
      parsed.push_back(value);
    end
    $fclose(handle);

    if (expected >= 0 && parsed.size() != expected) begin
      error($sformatf("%s holds %0d lines, its .len file states %0d", path, parsed.size(), expected));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit read_case();
    string prefix;
    int    lat_count;
    int    cfg_count;
    int    previous;

    prefix = {folder, "/", case_name};
    if (!read_hex({prefix, ".len.hex"}, 8, 8)) return 1'b0;
    desc_count  = int'(parsed[0]);
    bits_count  = int'(parsed[1]);
    fe_count    = int'(parsed[2]);
    desc_errors = int'(parsed[3]);
    bits_errors = int'(parsed[4]);
    slot_count  = int'(parsed[5]);
    lat_count   = int'(parsed[6]);
    cfg_count   = int'(parsed[7]);

    if (!read_hex({prefix, ".lat.hex"}, 12, lat_count)) return 1'b0;
    if (!read_hex({prefix, ".cfg.hex"}, 16, cfg_count)) return 1'b0;
    cfg_lines = parsed;
    if (!read_hex({prefix, ".desc.hex"}, 17, desc_count)) return 1'b0;
    desc_lines = parsed;
    if (!read_hex({prefix, ".bits.hex"}, 17, bits_count)) return 1'b0;
    bits_lines = parsed;
    if (!read_hex({prefix, ".fe.hex"}, 34, fe_count)) return 1'b0;
    fe_lines = parsed;

    // Flag digits
    foreach (desc_lines[i]) begin
      if (desc_lines[i][67:64] > 1) error($sformatf("%s.desc.hex beat %0d: last flag %0h", prefix, i, desc_lines[i][67:64]));
    end
    foreach (bits_lines[i]) begin
      if (bits_lines[i][67:64] > 1) error($sformatf("%s.bits.hex beat %0d: last flag %0h", prefix, i, bits_lines[i][67:64]));
    end
    foreach (fe_lines[i]) begin
      if (fe_lines[i][135:132] > 1) error($sformatf("%s.fe.hex beat %0d: sop flag %0h", prefix, i, fe_lines[i][135:132]));
    end

    // Write indices ascending, within the descriptor
    previous = 0;
    foreach (cfg_lines[i]) begin
      if (int'(cfg_lines[i][63:44]) < previous || int'(cfg_lines[i][63:44]) > desc_count)
        error($sformatf("%s.cfg.hex line %0d: descriptor index %0d out of order", prefix, i, cfg_lines[i][63:44]));
      previous = int'(cfg_lines[i][63:44]);
    end
    return errors == 0;
  endfunction

  // ==========================================================================
  // APB
  // ==========================================================================

  // Inputs change on the falling edge and outputs are taken on the rising
  // edge that ends the access phase.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    read_data = prdata;
    if (!pready) error($sformatf("APB %s of 0x%03h: pready low in the access phase", write ? "write" : "read", address));
    if (pslverr) error($sformatf("APB %s of 0x%03h: pslverr", write ? "write" : "read", address));
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'd0, data);
  endtask

  // ==========================================================================
  // Encoder
  // ==========================================================================

  int     desc_taken = 0;
  int     desc_limit = 0;
  int     bits_taken = 0;
  bit     streaming  = 1'b0;
  longint idle       = 0;

  always @(posedge clk) begin
    if (desc_valid && desc_ready) desc_taken <= desc_taken + 1;
    if (bits_valid && bits_ready) bits_taken <= bits_taken + 1;
  end

  // A beat is offered on the falling edge after the previous one went, and
  // desc_limit only grows, so a beat and its valid hold until taken.
  always @(negedge clk) begin
    if (streaming && desc_taken < desc_limit) begin
      desc_valid <= 1'b1;
      desc_last  <= desc_lines[desc_taken][64];
      desc_data  <= desc_lines[desc_taken][63:0];
    end
    else begin
      desc_valid <= 1'b0;
    end

    if (streaming && bits_taken < bits_count) begin
      bits_valid <= 1'b1;
      bits_last  <= bits_lines[bits_taken][64];
      bits_data  <= bits_lines[bits_taken][63:0];
    end
    else begin
      bits_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Front end
  // ==========================================================================

  bit           ready_random = 1'b0;
  logic [31:0]  ready_state;
  int           fe_taken    = 0;
  bit           symbol_open = 1'b0;
  bit           held        = 1'b0;
  logic [132:0] held_beat;

  always @(negedge clk) begin
    if (ready_random) begin
      ready_state = ready_state ^ (ready_state << 13);
      ready_state = ready_state ^ (ready_state >> 17);
      ready_state = ready_state ^ (ready_state << 5);
      fe_ready <= streaming && int'(ready_state[7:0]) < READY_IN_256;
    end
    else begin
      fe_ready <= streaming;
    end
  end

  always @(posedge clk) begin
    logic [135:0] expected;
    bit           last_of_symbol;

    if (streaming) begin

      // Channel rules
      if (symbol_open && !fe_valid) error($sformatf("fe_valid low inside a symbol before beat %0d", fe_taken));
      if (held && (!fe_valid || {fe_sop, fe_symbol, fe_data} != held_beat))
        error($sformatf("beat %0d changed or withdrawn while fe_ready was low", fe_taken));
      held      <= fe_valid && !fe_ready;
      held_beat <= {fe_sop, fe_symbol, fe_data};

      if (fe_valid && !fe_ready) symbol_open <= 1'b1;

      // Beat compare
      if (fe_valid && fe_ready) begin
        if (fe_taken >= fe_count) begin
          error($sformatf("extra output beat %0d, symbol %0d", fe_taken, fe_symbol));
        end
        else begin
          expected = fe_lines[fe_taken];
          if (expected[132] != fe_sop || expected[131:128] != fe_symbol || expected[127:0] != fe_data) begin
            mismatches++;
            if (first_beat < 0) begin
              first_beat   = fe_taken;
              first_symbol = int'(expected[131:128]);
            end
            error($sformatf("beat %0d symbol %0d: expected sop %0d symbol %0d data %032h, got sop %0d symbol %0d data %032h",
                            fe_taken, expected[131:128], expected[132], expected[131:128], expected[127:0],
                            fe_sop, fe_symbol, fe_data));
          end
        end
        last_of_symbol = fe_taken + 1 >= fe_count || fe_lines[fe_taken + 1][132];
        symbol_open <= !last_of_symbol;
        fe_taken    <= fe_taken + 1;
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic void finish_bench();
    string where;
    if (finished) return;
    finished = 1'b1;
    where = $sformatf("case %s width %0d ready %s", case_name, SAMPLE_WIDTH, ready_mode);
    if (errors == 0) begin
      $display("BENCH PASS %s: %0d beats, %0d cycles", where, fe_taken, cycle);
    end
    else if (mismatches > 0) begin
      $display("BENCH FAIL %s: %0d errors, %0d beats differ, first at beat %0d symbol %0d, %0d of %0d beats taken",
               where, errors, mismatches, first_beat, first_symbol, fe_taken, fe_count);
    end
    else begin
      $display("BENCH FAIL %s: %0d errors, %0d of %0d beats taken", where, errors, fe_taken, fe_count);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk) begin
    if (streaming && !finished) begin
      if ((desc_valid && desc_ready) || (bits_valid && bits_ready) || (fe_valid && fe_ready)) idle <= 0;
      else idle <= idle + 1;
      if (idle >= stall_limit || cycle >= cycle_limit) begin
        error($sformatf("time-out after %0d cycles, %0d idle: descriptor %0d of %0d, coded bits %0d of %0d, output %0d of %0d beats",
                        cycle, idle, desc_taken, desc_count, bits_taken, bits_count, fe_taken, fe_count));
        finish_bench();
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [31:0] value;
    int          next;
    int          polls;

    void'($value$plusargs("cases=%s", folder));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("output=%s", output_mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall_cycles=%d", stall_limit));
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    ready_random = ready_mode == "random";
    ready_state  = 32'h9E37_79B9 ^ 32'(seed);
    if (ready_state == 0) ready_state = 32'h1;

    if (case_name == "") begin
      error("no case given (+case=NAME)");
      finish_bench();
    end
    if (ready_mode != "always" && ready_mode != "random") begin
      error($sformatf("unknown ready mode %s", ready_mode));
      finish_bench();
    end
    if (output_mode != "replayed" && output_mode != "written") begin
      error($sformatf("unknown output mode %s", output_mode));
      finish_bench();
    end
    if (!read_case()) finish_bench();

    // Both resets at once, longer than either minimum length
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    streaming = 1'b1;

    // Configuration writes before the descriptor beat that they precede
    next = 0;
    while (next < cfg_lines.size()) begin
      desc_limit = int'(cfg_lines[next][63:44]);
      wait (desc_taken == desc_limit);
      while (next < cfg_lines.size() && int'(cfg_lines[next][63:44]) == desc_limit) begin
        value = cfg_lines[next][31:0];

        // Release 1.1 vectors leave OUTPUT bits 12:8 clear. Each such write
        // is replayed with OUT_SHIFT copied into PSFCH_SHIFT, as the model
        // does, which keeps release 1.1's output. ECO 1 vectors
        // (+output=written) carry both fields.
        if (output_mode == "replayed" && cfg_lines[next][43:32] == ADDR_OUTPUT) value[12:8] = value[4:0];
        apb_write(cfg_lines[next][43:32], value);
        next++;
      end

      // The header must meet the committed set at the core
      polls = 0;
      do begin
        apb_read(ADDR_COMMIT, value);
        polls++;
      end while (value[0] && polls < COMMIT_POLLS);
      if (value[0]) begin
        error($sformatf("SEND_PENDING still 1 after %0d reads", polls));
        finish_bench();
      end
    end
    desc_limit = desc_count;

    // Every beat in and out, then a quiet spell for extra beats
    wait (desc_taken == desc_count && bits_taken == bits_count && fe_taken == fe_count);
    repeat (QUIET_CYCLES) @(posedge clk);

    // Counters and status
    apb_read(ADDR_SLOT_COUNT, value);
    if (value != 32'(slot_count & 16'hFFFF)) error($sformatf("SLOT_COUNT 0x%08h, expected %0d", value, slot_count));
    apb_read(ADDR_ERROR_COUNT, value);
    if (value != {16'(bits_errors), 16'(desc_errors)})
      error($sformatf("ERROR_COUNT 0x%08h, expected %0d coded-bit and %0d descriptor errors", value, bits_errors, desc_errors));
    apb_read(ADDR_STATUS, value);
    if (value[2:0] != 3'b100) error($sformatf("STATUS 0x%08h, expected CONFIG_VALID alone in bits 2:0", value));
    finish_bench();
  end

endmodule
