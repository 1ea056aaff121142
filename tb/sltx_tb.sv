// ============================================================================
// sltx_tb.sv  Self-checking top-level testbench of SLTX
// ============================================================================

module sltx_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // array sizes
  localparam int MAX_DESC  = 8192;
  localparam int MAX_BITS  = 65536;
  localparam int MAX_FE    = 131072;
  localparam int MAX_LAT   = 2048;
  localparam int MAX_CFG   = 1024;
  localparam int MAX_SLOTS = 64;

  // register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CARRIER     = 12'h004;
  localparam logic [11:0] ADDR_PSCCH_ID    = 12'h008;
  localparam logic [11:0] ADDR_OUTPUT      = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT      = 12'h010;
  localparam logic [11:0] ADDR_STATUS      = 12'h014;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h018;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h01C;
  localparam logic [11:0] ADDR_SLOT_COUNT  = 12'h020;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h024;

  // reset values and field masks
  localparam logic [31:0] ID_VALUE        = 32'h534C_5458;
  localparam logic [31:0] CARRIER_DEFAULT = 32'h0000_0A85;
  localparam logic [31:0] PSCCH_DEFAULT   = 32'h0000_0000;
  localparam logic [31:0] OUTPUT_DEFAULT  = 32'h0000_0005;
  localparam logic [31:0] CARRIER_MASK    = 32'h0000_7FFF;
  localparam logic [31:0] PSCCH_MASK      = 32'h0000_FFFF;
  localparam logic [31:0] OUTPUT_MASK     = 32'h0000_001F;
  localparam logic [31:0] IRQ_MASK        = 32'h0000_0007;
  localparam logic [95:0] DEFAULT_CONFIG  = {CARRIER_DEFAULT, PSCCH_DEFAULT, OUTPUT_DEFAULT};

  // register bits
  localparam logic [31:0] STATUS_CORE_RESET   = 32'h1;
  localparam logic [31:0] STATUS_CORE_BUSY    = 32'h2;
  localparam logic [31:0] STATUS_CONFIG_VALID = 32'h4;
  localparam logic [31:0] IRQ_SLOT_DONE       = 32'h1;
  localparam logic [31:0] IRQ_DESC_ERROR      = 32'h2;
  localparam logic [31:0] IRQ_BITS_ERROR      = 32'h4;

  // minimum reset length, in edges of each clock
  localparam int RESET_CLK_EDGES  = 16;
  localparam int RESET_PCLK_EDGES = 4;

  // output beats of a symbol
  localparam int FIRST_SYMBOL_BEATS = 556;
  localparam int SYMBOL_BEATS       = 548;
  localparam int LATENCY_BOUND      = 3600;
  localparam int PERIOD_GOAL        = 3100;

  // Inputs change this long after the edge that launches them. The core
  // and APB flops sit behind clock gates and the test clock mux, whose
  // outputs rise a delta after the pin, so an input changed at the edge
  // itself could be taken by the same edge.
  localparam real HOLD_NS = 0.1;

  // APB clock, asynchronous to clk. An odd number of picoseconds keeps every
  // pclk edge, and every pin change made 1 ns after one, off the clk edges.
  localparam real PCLK_HALF_NS  = 2.0;
  localparam real PCLK_PHASE_NS = 1.301;

  // watchdog
  localparam longint CYCLE_LIMIT    = 3_000_000;
  localparam longint PROGRESS_LIMIT = 80_000;

  // front-end ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SLOW   = 2;

  // reset kinds of the sweep
  localparam int KIND_CORE = 0;
  localparam int KIND_APB  = 1;
  localparam int KIND_BOTH = 2;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk        = 1'b0;
  logic         rst_n      = 1'b0;
  logic         pclk       = 1'b0;
  logic         presetn    = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic         desc_last  = 1'b0;
  logic [63:0]  desc_data  = '0;
  logic         bits_valid = 1'b0;
  logic         bits_ready;
  logic         bits_last  = 1'b0;
  logic [63:0]  bits_data  = '0;
  logic         fe_valid;
  logic         fe_ready   = 1'b1;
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
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [5:0]   scan_in    = '0;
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
  // Clocks and cycle counters
  // ==========================================================================

  real     clk_half_ns    = 0.452;
  longint  cycle          = 0;
  longint  pcycle         = 0;

  initial begin
    real period_ns;
    period_ns = 0.904;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_half_ns = period_ns / 2.0;
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // run settings
  string  test_name          = "workload";
  string  case_list          = "";
  string  headroom_case      = "fullscale";
  int     ready_mode         = READY_ALWAYS;
  bit     encoder_random     = 1'b0;
  bit     encoder_sequential = 1'b0;
  bit     encoder_paced      = 1'b0;

  // results
  int     error_count        = 0;
  int     failures_shown     = 0;
  int     mismatches         = 0;
  longint last_progress      = 0;
  longint symbol_period      = -1;

  // traffic control
  bit     traffic_abort      = 1'b0;
  bit     phase_running      = 1'b0;
  bit     desc_go            = 1'b0;
  bit     bits_go            = 1'b0;
  bit     apb_busy           = 1'b0;

  // interrupt watch
  int     irq_high_cycles    = 0;
  bit     irq_watch          = 1'b0;

  // clock edges seen since each reset pin last changed
  int     core_low_edges     = 0;
  bit     core_quiet_failed  = 1'b0;
  int     apb_low_edges      = 0;
  int     apb_high_edges     = 0;
  bit     apb_quiet_failed   = 1'b0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    error_count++;
    failures_shown++;
    if (failures_shown <= 60) $display("BENCH FAIL [%s] %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%s] %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failed checks", error_count);
    $finish;
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [31:0] ready_random = 32'h1234_5678;
  logic [31:0] desc_random  = 32'h2468_ACE1;
  logic [31:0] bits_random  = 32'h1357_9BDF;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int ready_draw(int range);
    ready_random = xorshift(ready_random);
    return int'(ready_random % range);
  endfunction

  function automatic int desc_draw(int range);
    desc_random = xorshift(desc_random);
    return int'(desc_random % range);
  endfunction

  function automatic int bits_draw(int range);
    bits_random = xorshift(bits_random);
    return int'(bits_random % range);
  endfunction

  function automatic void seed_random(int seed);
    ready_random = xorshift(32'h9E37_79B9 ^ seed);
    desc_random  = xorshift(32'h7F4A_7C15 ^ (seed * 3));
    bits_random  = xorshift(32'h94D0_49BB ^ (seed * 7));
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0]  file_len  [8];
  logic [67:0]  file_desc [MAX_DESC];
  logic [67:0]  file_bits [MAX_BITS];
  logic [135:0] file_fe   [MAX_FE];
  logic [47:0]  file_lat  [MAX_LAT];
  logic [63:0]  file_cfg  [MAX_CFG];

  string file_case = "";
  int    file_desc_count  = 0;
  int    file_bits_count  = 0;
  int    file_fe_count    = 0;
  int    file_lat_count   = 0;
  int    file_cfg_count   = 0;
  int    file_desc_errors = 0;
  int    file_bits_errors = 0;
  int    file_slots       = 0;

  // slots of a well-formed case
  bit          file_slotted    = 1'b0;
  int          file_slot_count = 0;
  int          slot_desc_start [MAX_SLOTS + 1];
  int          slot_bits_start [MAX_SLOTS + 1];
  int          slot_fe_start   [MAX_SLOTS + 1];
  logic [95:0] slot_config     [MAX_SLOTS];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Each array is filled with a top digit of F beyond the stated count
  // before reading, so that a file shorter or longer than its .len entry
  // is caught.
  function automatic bit count_matches(string path, int count, int limit, logic [3:0] last_top, logic [3:0] next_top);
    if (count > 0 && last_top == 4'hF) begin
      fail($sformatf("%s holds fewer lines than its .len file states (%0d)", path, count));
      return 1'b0;
    end
    if (count < limit && next_top != 4'hF) begin
      fail($sformatf("%s holds more lines than its .len file states (%0d)", path, count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic read_case(input string name, input bit quiet, output bit ok);
    string prefix;
    string suffixes [6];
    ok = name == file_case;
    if (ok) return;
    file_case = "";
    prefix = {"tests/cases/", name};
    suffixes = '{".len.hex", ".cfg.hex", ".desc.hex", ".bits.hex", ".fe.hex", ".lat.hex"};
    foreach (suffixes[i]) begin
      if (!file_exists({prefix, suffixes[i]})) begin
        if (!quiet) fail($sformatf("case file %s%s is missing", prefix, suffixes[i]));
        return;
      end
    end

    // counts
    for (int i = 0; i < 8; i++) file_len[i] = '1;
    $readmemh({prefix, ".len.hex"}, file_len);
    for (int i = 0; i < 8; i++) begin
      if (file_len[i] == '1) begin
        fail($sformatf("%s.len.hex has fewer than 8 lines", prefix));
        return;
      end
    end
    file_desc_count  = int'(file_len[0]);
    file_bits_count  = int'(file_len[1]);
    file_fe_count    = int'(file_len[2]);
    file_desc_errors = int'(file_len[3]);
    file_bits_errors = int'(file_len[4]);
    file_slots       = int'(file_len[5]);
    file_lat_count   = int'(file_len[6]);
    file_cfg_count   = int'(file_len[7]);
    if (file_desc_count > MAX_DESC || file_bits_count > MAX_BITS || file_fe_count > MAX_FE
        || file_lat_count > MAX_LAT || file_cfg_count > MAX_CFG) begin
      fail($sformatf("case %s exceeds the bench's array sizes", name));
      return;
    end

    // beats
    for (int i = 0; i <= file_desc_count && i < MAX_DESC; i++) file_desc[i] = '1;
    for (int i = 0; i <= file_bits_count && i < MAX_BITS; i++) file_bits[i] = '1;
    for (int i = 0; i <= file_fe_count && i < MAX_FE; i++) file_fe[i] = '1;
    for (int i = 0; i <= file_lat_count && i < MAX_LAT; i++) file_lat[i] = '1;
    for (int i = 0; i <= file_cfg_count && i < MAX_CFG; i++) file_cfg[i] = '1;
    if (file_desc_count > 0) $readmemh({prefix, ".desc.hex"}, file_desc);
    if (file_bits_count > 0) $readmemh({prefix, ".bits.hex"}, file_bits);
    if (file_fe_count > 0) $readmemh({prefix, ".fe.hex"}, file_fe);
    if (file_lat_count > 0) $readmemh({prefix, ".lat.hex"}, file_lat);
    if (file_cfg_count > 0) $readmemh({prefix, ".cfg.hex"}, file_cfg);
    if (!count_matches({prefix, ".desc.hex"}, file_desc_count, MAX_DESC,
                       file_desc[file_desc_count > 0 ? file_desc_count - 1 : 0][67:64],
                       file_desc[file_desc_count < MAX_DESC ? file_desc_count : 0][67:64])) return;
    if (!count_matches({prefix, ".bits.hex"}, file_bits_count, MAX_BITS,
                       file_bits[file_bits_count > 0 ? file_bits_count - 1 : 0][67:64],
                       file_bits[file_bits_count < MAX_BITS ? file_bits_count : 0][67:64])) return;
    if (!count_matches({prefix, ".fe.hex"}, file_fe_count, MAX_FE,
                       file_fe[file_fe_count > 0 ? file_fe_count - 1 : 0][135:132],
                       file_fe[file_fe_count < MAX_FE ? file_fe_count : 0][135:132])) return;
    if (!count_matches({prefix, ".lat.hex"}, file_lat_count, MAX_LAT,
                       file_lat[file_lat_count > 0 ? file_lat_count - 1 : 0][47:44],
                       file_lat[file_lat_count < MAX_LAT ? file_lat_count : 0][47:44])) return;
    if (!count_matches({prefix, ".cfg.hex"}, file_cfg_count, MAX_CFG,
                       file_cfg[file_cfg_count > 0 ? file_cfg_count - 1 : 0][63:60],
                       file_cfg[file_cfg_count < MAX_CFG ? file_cfg_count : 0][63:60])) return;

    find_slots();
    file_case = name;
    ok = 1'b1;
  endtask

  // Slot boundaries and the committed configuration that each slot's header
  // meets. Only a case without errors, whose descriptors, coded bits and
  // output symbols pair up, can be split into slots.
  function automatic void find_slots();
    int          desc_slots;
    int          bits_slots;
    int          fe_slots;
    int          entry;
    logic [31:0] carrier;
    logic [31:0] pscch;
    logic [31:0] out_shift;
    logic [95:0] committed;

    desc_slots = 0;
    slot_desc_start[0] = 0;
    for (int i = 0; i < file_desc_count; i++) begin
      if (file_desc[i][64] && desc_slots < MAX_SLOTS) begin
        desc_slots++;
        slot_desc_start[desc_slots] = i + 1;
      end
    end
    bits_slots = 0;
    slot_bits_start[0] = 0;
    for (int i = 0; i < file_bits_count; i++) begin
      if (file_bits[i][64] && bits_slots < MAX_SLOTS) begin
        bits_slots++;
        slot_bits_start[bits_slots] = i + 1;
      end
    end
    fe_slots = 0;
    for (int i = 0; i < file_fe_count; i++) begin
      if (file_fe[i][132] && file_fe[i][131:128] == 4'd0 && fe_slots < MAX_SLOTS) begin
        slot_fe_start[fe_slots] = i;
        fe_slots++;
      end
    end
    slot_fe_start[fe_slots] = file_fe_count;
    file_slotted = desc_slots == file_slots && bits_slots == file_slots && fe_slots == file_slots
                   && file_desc_errors == 0 && file_bits_errors == 0 && file_slots > 0
                   && file_slots <= MAX_SLOTS && slot_fe_start[0] == 0;
    file_slot_count = file_slotted ? file_slots : 0;

    // committed set at each header
    carrier   = CARRIER_DEFAULT;
    pscch     = PSCCH_DEFAULT;
    out_shift = OUTPUT_DEFAULT;
    committed = DEFAULT_CONFIG;
    entry     = 0;
    for (int slot = 0; slot < file_slot_count; slot++) begin
      while (entry < file_cfg_count && int'(file_cfg[entry][63:44]) <= slot_desc_start[slot]) begin
        case (file_cfg[entry][43:32])
          ADDR_CARRIER:  carrier   = file_cfg[entry][31:0] & CARRIER_MASK;
          ADDR_PSCCH_ID: pscch     = file_cfg[entry][31:0] & PSCCH_MASK;
          ADDR_OUTPUT:   out_shift = file_cfg[entry][31:0] & OUTPUT_MASK;
          ADDR_COMMIT:   if (file_cfg[entry][0]) committed = {carrier, pscch, out_shift};
          default: ;
        endcase
        entry++;
      end
      slot_config[slot] = committed;
    end
  endfunction

  // ==========================================================================
  // Stream of the current phase
  // ==========================================================================

  logic [67:0]  stream_desc [MAX_DESC];
  logic [67:0]  stream_bits [MAX_BITS];
  logic [135:0] stream_fe   [MAX_FE];
  int           cfg_at      [MAX_CFG];
  logic [11:0]  cfg_address [MAX_CFG];
  logic [31:0]  cfg_value   [MAX_CFG];
  int           lat_channel [MAX_LAT];
  int           lat_beat    [MAX_LAT];
  int           lat_output  [MAX_LAT];

  int desc_count         = 0;
  int bits_count         = 0;
  int fe_count           = 0;
  int cfg_count          = 0;
  int lat_count          = 0;
  int expect_slots       = 0;
  int expect_desc_errors = 0;
  int expect_bits_errors = 0;

  // progress and acceptance cycles
  longint desc_cycle [MAX_DESC];
  longint bits_cycle [MAX_BITS];
  longint fe_cycle   [MAX_FE];
  int     desc_done    = 0;
  int     bits_done    = 0;
  int     fe_done      = 0;
  int     cfg_next     = 0;
  int     symbol_start = 0;
  bit     in_symbol    = 1'b0;

  // counters since the last core reset
  int slots_since_reset       = 0;
  int desc_errors_since_reset = 0;
  int bits_errors_since_reset = 0;

  function automatic void clear_stream();
    desc_count         = 0;
    bits_count         = 0;
    fe_count           = 0;
    cfg_count          = 0;
    lat_count          = 0;
    expect_slots       = 0;
    expect_desc_errors = 0;
    expect_bits_errors = 0;
    desc_done          = 0;
    bits_done          = 0;
    fe_done            = 0;
    cfg_next           = 0;
    symbol_start       = 0;
    in_symbol          = 1'b0;
  endfunction

  function automatic void add_write(logic [11:0] address, logic [31:0] value);
    cfg_at[cfg_count]      = desc_count;
    cfg_address[cfg_count] = address;
    cfg_value[cfg_count]   = value;
    cfg_count++;
  endfunction

  function automatic void add_config(logic [95:0] image);
    add_write(ADDR_CARRIER, image[95:64]);
    add_write(ADDR_PSCCH_ID, image[63:32]);
    add_write(ADDR_OUTPUT, image[31:0]);
    add_write(ADDR_COMMIT, 32'h1);
  endfunction

  function automatic bit stream_has_room(int desc_beats, int bits_beats, int fe_beats, int records, int writes);
    if (desc_count + desc_beats > MAX_DESC || bits_count + bits_beats > MAX_BITS
        || fe_count + fe_beats > MAX_FE || lat_count + records > MAX_LAT
        || cfg_count + writes > MAX_CFG) begin
      fail("stream exceeds the bench's array sizes");
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic add_case(input string name);
    bit ok;
    int desc_base;
    int bits_base;
    int fe_base;
    read_case(name, 1'b0, ok);
    if (!ok) return;
    if (!stream_has_room(file_desc_count, file_bits_count, file_fe_count, file_lat_count, file_cfg_count)) return;
    desc_base = desc_count;
    bits_base = bits_count;
    fe_base   = fe_count;
    for (int i = 0; i < file_cfg_count; i++) begin
      cfg_at[cfg_count]      = desc_base + int'(file_cfg[i][63:44]);
      cfg_address[cfg_count] = file_cfg[i][43:32];
      cfg_value[cfg_count]   = file_cfg[i][31:0];
      cfg_count++;
    end
    for (int i = 0; i < file_desc_count; i++) stream_desc[desc_base + i] = file_desc[i];
    for (int i = 0; i < file_bits_count; i++) stream_bits[bits_base + i] = file_bits[i];
    for (int i = 0; i < file_fe_count; i++) stream_fe[fe_base + i] = file_fe[i];
    for (int i = 0; i < file_lat_count; i++) begin
      lat_channel[lat_count] = int'(file_lat[i][47:44]);
      lat_beat[lat_count]    = int'(file_lat[i][43:24]) + (file_lat[i][47:44] != 0 ? desc_base : bits_base);
      lat_output[lat_count]  = int'(file_lat[i][23:4]) + fe_base;
      lat_count++;
    end
    desc_count         += file_desc_count;
    bits_count         += file_bits_count;
    fe_count           += file_fe_count;
    expect_slots       += file_slots;
    expect_desc_errors += file_desc_errors;
    expect_bits_errors += file_bits_errors;
  endtask

  // One slot of a well-formed case. With write_config the slot's committed
  // set is written and committed before its header.
  task automatic add_slot(input string name, input int slot, input bit write_config);
    bit ok;
    int desc_first;
    int bits_first;
    int fe_first;
    int desc_beats;
    int bits_beats;
    int fe_beats;
    read_case(name, 1'b0, ok);
    if (!ok) return;
    if (!file_slotted || slot >= file_slot_count) begin
      fail($sformatf("case %s has no slot %0d that can be sent alone", name, slot));
      return;
    end
    desc_first = slot_desc_start[slot];
    bits_first = slot_bits_start[slot];
    fe_first   = slot_fe_start[slot];
    desc_beats = slot_desc_start[slot + 1] - desc_first;
    bits_beats = slot_bits_start[slot + 1] - bits_first;
    fe_beats   = slot_fe_start[slot + 1] - fe_first;
    if (!stream_has_room(desc_beats, bits_beats, fe_beats, file_lat_count, 4)) return;
    if (write_config) add_config(slot_config[slot]);
    for (int i = 0; i < file_lat_count; i++) begin
      int output_index;
      int beat;
      output_index = int'(file_lat[i][23:4]);
      beat         = int'(file_lat[i][43:24]);
      if (output_index >= fe_first && output_index < fe_first + fe_beats) begin
        if (file_lat[i][47:44] != 0) begin
          if (beat < desc_first || beat >= desc_first + desc_beats)
            fail($sformatf("case %s: latency record %0d names a descriptor beat of another slot", name, i));
          lat_beat[lat_count] = beat - desc_first + desc_count;
        end else begin
          if (beat < bits_first || beat >= bits_first + bits_beats)
            fail($sformatf("case %s: latency record %0d names a coded-bit beat of another slot", name, i));
          lat_beat[lat_count] = beat - bits_first + bits_count;
        end
        lat_channel[lat_count] = int'(file_lat[i][47:44]);
        lat_output[lat_count]  = output_index - fe_first + fe_count;
        lat_count++;
      end
    end
    for (int i = 0; i < desc_beats; i++) stream_desc[desc_count + i] = file_desc[desc_first + i];
    for (int i = 0; i < bits_beats; i++) stream_bits[bits_count + i] = file_bits[bits_first + i];
    for (int i = 0; i < fe_beats; i++) stream_fe[fe_count + i] = file_fe[fe_first + i];
    desc_count   += desc_beats;
    bits_count   += bits_beats;
    fe_count     += fe_beats;
    expect_slots += 1;
  endtask

  // A header with PSCCH width code 7 is malformed whatever the carrier: the
  // slot goes out as 14 guard symbols and counts one descriptor error.
  function automatic void add_guard_slot();
    if (!stream_has_room(1, 1, FIRST_SYMBOL_BEATS + 13 * SYMBOL_BEATS, 0, 0)) return;
    stream_desc[desc_count] = {4'h1, header(1, 0, 1, 7, 0, 14'h0010, 0, 0, 0, 16'h0001)};
    desc_count++;
    stream_bits[bits_count] = {4'h1, 64'h0};
    bits_count++;
    for (int symbol = 0; symbol < 14; symbol++) begin
      int beats;
      beats = symbol == 0 ? FIRST_SYMBOL_BEATS : SYMBOL_BEATS;
      for (int beat = 0; beat < beats; beat++) begin
        stream_fe[fe_count] = {3'b000, beat == 0, 4'(symbol), 128'h0};
        fe_count++;
      end
    end
    expect_slots       += 1;
    expect_desc_errors += 1;
  endfunction

  function automatic logic [63:0] header(int slot, int subch_start, int subch_count, int pscch_code,
                                         int pscch_3sym, logic [13:0] dmrs_mask, int mod_order,
                                         int psfch, int psfch_count, logic [15:0] pssch_id);
    logic [63:0] value;
    value        = '0;
    value[4:0]   = 5'(slot);
    value[9:5]   = 5'(subch_start);
    value[14:10] = 5'(subch_count);
    value[17:15] = 3'(pscch_code);
    value[18]    = 1'(pscch_3sym);
    value[32:19] = dmrs_mask;
    value[34:33] = 2'(mod_order);
    value[35]    = 1'(psfch);
    value[40:36] = 5'(psfch_count);
    value[56:41] = pssch_id;
    return value;
  endfunction

  // Picks a slot from the well-formed cases: one with the default
  // configuration, or one whose configuration differs from the defaults
  // and from avoid, optionally with PSFCH entry beats.
  localparam int PICK_DEFAULT  = 0;
  localparam int PICK_DISTINCT = 1;
  localparam int PICK_ENTRIES  = 2;

  task automatic choose_slot(input int mode, input logic [95:0] avoid, output string name,
                             output int slot, output logic [95:0] image, output bit found);
    string candidates [6];
    bit    ok;
    bit    fits;
    candidates = '{"qam", "small", "twoslots", headroom_case, "workload", "errors"};
    found = 1'b0;
    name  = "";
    slot  = 0;
    image = DEFAULT_CONFIG;
    foreach (candidates[c]) begin
      read_case(candidates[c], 1'b1, ok);
      if (ok && file_slotted) begin
        for (int s = 0; s < file_slot_count; s++) begin
          if (mode == PICK_DEFAULT) fits = slot_config[s] == DEFAULT_CONFIG;
          else fits = slot_config[s] != DEFAULT_CONFIG && slot_config[s] != avoid
                      && (mode != PICK_ENTRIES || slot_desc_start[s + 1] - slot_desc_start[s] > 1);
          if (fits) begin
            name  = candidates[c];
            slot  = s;
            image = slot_config[s];
            found = 1'b1;
            return;
          end
        end
      end
    end
    if (mode == PICK_DEFAULT) fail("no vector slot has the default configuration");
    else fail("no vector slot has a configuration of its own as needed");
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Every access goes through one agent process, which keeps the access
  // itself out of the many inlined callers.
  bit          apb_request         = 1'b0;
  logic        apb_request_write   = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data    = '0;
  bit          apb_request_wait    = 1'b0;
  logic [31:0] apb_reply_data      = '0;
  logic        apb_reply_error     = 1'b0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input bit allow_wait);
    while (apb_busy) wait (!apb_busy);
    apb_busy            = 1'b1;
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_data    = data;
    apb_request_wait    = allow_wait;
    apb_request         = 1'b1;
    wait (!apb_request);
    read_data = apb_reply_data;
    error     = apb_reply_error;
    apb_busy  = 1'b0;
  endtask

  // Each phase is driven HOLD_NS after the edge that ends the one before,
  // and each edge is counted only once the bench's own signals show at it.
  // A request that is waiting when an access ends follows it without an
  // idle cycle. Wait states are refused except where asked for and within
  // the reset synchronizer's stages after presetn rises.
  initial begin
    int waits;
    bit waits_allowed;
    forever begin
      wait (apb_request);
      waits_allowed = apb_request_wait || apb_high_edges < 4;
      #(HOLD_NS);
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = apb_request_write;
      paddr   = apb_request_address;
      pwdata  = apb_request_data;
      do @(posedge pclk); while (psel !== 1'b1);
      #(HOLD_NS);
      penable = 1'b1;
      waits   = 0;
      do @(posedge pclk); while (penable !== 1'b1);
      while (pready !== 1'b1 && waits < 256) begin
        waits++;
        @(posedge pclk);
      end
      apb_reply_data  = prdata;
      apb_reply_error = pslverr;
      if (pready !== 1'b1) begin
        fail($sformatf("APB access to 0x%03h never completes", apb_request_address));
        apb_reply_error = 1'bx;
      end else if (waits > 0 && !waits_allowed) begin
        fail($sformatf("APB access to 0x%03h takes %0d wait states", apb_request_address, waits));
      end
      last_progress = cycle;
      apb_request   = 1'b0;
      #(HOLD_NS);
      if (!apb_request) begin
        psel    = 1'b0;
        penable = 1'b0;
      end
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, read_data, error, 1'b0);
    if (error !== 1'b0) fail($sformatf("write of 0x%08h to 0x%03h gives pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error, 1'b0);
    if (error !== 1'b0) fail($sformatf("read of 0x%03h gives pslverr", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic wait_commit_sent(input string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      apb_read(ADDR_COMMIT, value);
      polls++;
    end while (value[0] !== 1'b0 && polls < 500);
    if (value[0] !== 1'b0) fail($sformatf("%s: SEND_PENDING stays 1", what));
  endtask

  task automatic wait_config_valid(input string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, value);
      polls++;
    end while ((value & (STATUS_CONFIG_VALID | STATUS_CORE_RESET)) !== STATUS_CONFIG_VALID && polls < 500);
    if ((value & (STATUS_CONFIG_VALID | STATUS_CORE_RESET)) !== STATUS_CONFIG_VALID)
      fail($sformatf("%s: STATUS reads 0x%08h, CONFIG_VALID never rises", what, value));
  endtask

  task automatic write_config(input logic [95:0] image);
    apb_write(ADDR_CARRIER, image[95:64]);
    apb_write(ADDR_PSCCH_ID, image[63:32]);
    apb_write(ADDR_OUTPUT, image[31:0]);
  endtask

  // ==========================================================================
  // Service process
  // ==========================================================================

  // The simulator inlines every call of a task, and every call nested in
  // it, so the routines used from many places run once, in this process,
  // and the callers post requests to it.
  localparam int REQUEST_NONE     = 0;
  localparam int REQUEST_LOAD     = 1;
  localparam int REQUEST_CASE     = 2;
  localparam int REQUEST_SLOT     = 3;
  localparam int REQUEST_GUARD    = 4;
  localparam int REQUEST_PICK     = 5;
  localparam int REQUEST_FINISH   = 6;
  localparam int REQUEST_COUNTERS = 7;
  localparam int REQUEST_FIGURES  = 8;

  int          service_request = REQUEST_NONE;
  bit          service_busy    = 1'b0;
  string       service_name    = "";
  int          service_slot    = 0;
  int          service_mode    = 0;
  bit          service_first   = 1'b0;
  bit          service_second  = 1'b0;
  bit          service_third   = 1'b0;
  logic [95:0] service_image   = '0;
  bit          service_ok      = 1'b0;

  initial begin
    forever begin
      wait (service_request != REQUEST_NONE);
      case (service_request)
        REQUEST_LOAD:     read_case(service_name, service_first, service_ok);
        REQUEST_CASE:     add_case(service_name);
        REQUEST_SLOT:     add_slot(service_name, service_slot, service_first);
        REQUEST_GUARD:    add_guard_slot();
        REQUEST_PICK:     choose_slot(service_mode, service_image, service_name, service_slot, service_image, service_ok);
        REQUEST_FINISH:   close_phase(service_first, service_name);
        REQUEST_COUNTERS: compare_counters(service_name);
        REQUEST_FIGURES:  measure_figures(service_first, service_second, service_third);
        default:          fail($sformatf("unknown service request %0d", service_request));
      endcase
      service_request = REQUEST_NONE;
    end
  end

  task automatic post_request(input int request);
    service_request = request;
    wait (service_request == REQUEST_NONE);
  endtask

  task automatic claim_service();
    while (service_busy) wait (!service_busy);
    service_busy = 1'b1;
  endtask

  task automatic load_case(input string name, input bit quiet, output bit ok);
    claim_service();
    service_name  = name;
    service_first = quiet;
    post_request(REQUEST_LOAD);
    ok = service_ok;
    service_busy = 1'b0;
  endtask

  task automatic append_case(input string name);
    claim_service();
    service_name = name;
    post_request(REQUEST_CASE);
    service_busy = 1'b0;
  endtask

  task automatic append_slot(input string name, input int slot, input bit write_config);
    claim_service();
    service_name  = name;
    service_slot  = slot;
    service_first = write_config;
    post_request(REQUEST_SLOT);
    service_busy = 1'b0;
  endtask

  task automatic append_guard_slot();
    claim_service();
    post_request(REQUEST_GUARD);
    service_busy = 1'b0;
  endtask

  task automatic pick_slot(input int mode, input logic [95:0] avoid, output string name,
                           output int slot, output logic [95:0] image, output bit found);
    claim_service();
    service_mode  = mode;
    service_image = avoid;
    post_request(REQUEST_PICK);
    name  = service_name;
    slot  = service_slot;
    image = service_image;
    found = service_ok;
    service_busy = 1'b0;
  endtask

  task automatic finish_phase(input bit check_irq, input string what);
    claim_service();
    service_first = check_irq;
    service_name  = what;
    post_request(REQUEST_FINISH);
    service_busy = 1'b0;
  endtask

  task automatic check_counters(input string what);
    claim_service();
    service_name = what;
    post_request(REQUEST_COUNTERS);
    service_busy = 1'b0;
  endtask

  task automatic report_figures(input bit print_latency, input bit print_period, input bit check_bound);
    claim_service();
    service_first  = print_latency;
    service_second = print_period;
    service_third  = check_bound;
    post_request(REQUEST_FIGURES);
    service_busy = 1'b0;
  endtask

  // ==========================================================================
  // Encoder
  // ==========================================================================

  task automatic desc_gap();
    int length;
    if (desc_draw(2) == 0) return;
    length = 1 + desc_draw(40);
    #(HOLD_NS);
    desc_valid = 1'b0;
    repeat (length) begin
      @(posedge clk);
      if (traffic_abort) return;
    end
  endtask

  // Mostly short gaps, with a long starvation now and then.
  task automatic bits_gap();
    int draw;
    int length;
    draw   = bits_draw(256);
    length = 0;
    if (draw < 4) length = 100 + bits_draw(900);
    else if (draw < 68) length = 1 + bits_draw(4);
    if (length == 0) return;
    #(HOLD_NS);
    bits_valid = 1'b0;
    repeat (length) begin
      @(posedge clk);
      if (traffic_abort) return;
    end
  endtask

  // The configuration writes due before a descriptor beat are made with
  // desc_valid low, and the beat is offered once the commit has been sent.
  task automatic offer_desc(input int position);
    if (cfg_next < cfg_count && cfg_at[cfg_next] <= position) begin
      #(HOLD_NS);
      desc_valid = 1'b0;
      while (cfg_next < cfg_count && cfg_at[cfg_next] <= position) begin
        apb_write(cfg_address[cfg_next], cfg_value[cfg_next]);
        cfg_next++;
      end
      wait_commit_sent($sformatf("commit before descriptor beat %0d", position));
      @(posedge clk);
    end
    if (encoder_random) desc_gap();
    #(HOLD_NS);
    if (traffic_abort) return;
    desc_valid = 1'b1;
    desc_last  = stream_desc[position][64];
    desc_data  = stream_desc[position][63:0];
    do @(posedge clk); while (!traffic_abort && !(desc_valid === 1'b1 && desc_ready === 1'b1));
    if (traffic_abort) return;
    desc_cycle[position] = cycle;
    desc_done            = position + 1;
    last_progress        = cycle;
  endtask

  // A paced encoder rests one cycle after every beat, so it offers 32 bits
  // a cycle, the most that the modulator takes.
  task automatic offer_bits(input int position);
    if (encoder_random) bits_gap();
    if (encoder_paced && position > 0) begin
      #(HOLD_NS);
      bits_valid = 1'b0;
      @(posedge clk);
      if (traffic_abort) return;
    end
    #(HOLD_NS);
    if (traffic_abort) return;
    bits_valid = 1'b1;
    bits_last  = stream_bits[position][64];
    bits_data  = stream_bits[position][63:0];
    do @(posedge clk); while (!traffic_abort && !(bits_valid === 1'b1 && bits_ready === 1'b1));
    if (traffic_abort) return;
    bits_cycle[position] = cycle;
    bits_done            = position + 1;
    last_progress        = cycle;
  endtask

  // On an abort the drivers leave their last beat offered, as an encoder
  // outside the core reset would.
  task automatic drive_descriptors();
    for (int position = 0; position < desc_count; position++) begin
      offer_desc(position);
      if (traffic_abort) return;
    end
    #(HOLD_NS);
    desc_valid = 1'b0;
  endtask

  task automatic drive_bits();
    for (int position = 0; position < bits_count; position++) begin
      offer_bits(position);
      if (traffic_abort) return;
    end
    #(HOLD_NS);
    bits_valid = 1'b0;
  endtask

  // One encoder process: a whole descriptor, then that slot's coded bits.
  task automatic drive_sequential();
    int desc_position;
    int bits_position;
    desc_position = 0;
    bits_position = 0;
    while (!traffic_abort && (desc_position < desc_count || bits_position < bits_count)) begin
      while (!traffic_abort && desc_position < desc_count) begin
        offer_desc(desc_position);
        desc_position++;
        if (stream_desc[desc_position - 1][64]) break;
      end
      if (traffic_abort) return;
      #(HOLD_NS);
      desc_valid = 1'b0;
      while (!traffic_abort && bits_position < bits_count) begin
        offer_bits(bits_position);
        bits_position++;
        if (stream_bits[bits_position - 1][64]) break;
      end
      if (traffic_abort) return;
      #(HOLD_NS);
      bits_valid = 1'b0;
    end
  endtask

  // The drivers are standing processes that a phase starts. They offer
  // their first beats in the time step of the launch, so a launch made just
  // after a reset is released offers a transfer in the first cycle.
  initial begin
    forever begin
      wait (desc_go);
      if (encoder_sequential) drive_sequential();
      else drive_descriptors();
      desc_go = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (bits_go);
      if (!encoder_sequential) drive_bits();
      bits_go = 1'b0;
    end
  end

  // A phase ends when the drivers are done and every output beat has come,
  // or on an abort.
  initial begin
    forever begin
      wait (phase_running);
      wait (!desc_go && !bits_go);
      wait (traffic_abort || fe_done >= fe_count);
      phase_running = 1'b0;
    end
  end

  task automatic launch_phase();
    traffic_abort = 1'b0;
    last_progress = cycle;
    phase_running = 1'b1;
    desc_go       = 1'b1;
    bits_go       = 1'b1;
  endtask

  task automatic run_phase();
    launch_phase();
    wait (!phase_running);
  endtask

  task automatic stop_traffic();
    traffic_abort = 1'b1;
    wait (!phase_running);
  endtask

  // ==========================================================================
  // Front end
  // ==========================================================================

  int ready_left = 0;

  always @(posedge clk) begin
    logic level;
    level = fe_ready;
    if (ready_mode == READY_ALWAYS) begin
      level = 1'b1;
    end else if (ready_left > 0) begin
      ready_left = ready_left - 1;
    end else if (fe_ready) begin
      level = 1'b0;
      if (ready_mode == READY_SLOW) ready_left = 8 + ready_draw(21);
      else if (ready_draw(32) == 0) ready_left = 500 + ready_draw(2500);
      else ready_left = ready_draw(12);
    end else begin
      level = 1'b1;
      if (ready_mode == READY_SLOW) ready_left = ready_draw(4);
      else ready_left = ready_draw(64);
    end
    if (level !== fe_ready) begin
      #(HOLD_NS);
      fe_ready = level;
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  bit           rst_n_was_high = 1'b0;
  bit           hold_pending   = 1'b0;
  logic [132:0] hold_beat      = '0;
  bit           ready_held     = 1'b0;

  // Beats are compared only while the core is out of reset; the reset
  // checks below cover the cycles in between.
  always @(posedge clk) begin
    logic [135:0] seen;
    logic [135:0] expected;
    seen = {3'b000, fe_sop, fe_symbol, fe_data};
    if (rst_n === 1'b1 && rst_n_was_high) begin

      // beat held under back-pressure
      if (hold_pending && fe_valid !== 1'b1)
        fail($sformatf("output beat %0d withdrawn before its transfer", fe_done));
      else if (hold_pending && seen[132:0] !== hold_beat)
        fail($sformatf("output beat %0d changed before its transfer", fe_done));

      // no gap inside a symbol while fe_ready stays high
      if (fe_ready !== 1'b1) ready_held = 1'b0;
      if (in_symbol && ready_held && fe_valid !== 1'b1) begin
        fail($sformatf("fe_valid low inside symbol %0d at beat %0d with fe_ready high",
                       stream_fe[symbol_start][131:128], fe_done));
        ready_held = 1'b0;
      end

      // transfer
      if (fe_valid === 1'b1 && fe_ready === 1'b1) begin
        if (fe_done >= fe_count) begin
          fail($sformatf("unexpected output beat (sop %0d, symbol %0d, data %h) after %0d expected beats",
                         fe_sop, fe_symbol, fe_data, fe_count));
        end else begin
          expected = stream_fe[fe_done];
          if (expected[132]) symbol_start = fe_done;
          if (seen !== expected) begin
            mismatches++;
            if (mismatches <= 12)
              fail($sformatf("output beat %0d (symbol %0d, beat %0d of it): expected sop %0d symbol %0d data %h, seen sop %0d symbol %0d data %h",
                             fe_done, expected[131:128], fe_done - symbol_start, expected[132], expected[131:128],
                             expected[127:0], fe_sop, fe_symbol, fe_data));
            else
              error_count++;
          end
          if (expected[132]) ready_held = 1'b1;
          fe_cycle[fe_done] = cycle;
          fe_done++;
          in_symbol = fe_done < fe_count && !stream_fe[fe_done][132];
        end
        last_progress = cycle;
      end
      hold_pending = fe_valid === 1'b1 && fe_ready !== 1'b1;
      hold_beat    = seen[132:0];
    end else begin
      hold_pending = 1'b0;
      ready_held   = 1'b0;
    end
    rst_n_was_high = rst_n === 1'b1;
  end

  // ==========================================================================
  // Reset checks
  // ==========================================================================

  // The synchronized core reset is asserted from the second clk edge after
  // the pin falls, so from then on, and at the first edge after the pin
  // rises, no channel may transfer.

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (core_low_edges >= 2) check_core_quiet("while rst_n is low");
      core_low_edges = core_low_edges + 1;
    end else begin
      if (core_low_edges >= 2) check_core_quiet("at the first clk edge after rst_n rises");
      core_low_edges    = 0;
      core_quiet_failed = 1'b0;
    end
  end

  function automatic void check_core_quiet(string when);
    if ((desc_ready !== 1'b0 || bits_ready !== 1'b0 || fe_valid !== 1'b0) && !core_quiet_failed) begin
      fail($sformatf("desc_ready %0d, bits_ready %0d, fe_valid %0d %s (edge %0d of the reset)",
                     desc_ready, bits_ready, fe_valid, when, core_low_edges + 1));
      core_quiet_failed = 1'b1;
    end
  endfunction

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      apb_high_edges = 0;
      if (apb_low_edges >= 2 && pready !== 1'b0 && !apb_quiet_failed) begin
        fail("pready high while the APB domain is in reset");
        apb_quiet_failed = 1'b1;
      end
      apb_low_edges = apb_low_edges + 1;
    end else begin
      apb_low_edges    = 0;
      apb_quiet_failed = 1'b0;
      if (apb_high_edges < 1000) apb_high_edges = apb_high_edges + 1;
    end
  end

  // ==========================================================================
  // Coded bits ahead of a header
  // ==========================================================================

  // A slot's symbol 1 cannot start before its header is taken, so after the
  // k-th bits_last at most one beat may be taken until the header of slot
  // k + 1 has been.
  int headers_taken = 0;
  int lasts_taken   = 0;
  int beats_ahead   = 0;
  bit next_header   = 1'b1;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      headers_taken = 0;
      lasts_taken   = 0;
      beats_ahead   = 0;
      next_header   = 1'b1;
    end else begin
      if (bits_valid === 1'b1 && bits_ready === 1'b1) begin
        if (headers_taken <= lasts_taken && lasts_taken > 0) begin
          beats_ahead++;
          if (beats_ahead == 2)
            fail($sformatf("a second coded-bit beat taken after bits_last %0d, before the next slot's header", lasts_taken));
        end
        if (bits_last === 1'b1) begin
          lasts_taken++;
          beats_ahead = 0;
        end
      end
      if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
        if (next_header) headers_taken++;
        next_header = desc_last === 1'b1;
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk) begin
    if (cycle >= CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run exceeds %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
    if (cycle - last_progress >= PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (descriptor %0d of %0d, coded bits %0d of %0d, output %0d of %0d)",
                     PROGRESS_LIMIT, desc_done, desc_count, bits_done, bits_count, fe_done, fe_count));
      finish_run();
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Holds the chosen pins low for the minimum length, counted in edges of
  // both clocks, and releases them 0.1 ns after the last edge.
  task automatic pulse_reset(input bit core, input bit apb);
    int clk_edges;
    int pclk_edges;
    clk_edges  = 0;
    pclk_edges = 0;
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    fork
      while (clk_edges < RESET_CLK_EDGES) begin
        @(posedge clk);
        clk_edges++;
      end
      while (pclk_edges < RESET_PCLK_EDGES) begin
        @(posedge pclk);
        pclk_edges++;
      end
    join
    #0.1;
    if (core) rst_n = 1'b1;
    if (apb) presetn = 1'b1;
    if (core) clear_core_counts();
  endtask

  function automatic void clear_core_counts();
    slots_since_reset       = 0;
    desc_errors_since_reset = 0;
    bits_errors_since_reset = 0;
  endfunction

  // Both resets from time 0, then the first snapshot.
  task automatic start_run(input bit enable_interrupts);
    pulse_reset(1'b1, 1'b1);
    wait_config_valid("after the first reset");
    if (enable_interrupts) apb_write(ADDR_IRQ_ENABLE, IRQ_MASK);
  endtask

  // ==========================================================================
  // Phase results
  // ==========================================================================

  task automatic compare_counters(input string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      apb_read(ADDR_SLOT_COUNT, value);
      polls++;
    end while (value[15:0] !== 16'(slots_since_reset) && polls < 400);
    if (value !== 32'(16'(slots_since_reset)))
      fail($sformatf("%s: SLOT_COUNT reads %0d, expected %0d", what, value, slots_since_reset));
    apb_read(ADDR_ERROR_COUNT, value);
    if (value !== {16'(bits_errors_since_reset), 16'(desc_errors_since_reset)})
      fail($sformatf("%s: ERROR_COUNT reads %0d coded-bit and %0d descriptor errors, expected %0d and %0d",
                     what, value[31:16], value[15:0], bits_errors_since_reset, desc_errors_since_reset));
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, value);
      polls++;
    end while (value[1] !== 1'b0 && polls < 400);
    if (value !== STATUS_CONFIG_VALID)
      fail($sformatf("%s: STATUS reads 0x%08h after the last slot, expected 0x%08h", what, value, STATUS_CONFIG_VALID));
  endtask

  task automatic check_interrupts(input logic [31:0] expected, input string what);
    logic [31:0] status;
    logic [31:0] enable;
    apb_read(ADDR_IRQ_STATUS, status);
    if (status !== expected)
      fail($sformatf("%s: IRQ_STATUS reads 0x%08h, expected 0x%08h", what, status, expected));
    apb_read(ADDR_IRQ_ENABLE, enable);
    repeat (2) @(posedge pclk);
    if (irq !== |(status & enable))
      fail($sformatf("%s: irq is %0d with IRQ_STATUS 0x%08h and IRQ_ENABLE 0x%08h", what, irq, status, enable));
    apb_write(ADDR_IRQ_STATUS, IRQ_MASK);
    expect_read(ADDR_IRQ_STATUS, 32'h0, {what, ", after clearing"});
    repeat (2) @(posedge pclk);
    if (irq !== 1'b0) fail($sformatf("%s: irq stays high after IRQ_STATUS is cleared", what));
  endtask

  // Every beat taken, the counters and, unless an APB reset intervened, the
  // interrupt bits of the phase.
  task automatic close_phase(input bit check_irq, input string what);
    logic [31:0] expected_irq;
    repeat (2000) begin
      if (desc_done >= desc_count && bits_done >= bits_count) break;
      @(posedge clk);
    end
    if (desc_done < desc_count || bits_done < bits_count)
      fail($sformatf("%s: %0d of %0d descriptor beats and %0d of %0d coded-bit beats taken after the last output beat",
                     what, desc_done, desc_count, bits_done, bits_count));
    slots_since_reset       += expect_slots;
    desc_errors_since_reset += expect_desc_errors;
    bits_errors_since_reset += expect_bits_errors;
    compare_counters(what);
    expected_irq = (expect_slots > 0 ? IRQ_SLOT_DONE : 32'h0)
                 | (expect_desc_errors > 0 ? IRQ_DESC_ERROR : 32'h0)
                 | (expect_bits_errors > 0 ? IRQ_BITS_ERROR : 32'h0);
    if (check_irq) check_interrupts(expected_irq, what);
    else apb_write(ADDR_IRQ_STATUS, IRQ_MASK);
    note($sformatf("%s: %0d output beats checked, %0d slots", what, fe_count, expect_slots));
  endtask

  // Latency from the edge that takes a symbol's last data beat to the edge
  // that takes its first output beat, and the symbol period as the mean
  // spacing of those output beats within a slot.
  task automatic measure_figures(input bit print_latency, input bit print_period, input bit check_bound);
    longint worst;
    longint spacing;
    int     pairs;
    int     slot_of_previous;
    int     slot_of_record;
    int     previous;
    worst            = -1;
    previous         = 0;
    spacing          = 0;
    pairs            = 0;
    slot_of_previous = -1;
    if (lat_count == 0) fail("the stream holds no latency records");
    for (int r = 0; r < lat_count; r++) begin
      longint taken;
      longint latency;
      if (lat_channel[r] != 0 ? lat_beat[r] >= desc_done : lat_beat[r] >= bits_done) begin
        fail($sformatf("latency record %0d names a beat that was never taken", r));
        continue;
      end
      if (lat_output[r] >= fe_done) begin
        fail($sformatf("latency record %0d names an output beat that never came", r));
        continue;
      end
      if (r > 0 && lat_output[r] <= lat_output[r - 1]) fail($sformatf("latency record %0d is out of order", r));
      taken   = lat_channel[r] != 0 ? desc_cycle[lat_beat[r]] : bits_cycle[lat_beat[r]];
      latency = fe_cycle[lat_output[r]] - taken;
      if (latency < 0)
        fail($sformatf("symbol of latency record %0d leaves before its data arrives", r));
      if (check_bound && latency > LATENCY_BOUND)
        fail($sformatf("latency record %0d, first output beat %0d in symbol %0d: %0d cycles, above %0d",
                       r, lat_output[r], stream_fe[lat_output[r]][131:128], latency, LATENCY_BOUND));
      if (latency > worst) worst = latency;

      // slot of the record
      slot_of_record = 0;
      for (int i = 1; i <= lat_output[r]; i++)
        if (stream_fe[i][132] && stream_fe[i][131:128] == 4'd0) slot_of_record++;
      if (slot_of_record == slot_of_previous) begin
        spacing += fe_cycle[lat_output[r]] - fe_cycle[lat_output[previous]];
        pairs++;
      end
      slot_of_previous = slot_of_record;
      previous         = r;
    end
    symbol_period = pairs > 0 ? (spacing + pairs / 2) / pairs : -1;
    if (print_latency) $display("FIGURE latency_cycles %0d", worst);
    if (print_period) begin
      if (pairs == 0) fail("no two transformed symbols of one slot for the symbol period");
      else $display("FIGURE symbol_cycles %0d", symbol_period);
    end
  endtask

  // ==========================================================================
  // Tests on case files
  // ==========================================================================

  function automatic int split_cases(string list, output string names [8]);
    int count;
    int start;
    count = 0;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start && count < 8) begin
          names[count] = list.substr(start, i - 1);
          count++;
        end
        start = i + 1;
      end
    end
    return count;
  endfunction

  task automatic run_cases(input string list, input bit print_latency, input bit print_period, input bit check_bound);
    string names [8];
    int    count;
    count = split_cases(list, names);
    clear_stream();
    for (int i = 0; i < count; i++) append_case(names[i]);
    if (fe_count == 0) begin
      fail($sformatf("cases %s give no output beats", list));
      return;
    end
    run_phase();
    finish_phase(1'b1, list);
    if (print_latency || print_period) report_figures(print_latency, print_period, check_bound);
  endtask

  // The full workload list of 16 PSFCH entries with its desc_last one beat
  // late. The extra beat is discarded, and its high entry differs from the
  // last real one in the HARQ bit, so an entry store that keeps any of it
  // shows in symbol 12.
  task automatic run_late_desc_last();
    int last;
    clear_stream();
    append_case("workload");
    if (desc_count != 9 || stream_desc[0][40:36] != 5'd16) begin
      fail("the workload case no longer holds one header and eight entry beats");
      return;
    end
    if (!stream_has_room(1, 0, 0, 0, 0)) return;
    last                    = desc_count - 1;
    stream_desc[last][64]   = 1'b0;
    stream_desc[desc_count] = {4'h1, stream_desc[last][63:0] ^ (64'h1 << 49)};
    desc_count++;
    expect_desc_errors++;
    run_phase();
    finish_phase(1'b1, "16 entries with a late desc_last");
  endtask

  // The second header is taken once the mapper has finished the first
  // slot's last transformed symbol. Under back-pressure the readout must
  // then still owe the PSFCH tail (symbols 10 to 13), or the run has not
  // put two slots in flight.
  task automatic check_overlap();
    int header;
    int owed;
    header = 0;
    while (header < desc_count && !stream_desc[header][64]) header++;
    header++;
    if (header >= desc_count || header >= desc_done) begin
      fail("two slots: no second header in the stream");
      return;
    end
    owed = 0;
    for (int i = 0; i < fe_done; i++) begin
      if (i > 0 && stream_fe[i][132] && stream_fe[i][131:128] == 4'd0) break;
      if (stream_fe[i][132] && fe_cycle[i] > desc_cycle[header]) owed++;
    end
    note($sformatf("second header taken with %0d symbols of the first slot still to be read out", owed));
    if (owed < 4) fail($sformatf("two slots: the readout owed only %0d symbols when the next slot started", owed));
  endtask

  // ==========================================================================
  // Test: resets in mid-traffic
  // ==========================================================================

  task automatic test_resets();
    string       first_case;
    string       second_case;
    string       after_case;
    string       default_case;
    int          first_slot;
    int          second_slot;
    int          after_slot;
    int          default_slot;
    bit          found;
    int          first_beats;
    int          polls;
    logic [31:0] value;
    logic [95:0] first_config;
    logic [95:0] second_config;
    logic [95:0] after_config;
    logic [95:0] default_config;

    // slots
    pick_slot(PICK_DISTINCT, DEFAULT_CONFIG, first_case, first_slot, first_config, found);
    if (!found) return;
    pick_slot(PICK_ENTRIES, first_config, second_case, second_slot, second_config, found);
    if (!found) return;
    pick_slot(PICK_DISTINCT, second_config, after_case, after_slot, after_config, found);
    if (!found) return;
    pick_slot(PICK_DEFAULT, DEFAULT_CONFIG, default_case, default_slot, default_config, found);
    if (!found) return;

    start_run(1'b1);

    // core reset in mid-traffic
    clear_stream();
    append_slot(first_case, first_slot, 1'b1);
    first_beats = fe_count;
    append_slot(second_case, second_slot, 1'b1);
    launch_phase();
    wait (fe_done >= first_beats + 600 || !phase_running);
    if (fe_done < first_beats + 600) begin
      fail("core reset: traffic ended before the reset point");
      return;
    end
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    stop_traffic();
    note($sformatf("rst_n falls after %0d output beats, %0d descriptor and %0d coded-bit beats",
                   fe_done, desc_done, bits_done));

    // APB during the core reset, with a commit that must wait for it
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 8);
    if (value[0] !== 1'b1) fail($sformatf("core reset: STATUS reads 0x%08h, CORE_RESET never rises", value));
    write_config(after_config);
    apb_write(ADDR_COMMIT, 32'h1);
    repeat (20) @(posedge pclk);
    expect_read(ADDR_COMMIT, 32'h1, "core reset: SEND_PENDING while the core is in reset");
    apb_write(ADDR_IRQ_STATUS, IRQ_MASK);
    expect_read(ADDR_IRQ_STATUS, 32'h0, "core reset: IRQ_STATUS cleared in the reset");
    clear_stream();
    append_slot(after_case, after_slot, 1'b0);
    clear_core_counts();

    // first cycle after the reset
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    launch_phase();
    repeat (1500) @(posedge clk);
    expect_read(ADDR_SLOT_COUNT, 32'h0, "core reset: SLOT_COUNT after the reset");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "core reset: IRQ_STATUS after the first status transfer");
    expect_read(ADDR_COMMIT, 32'h0, "core reset: SEND_PENDING after the reset");
    wait (!phase_running);
    finish_phase(1'b1, "slot after the core reset");

    // APB reset in mid-traffic
    clear_stream();
    append_slot(first_case, first_slot, 1'b1);
    append_slot(default_case, default_slot, 1'b0);
    launch_phase();
    wait (fe_done >= 600 || !phase_running);
    if (fe_done < 600) begin
      fail("APB reset: traffic ended before the reset point");
      return;
    end
    while (apb_busy) wait (!apb_busy);
    apb_busy = 1'b1;
    @(posedge pclk);
    #1.0;
    presetn = 1'b0;
    note($sformatf("presetn falls after %0d output beats", fe_done));
    repeat (30) @(posedge pclk);
    #0.1;
    presetn  = 1'b1;
    apb_busy = 1'b0;
    begin
      logic error;
      apb_access(1'b0, ADDR_ID, 32'h0, value, error, 1'b1);
      if (value !== ID_VALUE || error !== 1'b0)
        fail($sformatf("APB reset: first access reads 0x%08h with pslverr %0d", value, error));
    end
    expect_read(ADDR_CARRIER, CARRIER_DEFAULT, "APB reset: CARRIER");
    expect_read(ADDR_PSCCH_ID, PSCCH_DEFAULT, "APB reset: PSCCH_ID");
    expect_read(ADDR_OUTPUT, OUTPUT_DEFAULT, "APB reset: OUTPUT");
    expect_read(ADDR_COMMIT, 32'h0, "APB reset: COMMIT");
    expect_read(ADDR_IRQ_ENABLE, 32'h0, "APB reset: IRQ_ENABLE");
    wait (!phase_running);
    finish_phase(1'b0, "slots across the APB reset");

    test_mode_resets(default_case, default_slot);
  endtask

  // ==========================================================================
  // Test: resets in test mode
  // ==========================================================================

  // In test mode both domains run on clk and each reset pin bypasses its
  // synchronizer, so the registered outputs follow a pin at the first clk
  // edge after it changes. The APB agent counts pclk edges, so no access is
  // made in test mode.
  task automatic after_clk_edge();
    @(posedge clk);
    #(HOLD_NS);
  endtask

  task automatic hold_clk_edges(input int count);
    repeat (count) @(posedge clk);
    #(HOLD_NS);
  endtask

  task automatic check_pready(input logic expected, input string what);
    after_clk_edge();
    if (pready !== expected) fail($sformatf("test mode: pready %0d at the first clk edge %s", pready, what));
  endtask

  task automatic test_mode_resets(input string slot_case, input int slot);
    int waited;

    // entry with both resets
    after_clk_edge();
    rst_n     = 1'b0;
    presetn   = 1'b0;
    test_mode = 1'b1;
    hold_clk_edges(RESET_CLK_EDGES);
    rst_n   = 1'b1;
    presetn = 1'b1;
    clear_core_counts();
    check_pready(1'b1, "after presetn rises");

    // APB reset alone
    hold_clk_edges(8);
    presetn = 1'b0;
    check_pready(1'b0, "after presetn falls");
    hold_clk_edges(RESET_CLK_EDGES);
    presetn = 1'b1;
    check_pready(1'b1, "after presetn rises");

    // core reset in mid-symbol, under the default snapshot
    clear_stream();
    append_slot(slot_case, slot, 1'b0);
    launch_phase();
    wait (fe_done >= 600 || !phase_running);
    if (fe_done < 600) begin
      fail("test mode: traffic ended before the reset point");
      return;
    end
    waited = 0;
    do begin
      after_clk_edge();
      waited++;
    end while (fe_valid !== 1'b1 && waited < 1000);
    if (fe_valid !== 1'b1) fail("test mode: fe_valid never high before the core reset");
    rst_n = 1'b0;
    after_clk_edge();
    if (desc_ready !== 1'b0 || bits_ready !== 1'b0 || fe_valid !== 1'b0)
      fail($sformatf("test mode: desc_ready %0d, bits_ready %0d, fe_valid %0d at the first clk edge after rst_n falls",
                     desc_ready, bits_ready, fe_valid));
    stop_traffic();
    note($sformatf("test mode: rst_n falls after %0d output beats", fe_done));
    hold_clk_edges(RESET_CLK_EDGES);
    clear_stream();
    rst_n = 1'b1;
    hold_clk_edges(8);

    // leaving test mode takes both resets
    test_mode = 1'b0;
    pulse_reset(1'b1, 1'b1);
    wait_config_valid("after test mode");
    clear_stream();
    append_slot(slot_case, slot, 1'b0);
    run_phase();
    finish_phase(1'b1, "slot after test mode");
  endtask

  // ==========================================================================
  // Test: resets at minimum length across a snapshot transfer
  // ==========================================================================

  // Probe configurations. Each probe header is valid under its own carrier
  // and malformed under the other two, so a wrong snapshot shows as a
  // descriptor error or as guard symbols.
  localparam logic [95:0] PROBE_A = {32'h0000_3264, 32'h0000_0123, 32'h0000_0003};
  localparam logic [95:0] PROBE_B = {32'h0000_143C, 32'h0000_0456, 32'h0000_0007};

  function automatic logic [63:0] probe_header(logic [95:0] image);
    if (image == PROBE_A) return header(3, 0, 1, 4, 0, 14'h0210, 1, 0, 0, 16'h1234);
    if (image == PROBE_B) return header(3, 2, 1, 3, 0, 14'h0210, 1, 0, 0, 16'h1234);
    return header(3, 12, 1, 0, 0, 14'h0210, 1, 0, 0, 16'h1234);
  endfunction

  function automatic string kind_name(int kind);
    if (kind == KIND_CORE) return "core";
    if (kind == KIND_APB) return "APB";
    return "combined";
  endfunction

  task automatic sweep_step(input int kind, input int offset, input logic [95:0] image,
                            input logic [95:0] expected, input bit probe);
    bit          core;
    bit          apb;
    logic [31:0] value;
    logic        error;
    string       what;
    core = kind != KIND_APB;
    apb  = kind != KIND_CORE;
    what = $sformatf("%s reset at pclk cycle %0d of the transfer",
                     kind_name(kind), offset);

    // commit, then the reset
    write_config(image);
    apb_write(ADDR_COMMIT, 32'h1);
    apb_busy = 1'b1;
    repeat (offset) @(posedge pclk);
    #1.0;
    clear_stream();
    if (probe) begin
      stream_desc[0] = {4'h1, probe_header(expected)};
      desc_count     = 1;
    end
    pulse_reset(core, apb);
    apb_busy = 1'b0;

    // first cycle after the reset; after an APB reset alone nothing shows
    // when the defaults reach the core, so the probe waits 50 pclk cycles
    if (probe && core) launch_phase();
    if (apb) begin
      apb_access(1'b0, ADDR_CARRIER, 32'h0, value, error, 1'b1);
      if (value !== CARRIER_DEFAULT || error !== 1'b0)
        fail($sformatf("%s: first access reads CARRIER 0x%08h with pslverr %0d", what, value, error));
    end
    wait_commit_sent(what);
    wait_config_valid(what);
    if (!core) repeat (50) @(posedge pclk);
    if (!probe) return;
    if (!core) launch_phase();

    // probe header under the expected snapshot
    repeat (2000) begin
      if (desc_done > 0) break;
      @(posedge clk);
    end
    if (desc_done == 0) fail($sformatf("%s: probe header never taken", what));
    repeat (150) @(posedge pclk);
    apb_read(ADDR_ERROR_COUNT, value);
    if (value !== 32'h0) fail($sformatf("%s: probe header under the snapshot counts %0d descriptor errors", what, value[15:0]));
    stop_traffic();
    #(HOLD_NS);
    desc_valid = 1'b0;

    // drop the open probe slot
    @(posedge clk);
    #0.1;
    pulse_reset(1'b1, 1'b0);
    wait_config_valid({what, ", after the clean-up reset"});
  endtask

  task automatic test_reset_sweep();
    string       own_case;
    string       default_case;
    int          own_slot;
    int          default_slot;
    bit          found;
    logic [95:0] own_config;
    logic [95:0] default_config;
    logic [31:0] value;
    longint      start;
    int          length;
    int          steps;

    pick_slot(PICK_DISTINCT, DEFAULT_CONFIG, own_case, own_slot, own_config, found);
    if (!found) return;
    pick_slot(PICK_DEFAULT, DEFAULT_CONFIG, default_case, default_slot, default_config, found);
    if (!found) return;

    start_run(1'b0);

    // length of one transfer, as seen through SEND_PENDING
    write_config(PROBE_A);
    apb_write(ADDR_COMMIT, 32'h1);
    start = pcycle;
    do apb_read(ADDR_COMMIT, value); while (value[0] !== 1'b0 && pcycle - start < 400);
    length = int'(pcycle - start);
    steps  = 2 * length + 4 > 40 ? 40 : 2 * length + 4;
    note($sformatf("SEND_PENDING falls %0d pclk cycles after a commit; sweeping %0d offsets", length, steps));

    for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
      for (int offset = 0; offset < steps; offset++) begin
        logic [95:0] image;
        bit          last;
        last  = offset == steps - 1;
        image = last && kind == KIND_CORE ? own_config : offset % 2 == 0 ? PROBE_B : PROBE_A;
        sweep_step(kind, offset, image, kind == KIND_CORE ? image : DEFAULT_CONFIG, !last);
        clear_core_counts();
      end

      // final slot under the snapshot left by the last reset
      clear_stream();
      if (kind == KIND_CORE) append_slot(own_case, own_slot, 1'b0);
      else append_slot(default_case, default_slot, 1'b0);
      run_phase();
      finish_phase(1'b0, $sformatf("slot after the %s reset sweep", kind_name(kind)));
    end
  endtask

  // ==========================================================================
  // Test: coded bits at the modulator's rate
  // ==========================================================================

  // The paced encoder still keeps the modulator at four 256QAM REs a cycle,
  // so the transform, not the intake, must set the symbol period.
  task automatic test_pacing();
    encoder_paced = 1'b1;
    start_run(1'b1);
    run_cases(case_list != "" ? case_list : "workload", 1'b0, 1'b0, 1'b0);
    report_figures(1'b0, 1'b0, 1'b0);
    note($sformatf("symbol period %0d cycles with the paced encoder", symbol_period));
    if (symbol_period < 0)
      fail("paced encoder: no two transformed symbols of one slot for the symbol period");
    else if (symbol_period > PERIOD_GOAL)
      fail($sformatf("paced encoder: symbol period %0d cycles, above %0d", symbol_period, PERIOD_GOAL));
  endtask

  // ==========================================================================
  // Test: APB registers
  // ==========================================================================

  always @(posedge pclk) if (irq_watch && irq === 1'b1) irq_high_cycles++;

  task automatic check_access_error(input logic write, input logic [11:0] address, input string what);
    logic [31:0] value;
    logic        error;
    apb_access(write, address, 32'hFFFF_FFFF, value, error, 1'b0);
    if (error !== 1'b1) fail($sformatf("%s: %s of 0x%03h completes without pslverr", what, write ? "write" : "read", address));
    if (!write && value !== 32'h0) fail($sformatf("%s: read of 0x%03h gives 0x%08h, expected 0", what, address, value));
  endtask

  task automatic check_read_write(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] reset_value);
    string what;
    what = $sformatf("register 0x%03h", address);
    apb_write(address, 32'hFFFF_FFFF);
    expect_read(address, mask, what);
    apb_write(address, 32'h0);
    expect_read(address, 32'h0, what);
    apb_write(address, 32'hA5A5_A5A5);
    expect_read(address, 32'hA5A5_A5A5 & mask, what);
    apb_write(address, 32'h5A5A_5A5A);
    expect_read(address, 32'h5A5A_5A5A & mask, what);
    apb_write(address, reset_value);
    expect_read(address, reset_value, what);
  endtask

  task automatic check_register_values(input logic [31:0] carrier, input logic [31:0] pscch,
                                       input logic [31:0] out_shift, input logic [31:0] enable, input string what);
    expect_read(ADDR_ID, ID_VALUE, what);
    expect_read(ADDR_CARRIER, carrier, what);
    expect_read(ADDR_PSCCH_ID, pscch, what);
    expect_read(ADDR_OUTPUT, out_shift, what);
    expect_read(ADDR_IRQ_ENABLE, enable, what);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic        error;
    string       x_case;
    string       y_case;
    int          x_slot;
    int          y_slot;
    bit          found;
    logic [95:0] x_config;
    logic [95:0] y_config;
    logic [11:0] read_only [4];
    logic [11:0] unaligned [5];
    logic [11:0] unmapped  [6];

    pick_slot(PICK_DISTINCT, DEFAULT_CONFIG, x_case, x_slot, x_config, found);
    if (!found) return;
    pick_slot(PICK_DISTINCT, x_config, y_case, y_slot, y_config, found);
    if (!found) return;

    // APB reset alone at minimum length; the core stays in reset
    pulse_reset(1'b0, 1'b1);
    apb_access(1'b0, ADDR_ID, 32'h0, value, error, 1'b1);
    if (value !== ID_VALUE || error !== 1'b0)
      fail($sformatf("first access after the APB reset reads 0x%08h with pslverr %0d", value, error));

    // reset values, with the core still in reset
    check_register_values(CARRIER_DEFAULT, PSCCH_DEFAULT, OUTPUT_DEFAULT, 32'h0, "reset value");
    expect_read(ADDR_COMMIT, 32'h0, "reset value");
    expect_read(ADDR_STATUS, STATUS_CORE_RESET, "reset value");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "reset value");
    expect_read(ADDR_SLOT_COUNT, 32'h0, "reset value");
    expect_read(ADDR_ERROR_COUNT, 32'h0, "reset value");
    if (irq !== 1'b0) fail("irq high after reset");

    // read and write
    check_read_write(ADDR_CARRIER, CARRIER_MASK, CARRIER_DEFAULT);
    check_read_write(ADDR_PSCCH_ID, PSCCH_MASK, PSCCH_DEFAULT);
    check_read_write(ADDR_OUTPUT, OUTPUT_MASK, OUTPUT_DEFAULT);
    check_read_write(ADDR_IRQ_ENABLE, IRQ_MASK, 32'h0);
    apb_write(ADDR_IRQ_STATUS, IRQ_MASK);
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a clear with no event");
    apb_write(ADDR_COMMIT, 32'hFFFF_FFFE);
    expect_read(ADDR_COMMIT, 32'h0, "COMMIT written with bit 0 clear");

    // read-only registers
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_SLOT_COUNT, ADDR_ERROR_COUNT};
    foreach (read_only[i]) check_access_error(1'b1, read_only[i], "read-only register");
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_STATUS, STATUS_CORE_RESET, "STATUS after a write");
    expect_read(ADDR_SLOT_COUNT, 32'h0, "SLOT_COUNT after a write");
    expect_read(ADDR_ERROR_COUNT, 32'h0, "ERROR_COUNT after a write");

    // unaligned and unmapped addresses
    unaligned = '{12'h005, 12'h006, 12'h007, 12'h00E, 12'h011};
    unmapped  = '{12'h028, 12'h02C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unaligned[i]) begin
      check_access_error(1'b1, unaligned[i], "unaligned address");
      check_access_error(1'b0, unaligned[i], "unaligned address");
    end
    foreach (unmapped[i]) begin
      check_access_error(1'b1, unmapped[i], "unmapped address");
      check_access_error(1'b0, unmapped[i], "unmapped address");
    end
    check_register_values(CARRIER_DEFAULT, PSCCH_DEFAULT, OUTPUT_DEFAULT, 32'h0, "after refused accesses");
    expect_read(ADDR_COMMIT, 32'h0, "SEND_PENDING after refused accesses");

    // commit during the core reset, sent once the core leaves it
    write_config(y_config);
    apb_write(ADDR_COMMIT, 32'h1);
    repeat (20) @(posedge pclk);
    expect_read(ADDR_COMMIT, 32'h1, "SEND_PENDING while the core is in reset");
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    clear_core_counts();
    wait_commit_sent("commit made in the core reset");
    wait_config_valid("after the core reset");
    apb_write(ADDR_IRQ_ENABLE, IRQ_MASK);

    // back-to-back commits, then writes before the acknowledgement
    write_config(y_config);
    apb_write(ADDR_COMMIT, 32'h1);
    expect_read(ADDR_COMMIT, 32'h1, "SEND_PENDING right after a commit");
    apb_write(ADDR_CARRIER, x_config[95:64]);
    apb_write(ADDR_COMMIT, 32'h1);
    apb_write(ADDR_PSCCH_ID, x_config[63:32]);
    apb_write(ADDR_COMMIT, 32'h1);
    apb_write(ADDR_OUTPUT, x_config[31:0]);
    apb_write(ADDR_COMMIT, 32'h1);
    expect_read(ADDR_COMMIT, 32'h1, "SEND_PENDING right after back-to-back commits");
    write_config(y_config);
    check_register_values(y_config[95:64], y_config[63:32], y_config[31:0], IRQ_MASK, "registers after uncommitted writes");
    wait_commit_sent("back-to-back commits");
    clear_stream();
    append_slot(x_case, x_slot, 1'b0);
    launch_phase();
    repeat (3000) @(posedge clk);
    apb_read(ADDR_STATUS, value);
    if (value !== (STATUS_CONFIG_VALID | STATUS_CORE_BUSY))
      fail($sformatf("STATUS reads 0x%08h during a slot, expected 0x%08h", value, STATUS_CONFIG_VALID | STATUS_CORE_BUSY));
    wait (!phase_running);
    finish_phase(1'b1, "slot under the last of back-to-back commits");

    // the registers written after that commit, now committed
    apb_write(ADDR_COMMIT, 32'h1);
    wait_commit_sent("commit of the later writes");
    clear_stream();
    append_slot(y_case, y_slot, 1'b0);
    run_phase();
    finish_phase(1'b1, "slot under the later commit");

    // clear against an event: a stream of clears across a descriptor error
    // must still show the bit for at least one cycle
    clear_stream();
    append_guard_slot();
    launch_phase();
    irq_high_cycles = 0;
    irq_watch       = 1'b1;
    while (desc_done == 0 && phase_running) apb_write(ADDR_IRQ_STATUS, IRQ_MASK);
    repeat (100) apb_write(ADDR_IRQ_STATUS, IRQ_MASK);
    irq_watch = 1'b0;
    note($sformatf("irq high for %0d pclk cycles during the stream of clears", irq_high_cycles));
    if (irq_high_cycles == 0) fail("descriptor error lost against a stream of IRQ_STATUS clears");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the stream of clears");
    wait (!phase_running);
    finish_phase(1'b0, "guard slot under clears");

    // both bits set again by a second guard slot
    clear_stream();
    append_guard_slot();
    run_phase();
    slots_since_reset       += expect_slots;
    desc_errors_since_reset += expect_desc_errors;
    check_counters("second guard slot");
    expect_read(ADDR_IRQ_STATUS, IRQ_SLOT_DONE | IRQ_DESC_ERROR, "IRQ_STATUS after a guard slot");
    repeat (2) @(posedge pclk);
    if (irq !== 1'b1) fail("irq low with both bits set and enabled");
    apb_write(ADDR_IRQ_STATUS, 32'h0);
    expect_read(ADDR_IRQ_STATUS, IRQ_SLOT_DONE | IRQ_DESC_ERROR, "IRQ_STATUS after writing 0");
    apb_write(ADDR_IRQ_STATUS, IRQ_BITS_ERROR);
    expect_read(ADDR_IRQ_STATUS, IRQ_SLOT_DONE | IRQ_DESC_ERROR, "IRQ_STATUS after clearing another bit");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    repeat (2) @(posedge pclk);
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE 0");
    apb_write(ADDR_IRQ_ENABLE, IRQ_DESC_ERROR);
    repeat (2) @(posedge pclk);
    if (irq !== 1'b1) fail("irq low with DESC_ERROR set and enabled");
    apb_write(ADDR_IRQ_STATUS, IRQ_DESC_ERROR);
    expect_read(ADDR_IRQ_STATUS, IRQ_SLOT_DONE, "IRQ_STATUS after clearing DESC_ERROR");
    repeat (2) @(posedge pclk);
    if (irq !== 1'b0) fail("irq high with only a disabled bit set");
    apb_write(ADDR_IRQ_STATUS, IRQ_SLOT_DONE);
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing SLOT_DONE");
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  initial begin
    int    seed;
    seed       = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_list));
    seed_random(seed);

    case (test_name)
      "workload": begin
        start_run(1'b1);
        run_cases(case_list != "" ? case_list : "workload", 1'b1, 1'b1, 1'b0);
      end
      "slots": begin
        start_run(1'b1);
        run_cases(case_list != "" ? case_list : "qam,small", 1'b1, 1'b0, 1'b1);
      end
      "stalls": begin
        ready_mode     = READY_RANDOM;
        encoder_random = 1'b1;
        start_run(1'b1);
        run_cases(case_list != "" ? case_list : "qam", 1'b0, 1'b0, 1'b0);
      end
      "starve": begin
        encoder_random = 1'b1;
        start_run(1'b1);
        run_cases(case_list != "" ? case_list : "small,errors", 1'b0, 1'b0, 1'b0);
      end
      "errors": begin
        start_run(1'b1);
        run_cases(case_list != "" ? case_list : "errors", 1'b0, 1'b0, 1'b0);
        run_late_desc_last();
      end
      "twoslots": begin
        ready_mode = READY_SLOW;
        start_run(1'b1);
        run_cases(case_list != "" ? case_list : "twoslots", 1'b0, 1'b0, 1'b0);
        check_overlap();
      end
      "sequential": begin
        encoder_sequential = 1'b1;
        start_run(1'b1);
        run_cases(case_list != "" ? case_list : "workload", 1'b0, 1'b0, 1'b0);
      end
      "headroom": begin
        start_run(1'b1);
        run_cases(case_list != "" ? case_list : headroom_case, 1'b0, 1'b0, 1'b0);
      end
      "pacing":      test_pacing();
      "resets":      test_resets();
      "reset_sweep": test_reset_sweep();
      "registers":   test_registers();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
