// ============================================================================
// sltx_engine_tb.sv  Transform engine against the reference model
// ============================================================================

module sltx_engine_tb;

  parameter int SAMPLE_WIDTH = 18;

  localparam int MAX_CASES      = 16;
  localparam int WORDS          = 1024;
  localparam int READS          = 1536;
  localparam int SYMBOL_CYCLES  = 3082;
  localparam int LATENCY        = 15;
  localparam int ENDING_CYCLES  = 420;
  localparam int TAIL_START     = 7;
  localparam int WATCHDOG       = 40000;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [63:0] grids    [MAX_CASES*WORDS];
  logic [63:0] expected [MAX_CASES*WORDS];
  logic [15:0] info     [MAX_CASES];      // {prbs, exponent}
  logic [31:0] rows     [READS];          // row of each bank, bank 0 low
  string       directory;
  int          cases;

  initial begin
    if (!$value$plusargs("dir=%s", directory) || !$value$plusargs("cases=%d", cases)) begin
      $fatal(1, "usage: +dir=DIRECTORY +cases=N");
    end
    if (cases > MAX_CASES) begin
      $fatal(1, "at most %0d cases", MAX_CASES);
    end
    $readmemh({directory, "/grid.hex"}, grids);
    $readmemh({directory, "/expect.hex"}, expected);
    $readmemh({directory, "/info.hex"}, info);
    $readmemh({directory, "/rows.hex"}, rows);
  end

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst;
  logic         start_valid;
  logic         start_ready;
  logic         start_buffer;
  logic [7:0]   start_prbs;
  logic         done;
  logic         done_buffer;
  logic [4:0]   done_exponent;
  logic         busy;
  logic         ending;
  logic         read_buffer;
  logic [3:0]   read_enable;
  logic [31:0]  read_row;
  logic         write_buffer;
  logic [3:0]   write_enable;
  logic [31:0]  write_row;
  logic [255:0] write_data;
  logic [511:0] bank_data;

  always #1 clk = ~clk;

  sltx_engine #(
    .SAMPLE_WIDTH (SAMPLE_WIDTH)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .start_valid   (start_valid),
    .start_ready   (start_ready),
    .start_buffer  (start_buffer),
    .start_prbs    (start_prbs),
    .done          (done),
    .done_buffer   (done_buffer),
    .done_exponent (done_exponent),
    .busy          (busy),
    .ending        (ending),
    .read_buffer   (read_buffer),
    .read_enable   (read_enable),
    .read_row      (read_row),
    .write_buffer  (write_buffer),
    .write_enable  (write_enable),
    .write_row     (write_row),
    .write_data    (write_data),
    .bank_data     (bank_data)
  );

  // --------------------------------------------------------------------------
  // Bank model
  // --------------------------------------------------------------------------

  // Request register, SRAM and capture register of each bank controller, so
  // read data is valid three cycles after the request. Outside that cycle
  // the capture register shows noise.
  function automatic int bank_of(input int word);
    bank_of = (word & 3) + ((word >> 2) & 3) + ((word >> 4) & 3) + ((word >> 6) & 3) + ((word >> 8) & 3);
    bank_of = bank_of & 3;
  endfunction

  logic [63:0]      memory [8][256];
  logic [7:0]       request_read;
  logic [7:0]       request_write;
  logic [7:0][7:0]  request_row;
  logic [7:0][63:0] request_data;
  logic [7:0]       sram_read;
  logic [7:0][63:0] sram_data;
  logic [7:0][63:0] capture;
  int               errors;
  int               cycle;

  assign bank_data = capture;

  int bank;
  bit reads;
  bit writes;

  always @(posedge clk) begin
    for (int controller = 0; controller < 8; controller++) begin
      bank   = controller % 4;
      reads  = read_enable[bank] && (read_buffer == 1'(controller / 4));
      writes = write_enable[bank] && (write_buffer == 1'(controller / 4));
      if (reads && writes) begin
        $error("cycle %0d: bank controller %0d gets a read and a write", cycle, controller);
        errors++;
      end
      request_read[controller]  <= reads;
      request_write[controller] <= writes;
      request_row[controller]   <= reads ? read_row[8*bank +: 8] : write_row[8*bank +: 8];
      request_data[controller]  <= write_data[64*bank +: 64];
      if (request_write[controller]) begin
        memory[controller][request_row[controller]] <= request_data[controller];
      end
      sram_read[controller] <= request_read[controller];
      sram_data[controller] <= memory[controller][request_row[controller]];
      capture[controller]   <= sram_read[controller] ? sram_data[controller] : {$urandom, $urandom};
    end
  end

  // --------------------------------------------------------------------------
  // Grid controller and checks
  // --------------------------------------------------------------------------

  int loaded     [2];      // case waiting in each buffer, -1 when free
  int owner      [2];      // case that the engine holds in each buffer
  int check_at   [2];      // cycle at which the buffer is compared, -1 when none
  int next_load;
  int next_start;
  int finished;
  int accept_cycle;
  int last_read;
  int read_count;
  int write_count;
  int last_write;
  int accepts    [MAX_CASES];
  int reading_buffer;

  task automatic load_case(input int index);
    int buffer;
    buffer = index % 2;
    for (int word = 0; word < WORDS; word++) begin
      memory[4*buffer + bank_of(word)][word >> 2] <= grids[index*WORDS + word];
    end
    loaded[buffer] = index;
  endtask

  task automatic compare_case(input int buffer);
    int          index;
    int          mismatches;
    logic [63:0] actual;
    index      = owner[buffer];
    mismatches = 0;
    for (int word = 0; word < WORDS; word++) begin
      actual = memory[4*buffer + bank_of(word)][word >> 2];
      if (actual !== expected[index*WORDS + word]) begin
        if (mismatches < 8) begin
          $error("case %0d word %0d: %h, model %h", index, word, actual, expected[index*WORDS + word]);
        end
        mismatches++;
      end
    end
    errors   += mismatches;
    finished += 1;
    $display("case %0d: %0d of %0d words differ", index, mismatches, WORDS);
    check_at[buffer] = -1;
    owner[buffer]    = -1;
  endtask

  // Slots of a symbol: 256 reads a pass, one slot of bubble between passes.
  function automatic bit read_slot(input int offset);
    read_slot = (offset >= 0) && (offset % 2 == 0) && ((offset / 2) % 257 < 256) && (offset / 2 < 1541);
  endfunction

  function automatic int read_index(input int offset);
    read_index = 256 * (offset / 514) + (offset / 2) % 257;
  endfunction

  initial begin
    errors       = 0;
    cycle        = 0;
    next_load    = 0;
    next_start   = 0;
    finished     = 0;
    accept_cycle = -1;
    last_read    = -1;
    read_count   = 0;
    write_count  = 0;
    last_write   = -1;
    reading_buffer = 0;
    loaded       = '{-1, -1};
    owner        = '{-1, -1};
    check_at     = '{-1, -1};
    rst          = 1'b1;
    start_valid  = 1'b0;
    start_buffer = 1'b0;
    start_prbs   = '0;
    repeat (20) @(posedge clk);
    rst = 1'b0;
  end

  int offset;
  int index;
  bit expect_read;
  bit expect_ending;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst) begin
      offset        = cycle - accept_cycle - 1;
      expect_read   = (accept_cycle >= 0) && read_slot(offset);
      index         = read_index(offset);
      expect_ending = !((accept_cycle >= 0) && (cycle > accept_cycle) && (last_read - cycle > ENDING_CYCLES));

      // Icarus gets $isunknown wrong on vectors over 32 bits, so the check
      // uses a reduction XOR, which is unknown when any bit is.
      if ((^{start_ready, done, done_buffer, done_exponent, busy, ending, read_buffer, read_enable,
             read_row, write_buffer, write_enable, write_row}) === 1'bx) begin
        $error("cycle %0d: control output unknown", cycle);
        errors++;
      end

      // Reads in order, on their own slots
      if ((read_enable != 4'b0000) != expect_read || (expect_read && read_enable != 4'b1111)) begin
        $error("cycle %0d: read_enable %b, expected %0d", cycle, read_enable, expect_read);
        errors++;
      end
      if (expect_read && read_enable == 4'b1111) begin
        if (read_row !== rows[index] || read_buffer !== 1'(reading_buffer)) begin
          $error("cycle %0d: read %0d of buffer %0d rows %h, expected %0d %h", cycle, index, read_buffer, read_row,
                 reading_buffer, rows[index]);
          errors++;
        end
        read_count++;
      end

      if (write_enable != 4'b0000) begin
        write_count++;
        last_write = cycle;
      end

      if (ending !== expect_ending) begin
        $error("cycle %0d: ending %b, expected %b", cycle, ending, expect_ending);
        errors++;
      end

      if ((read_enable != 4'b0000 || write_enable != 4'b0000 || done) && !busy) begin
        $error("cycle %0d: busy low while active", cycle);
        errors++;
      end

      // Completion
      if (done) begin
        if (owner[done_buffer] < 0) begin
          $error("cycle %0d: done for buffer %0d, which holds no symbol", cycle, done_buffer);
          errors++;
        end
        else begin
          if (last_write != cycle - 1) begin
            $error("cycle %0d: done %0d cycles after the last write", cycle, cycle - last_write);
            errors++;
          end
          if (done_exponent !== info[owner[done_buffer]][4:0]) begin
            $error("case %0d: exponent %0d, model %0d", owner[done_buffer], done_exponent, info[owner[done_buffer]][4:0]);
            errors++;
          end
          check_at[done_buffer] = cycle + 3;
        end
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (check_at[buffer] == cycle) begin
          compare_case(buffer);
        end
      end

      // Start handshake
      if (start_valid && start_ready) begin
        accepts[next_start]     = cycle;
        accept_cycle            = cycle;
        reading_buffer          = int'(start_buffer);
        last_read               = cycle + SYMBOL_CYCLES - 1;
        owner[start_buffer]     = loaded[start_buffer];
        loaded[start_buffer]    = -1;
        next_start++;
        start_valid <= 1'b0;
      end

      // Buffers and starts
      if (next_load < cases && loaded[next_load % 2] < 0 && owner[next_load % 2] < 0) begin
        load_case(next_load);
        next_load++;
      end
      // The last two symbols start late: one while the writes of the one
      // before are in flight, one when the engine is idle.
      if (next_start < cases && loaded[next_start % 2] == next_start && !(start_valid && !start_ready)
          && !(next_start == cases - 2 && cycle < last_read + TAIL_START)
          && !(next_start == cases - 1 && (cycle < last_read + LATENCY + 4 || busy))) begin
        start_valid  <= 1'b1;
        start_buffer <= 1'(next_start % 2);
        start_prbs   <= info[next_start][15:8];
      end

      if (finished == cases && !busy) begin
        report();
      end
      if (cycle > WATCHDOG) begin
        $error("watchdog: %0d of %0d cases finished", finished, cases);
        errors++;
        report();
      end
    end
  end

  task automatic report();
    if (read_count != cases * READS || write_count != cases * READS) begin
      $error("%0d reads and %0d writes for %0d cases", read_count, write_count, cases);
      errors++;
    end
    for (int index = 1; index < cases; index++) begin
      $display("symbol %0d accepted %0d cycles after symbol %0d", index, accepts[index] - accepts[index - 1], index - 1);
      if ((index < cases - 2) ? (accepts[index] - accepts[index - 1] != SYMBOL_CYCLES)
                              : (accepts[index] - accepts[index - 1] <= SYMBOL_CYCLES)) begin
        $error("symbols %0d and %0d accepted %0d cycles apart", index - 1, index, accepts[index] - accepts[index - 1]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("ENGINE PASS width %0d, %0d cases, %0d cycles a symbol", SAMPLE_WIDTH, cases, accepts[1] - accepts[0]);
      $finish;
    end
    else begin
      $fatal(1, "ENGINE FAIL width %0d, %0d errors", SAMPLE_WIDTH, errors);
    end
  endtask

endmodule
