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
  //
  // Reads of release 1.1 that ECO 1 moves, with the reason for each:
  //   OUTPUT_DEFAULT 0x00000005 is 0x00000505, because PSFCH_SHIFT resets to 5.
  //   OUTPUT_MASK 0x0000001F is 0x00001F1F, because PSFCH_SHIFT makes bits 12:8 writable.
  // They move the OUTPUT reads of the registers run (reset value, read and
  // write, after refused accesses) and of the resets run (after the APB reset).
  //
  // Reads of release 2.0 that ECO 2 moves, with the reason for each:
  //   IRQ_MASK 0x00000007 is 0x0000001F, because IRQ_STATUS and IRQ_ENABLE gain
  //   CLAMPED and COMMIT_DONE.
  //   STATUS after a slot holds CLAMPED when that slot clamped, as the clamp
  //   files in eco2/cases give it for every case.
  //   IRQ_STATUS holds CLAMPED after a slot that clamped and COMMIT_DONE once
  //   SEND_PENDING has fallen after a commit.
  // They move the STATUS reads after each phase and during a slot, every
  // IRQ_STATUS check after a phase, the IRQ_ENABLE read and write of the
  // registers run, and the IRQ_STATUS read after the core reset of the resets
  // run, which now shows COMMIT_DONE for the commit made in the reset.
  localparam logic [31:0] ID_VALUE        = 32'h534C_5458;
  localparam logic [31:0] CARRIER_DEFAULT = 32'h0000_0A85;
  localparam logic [31:0] PSCCH_DEFAULT   = 32'h0000_0000;
  localparam logic [31:0] OUTPUT_DEFAULT  = 32'h0000_0505;
  localparam logic [31:0] CARRIER_MASK    = 32'h0000_7FFF;
  localparam logic [31:0] PSCCH_MASK      = 32'h0000_FFFF;
  localparam logic [31:0] OUTPUT_MASK     = 32'h0000_1F1F;
  localparam logic [31:0] IRQ_MASK        = 32'h0000_001F;
  localparam logic [95:0] DEFAULT_CONFIG  = {CARRIER_DEFAULT, PSCCH_DEFAULT, OUTPUT_DEFAULT};

  // register bits
  localparam logic [31:0] STATUS_CORE_RESET   = 32'h1;
  localparam logic [31:0] STATUS_CORE_BUSY    = 32'h2;
  localparam logic [31:0] STATUS_CONFIG_VALID = 32'h4;
  localparam logic [31:0] IRQ_SLOT_DONE       = 32'h1;
  localparam logic [31:0] IRQ_DESC_ERROR      = 32'h2;
  localparam logic [31:0] IRQ_BITS_ERROR      = 32'h4;
  localparam logic [31:0] STATUS_CLAMPED      = 32'h8;
  localparam logic [31:0] IRQ_CLAMPED         = 32'h8;
  localparam logic [31:0] IRQ_COMMIT_DONE     = 32'h10;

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

  // Stages of each reset synchronizer (specification 9)
  localparam int RESET_SYNC_STAGES = 3;

  // clock edges seen since each reset pin last changed
  int     core_low_edges     = 0;
  bit     core_quiet_failed  = 1'b0;
  int     apb_low_edges      = 0;
  int     apb_high_edges     = 0;
  bit     apb_quiet_failed   = 1'b0;

  // slots of the current stream, with the clamp record of each
  localparam int MAX_STREAM_SLOTS = 256;
  int     stream_slots       = 0;
  int     stream_slot_last   [MAX_STREAM_SLOTS];
  bit     stream_slot_clamp  [MAX_STREAM_SLOTS];
  int     stream_clamp_first [MAX_STREAM_SLOTS];
  bit     stream_slot_clears [MAX_STREAM_SLOTS];
  int     live_stream_slot   = 0;

  // slots sent since the last core reset, as the output port shows them
  int     live_slots         = 0;
  bit     live_flag          [256];

  // the bench's account of IRQ_STATUS bits CLAMPED and COMMIT_DONE
  bit     commit_unacked      = 1'b0;
  bit     commit_in_reset     = 1'b0;
  bit     commit_done_due     = 1'b0;
  bit     commit_done_unknown = 1'b0;
  bit     irq_clamped_due     = 1'b0;
  longint apb_done_pcycle     = 0;

  // release 2.1 runs
  bit     clamp_watch_on      = 1'b0;
  bit     clamp_watch_abort   = 1'b0;
  bit     clamp_watch_idle    = 1'b1;
  int     watch_next          = 0;
  int     boundary_beat       = -1;
  int     boundary_left       = 0;
  bit     check_done_each     = 1'b0;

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
  logic [63:0]  file_clamp [MAX_SLOTS + 1];

  string file_case = "";
  bit    file_release_11 = 1'b1;
  int    file_desc_count  = 0;
  int    file_bits_count  = 0;
  int    file_fe_count    = 0;
  int    file_lat_count   = 0;
  int    file_cfg_count   = 0;
  int    file_desc_errors = 0;
  int    file_bits_errors = 0;
  int    file_slots       = 0;
  int    file_fe_slots    = 0;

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
    file_release_11 = 1'b1;
    if (!file_exists({prefix, ".len.hex"})) begin
      prefix = {"eco/cases/", name};
      file_release_11 = 1'b0;
    end
    if (!file_exists({prefix, ".len.hex"})) prefix = {"eco2/cases/", name};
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

    // Release 1.1 vectors write OUTPUT with bits 12:8 clear, which would
    // clear PSFCH_SHIFT. Each such write is replayed with OUT_SHIFT copied
    // into PSFCH_SHIFT, which must give the vector's own output.
    if (file_release_11) begin
      for (int i = 0; i < file_cfg_count; i++)
        if (file_cfg[i][43:32] == ADDR_OUTPUT) file_cfg[i][12:8] = file_cfg[i][4:0];
    end

    find_slots();
    if (!read_clamps(name)) return;
    file_case = name;
    ok = 1'b1;
  endtask

  // The clamp flag of each slot, for the earlier cases too, from the clamp
  // file that the ECO 2 generator writes beside its own cases.
  function automatic bit read_clamps(string name);
    string path;
    path = {"eco2/cases/", name, ".clamp.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("clamp file %s is missing", path));
      return 1'b0;
    end
    if (file_slots > MAX_SLOTS || file_fe_slots != file_slots) begin
      fail($sformatf("case %s: %0d slots in its .len file, %0d in its output beats", name, file_slots, file_fe_slots));
      return 1'b0;
    end
    for (int i = 0; i <= MAX_SLOTS; i++) file_clamp[i] = '1;
    $readmemh(path, file_clamp);
    if (!count_matches(path, file_slots, MAX_SLOTS + 1, file_clamp[file_slots > 0 ? file_slots - 1 : 0][63:60],
                       file_clamp[file_slots][63:60])) return 1'b0;
    return 1'b1;
  endfunction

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
    file_fe_slots = fe_slots;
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

  // descriptor beat held back for a directed test
  int     hold_position = -1;
  bit     desc_holding  = 1'b0;
  longint config_cycle  = 0;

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
    stream_slots       = 0;
    live_stream_slot   = 0;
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
    for (int s = 0; s < file_slots; s++) note_slot(s, fe_base - slot_fe_start[0]);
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
    note_slot(slot, fe_count - fe_first);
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
    if (stream_slots < MAX_STREAM_SLOTS) begin
      stream_slot_last[stream_slots]   = fe_count - 1;
      stream_slot_clamp[stream_slots]  = 1'b0;
      stream_clamp_first[stream_slots] = -1;
      stream_slots++;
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
      waits_allowed = apb_request_wait || apb_high_edges < RESET_SYNC_STAGES + 2;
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
      watch_access(apb_request_write, apb_request_address, apb_request_data, apb_reply_data);
      apb_done_pcycle = pcycle;
      last_progress   = cycle;
      apb_request     = 1'b0;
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
      config_cycle = cycle;
      wait_commit_sent($sformatf("commit before descriptor beat %0d", position));
      if (check_done_each) begin
        logic [31:0] value;
        apb_read(ADDR_IRQ_STATUS, value);
        if (value[4] !== 1'b1)
          fail($sformatf("commit before descriptor beat %0d: IRQ_STATUS reads 0x%08h once SEND_PENDING fell", position, value));
        apb_write(ADDR_IRQ_STATUS, IRQ_COMMIT_DONE);
      end
      @(posedge clk);
    end
    if (position == hold_position) begin
      #(HOLD_NS);
      desc_valid   = 1'b0;
      desc_holding = 1'b1;
      wait (!desc_holding || traffic_abort);
      hold_position = -1;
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
    if (boundary_beat >= 0) #(HOLD_NS / 2);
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

    // held before a slot end, then high for the beats on both sides of it
    if (boundary_beat >= 0 && (fe_done == boundary_beat || fe_done == boundary_beat + 1)) begin
      level = fe_done == boundary_beat && boundary_left > 0 ? 1'b0 : 1'b1;
      if (fe_done == boundary_beat && boundary_left > 0) boundary_left--;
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
          if (live_stream_slot < stream_slots && fe_done == stream_slot_last[live_stream_slot]) begin
            slot_ended(stream_slot_clamp[live_stream_slot]);
            live_stream_slot++;
          end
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

  // Each reset pin enters its domain through a three-stage synchronizer
  // whose second stage gives the early reset term (specification 9). The
  // early term is thus asserted from the second clk edge after the pin falls
  // and the registered outputs are low from the third edge on; from then
  // on, and at the first edge after the pin rises, no channel may transfer.

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (core_low_edges >= RESET_SYNC_STAGES) check_core_quiet("while rst_n is low");
      core_low_edges = core_low_edges + 1;
    end else begin
      if (core_low_edges >= RESET_SYNC_STAGES) check_core_quiet("at the first clk edge after rst_n rises");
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
      if (apb_low_edges >= RESET_SYNC_STAGES && pready !== 1'b0 && !apb_quiet_failed) begin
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
    logic [31:0] expected;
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
    expected = STATUS_CONFIG_VALID | (live_flag[live_slots % 256] ? STATUS_CLAMPED : 32'h0);
    if (value !== expected)
      fail($sformatf("%s: STATUS reads 0x%08h after the last slot, expected 0x%08h", what, value, expected));
  endtask

  task automatic check_interrupts(input logic [31:0] expected, input string what);
    logic [31:0] status;
    logic [31:0] enable;
    logic [31:0] mask;
    settle_commits(what);
    expected = expected | expected_new_bits();
    mask     = compared_bits();
    apb_read(ADDR_IRQ_STATUS, status);
    if ((status & mask) !== (expected & mask))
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
    if (check_irq) begin
      check_interrupts(expected_irq, what);
    end else begin
      settle_commits(what);
      apb_write(ADDR_IRQ_STATUS, IRQ_MASK);
    end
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
      bit     early;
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

      // PSFCH entries taken into the store before the slot's last coded-bit
      // beat came by the deadlock escape, and their symbol has no bound
      early = r > 0 && lat_channel[r] != 0 && lat_channel[r - 1] == 0 && taken < bits_cycle[lat_beat[r - 1]];
      if (check_bound && !early && latency > LATENCY_BOUND)
        fail($sformatf("latency record %0d, first output beat %0d in symbol %0d: %0d cycles, above %0d",
                       r, lat_output[r], stream_fe[lat_output[r]][131:128], latency, LATENCY_BOUND));
      if (!early && latency > worst) worst = latency;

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
    expect_read(ADDR_COMMIT, 32'h0, "core reset: SEND_PENDING after the reset");
    expect_irq_read(32'h0, "core reset: IRQ_STATUS after the first status transfer");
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

    test_snapshot_resets(length);
  endtask

  // A commit of a new PSFCH_SHIFT, a reset at minimum length in mid-transfer
  // of its snapshot, and an access to OUTPUT in the first pclk cycle after
  // the reset ends. A PSFCH slot then shows the snapshot that the core
  // took: the committed set, sent again after a core reset, or the defaults
  // after an APB reset. After a core reset its descriptor is offered in
  // the first clk cycle.
  task automatic snapshot_reset_step(input int kind, input int offset, input logic [95:0] image,
                                     input bit write_first, input string slot_case, input int slot);
    bit          core;
    bit          apb;
    logic [31:0] value;
    logic [31:0] expected;
    logic        error;
    string       what;
    core = kind != KIND_APB;
    apb  = kind != KIND_CORE;
    what = $sformatf("%s reset %0d pclk cycles into a PSFCH_SHIFT transfer", kind_name(kind), offset);
    clear_stream();
    append_slot(slot_case, slot, 1'b0);

    // commit, then the reset
    write_config(image);
    apb_write(ADDR_COMMIT, 32'h1);
    apb_busy = 1'b1;
    repeat (offset) @(posedge pclk);
    #1.0;
    pulse_reset(core, apb);
    apb_busy = 1'b0;
    if (core) launch_phase();

    // OUTPUT in the first cycle after the reset
    if (write_first) begin
      apb_access(1'b1, ADDR_OUTPUT, 32'hFFFF_E71A, value, error, 1'b1);
      if (error !== 1'b0) fail($sformatf("%s: first access, a write of OUTPUT, gives pslverr %0d", what, error));
      expect_read(ADDR_OUTPUT, 32'hFFFF_E71A & OUTPUT_MASK, {what, ", OUTPUT after the first write"});
    end else begin
      apb_access(1'b0, ADDR_OUTPUT, 32'h0, value, error, 1'b1);
      expected = apb ? OUTPUT_DEFAULT : image[31:0] & OUTPUT_MASK;
      if (value !== expected || error !== 1'b0)
        fail($sformatf("%s: first access reads OUTPUT 0x%08h with pslverr %0d, expected 0x%08h",
                       what, value, error, expected));
    end

    // after an APB reset alone nothing shows when the defaults reach the core
    if (!core) begin
      repeat (50) @(posedge pclk);
      launch_phase();
    end
    wait (!phase_running);
    finish_phase(1'b0, what);
  endtask

  task automatic test_snapshot_resets(input int length);
    logic [95:0] clamp_config;
    logic [95:0] rounding_config;
    bit          ok;

    // sets of the two PSFCH slots, and a PSFCH slot under the defaults
    load_case(PSFCH_CASE, 1'b0, ok);
    if (!ok) return;
    clamp_config    = slot_config[0];
    rounding_config = slot_config[1];
    load_case("psfch_default", 1'b0, ok);
    if (!ok) return;
    if (slot_config[0] != DEFAULT_CONFIG) begin
      fail("the psfch_default slot does not have the default configuration");
      return;
    end

    snapshot_reset_step(KIND_CORE, length / 2, rounding_config, 1'b0, PSFCH_CASE, 1);
    snapshot_reset_step(KIND_CORE, length / 2 + 1, clamp_config, 1'b1, PSFCH_CASE, 0);
    snapshot_reset_step(KIND_APB, length / 2, rounding_config, 1'b1, "psfch_default", 0);

    // the core holds PSFCH_SHIFT 2 again before the combined reset
    write_config(clamp_config);
    apb_write(ADDR_COMMIT, 32'h1);
    wait_commit_sent("commit before the combined reset");
    snapshot_reset_step(KIND_BOTH, length / 2, rounding_config, 1'b0, "psfch_default", 0);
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

  // Unlisted bits alone, each field alone, then every bit alone.
  task automatic check_output_fields();
    apb_write(ADDR_OUTPUT, ~OUTPUT_MASK);
    expect_read(ADDR_OUTPUT, 32'h0, "OUTPUT written with bits 7:5 and 31:13 only");
    apb_write(ADDR_OUTPUT, 32'h0000_001F);
    expect_read(ADDR_OUTPUT, 32'h0000_001F, "OUTPUT written with bits 4:0 only");
    apb_write(ADDR_OUTPUT, 32'h0000_1F00);
    expect_read(ADDR_OUTPUT, 32'h0000_1F00, "OUTPUT written with bits 12:8 only");
    for (int i = 0; i < 32; i++) begin
      apb_write(ADDR_OUTPUT, 32'h1 << i);
      expect_read(ADDR_OUTPUT, (32'h1 << i) & OUTPUT_MASK, $sformatf("OUTPUT written with bit %0d only", i));
    end
    apb_write(ADDR_OUTPUT, OUTPUT_DEFAULT);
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
    check_output_fields();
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
    if (value !== (STATUS_CONFIG_VALID | STATUS_CORE_BUSY | (live_flag[live_slots % 256] ? STATUS_CLAMPED : 32'h0)))
      fail($sformatf("STATUS reads 0x%08h during a slot, expected 0x%08h", value,
                     STATUS_CONFIG_VALID | STATUS_CORE_BUSY | (live_flag[live_slots % 256] ? STATUS_CLAMPED : 32'h0)));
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
  // Test: PSFCH_SHIFT in the configuration snapshot
  // ==========================================================================

  // Slots 0 and 1 of the case differ in PSFCH_SHIFT alone (2 and 9), so
  // a slot under the wrong snapshot differs in symbols 11 and 12 only.
  localparam string PSFCH_CASE = "psfch_commit";

  // The commit between the two slots is made before the second header is
  // offered, while the first slot is still in flight. It must come before
  // the first beat of the first slot's AGC copy of the PSFCH symbol, or the
  // run does not test that the first slot keeps its own snapshot.
  task automatic check_commit_in_flight();
    int copy_beat;
    copy_beat = 0;
    while (copy_beat < fe_done && !(stream_fe[copy_beat][132] && stream_fe[copy_beat][131:128] == 4'd11)) copy_beat++;
    if (copy_beat >= fe_done || desc_done == 0) begin
      fail("commit between PSFCH slots: no AGC copy of the first slot's PSFCH symbol");
      return;
    end
    note($sformatf("commit between PSFCH slots made %0d cycles after the first header, %0d cycles before its symbol 11",
                   config_cycle - desc_cycle[0], fe_cycle[copy_beat] - config_cycle));
    if (config_cycle <= desc_cycle[0] || config_cycle >= fe_cycle[copy_beat])
      fail("commit between PSFCH slots: the commit is not made while the first slot is in flight");
  endtask

  task automatic test_commit_between_slots();
    run_cases(PSFCH_CASE, 1'b0, 1'b0, 1'b0);
    check_overlap();
    check_commit_in_flight();
  endtask

  // A commit whose access completes at pclk edge B, and the first header
  // offered so that it is taken at a chosen clk edge H. The slot keeps the
  // set that the core held at H (interface document, section 3.2) and the
  // next slot takes the new one. The send register can load the committed
  // set at the next pclk edge S = B + 4 ns at the earliest, and its request
  // passes two synchronizer stages, so the core cannot hold the new set
  // before the third clk edge after S. Both tests therefore expect the old
  // set: H less than one clk cycle from B, and H at the second or third clk
  // edge after S, the last edges at which the old set is certain.
  task automatic test_commit_at_header(input bit late);
    logic [95:0] new_config;
    real         commit_edge;
    real         header_edge;
    real         period;
    real         earliest;
    real         latest;
    bit          released;
    int          edges;
    string       what;

    what       = late ? "header two or three clk edges after the send register can load"
                      : "header within a clk cycle of the commit";
    ready_mode = READY_ALWAYS;
    period     = 2.0 * clk_half_ns;
    clear_stream();
    append_slot(PSFCH_CASE, 0, 1'b1);
    new_config = slot_config[1];
    append_slot(PSFCH_CASE, 1, 1'b0);
    hold_position = 0;
    launch_phase();
    wait (desc_holding || !phase_running);
    if (!desc_holding) begin
      fail({what, ": the first header was never held"});
      return;
    end
    apb_write(ADDR_OUTPUT, new_config[31:0]);
    expect_read(ADDR_COMMIT, 32'h0, {what, ": SEND_PENDING before the commit"});

    released = 1'b0;
    fork
      apb_write(ADDR_COMMIT, 32'h1);
      begin
        wait (psel === 1'b1 && penable === 1'b0 && pwrite === 1'b1 && paddr === ADDR_COMMIT);
        @(posedge pclk);
        commit_edge = $realtime + 2.0 * PCLK_HALF_NS;
        earliest    = late ? commit_edge + 2.0 * PCLK_HALF_NS + period : commit_edge - period;
        latest      = late ? commit_edge + 2.0 * PCLK_HALF_NS + 3.0 * period : commit_edge + period;
        edges       = 0;
        while (!released && edges < 16) begin
          @(posedge clk);
          #(HOLD_NS);
          edges++;
          if (desc_ready === 1'b1 && $realtime - HOLD_NS + period > earliest
              && $realtime - HOLD_NS + period <= latest) begin
            released     = 1'b1;
            desc_holding = 1'b0;
          end
        end
        if (released) begin
          @(posedge clk);
          header_edge = $realtime;
          if (desc_valid !== 1'b1 || desc_ready !== 1'b1)
            fail({what, ": the first header is not taken at the planned edge"});
        end
      end
    join
    if (!released) begin
      fail({what, ": desc_ready never high at the planned edges"});
      desc_holding = 1'b0;
    end else begin
      note($sformatf("%s: COMMIT completes at %0.3f ns, first header taken at %0.3f ns",
                     what, commit_edge, header_edge));
    end
    wait (!phase_running);
    finish_phase(1'b1, what);
  endtask

  // ==========================================================================
  // Release 2.1: clamp record and commit-done interrupt
  // ==========================================================================

  // One stream slot of a case, with its clamp record in stream beats.
  function automatic void note_slot(int slot, int offset);
    logic [63:0] line;
    if (stream_slots >= MAX_STREAM_SLOTS) begin
      fail("stream holds more slots than the bench keeps");
      return;
    end
    line = file_clamp[slot];
    stream_slot_last[stream_slots]   = slot_fe_start[slot + 1] - 1 + offset;
    stream_slot_clamp[stream_slots]  = line[60];
    stream_clamp_first[stream_slots] = line[60] ? int'(line[39:20]) + offset : -1;
    stream_slot_clears[stream_slots] = 1'b0;
    stream_slots++;
  endfunction

  function automatic void slot_ended(bit clamped);
    live_slots++;
    live_flag[live_slots % 256] = clamped;
    if (clamped) irq_clamped_due = 1'b1;
  endfunction

  always @(negedge rst_n) begin
    live_slots   = 0;
    live_flag[0] = 1'b0;
  end

  always @(negedge presetn) begin
    commit_unacked      = 1'b0;
    commit_in_reset     = 1'b0;
    commit_done_due     = 1'b0;
    commit_done_unknown = 1'b0;
    irq_clamped_due     = 1'b0;
  end

  // A commit is done once a read of COMMIT shows SEND_PENDING low. A clear
  // of COMMIT_DONE while a commit may be acknowledged leaves the bit unknown
  // until the next clear, except in a core reset, when no acknowledge comes.
  function automatic void watch_access(logic write, logic [11:0] address, logic [31:0] data, logic [31:0] reply);
    if (write && address == ADDR_COMMIT && data[0]) begin
      commit_unacked  = 1'b1;
      commit_in_reset = rst_n === 1'b0 && core_low_edges >= RESET_SYNC_STAGES;
    end
    if (!write && address == ADDR_COMMIT && reply[0] === 1'b0 && commit_unacked) begin
      commit_unacked  = 1'b0;
      commit_done_due = 1'b1;
    end
    if (write && address == ADDR_IRQ_STATUS) begin
      if (data[4]) begin
        if (commit_unacked && !(commit_in_reset && rst_n === 1'b0)) commit_done_unknown = 1'b1;
        else if (!commit_unacked) commit_done_unknown = 1'b0;
        commit_done_due = 1'b0;
      end
      if (data[3]) irq_clamped_due = 1'b0;
    end
  endfunction

  function automatic logic [31:0] expected_new_bits();
    return (irq_clamped_due ? IRQ_CLAMPED : 32'h0) | (commit_done_due ? IRQ_COMMIT_DONE : 32'h0);
  endfunction

  function automatic logic [31:0] compared_bits();
    return commit_done_unknown ? ~IRQ_COMMIT_DONE : 32'hFFFF_FFFF;
  endfunction

  task automatic settle_commits(input string what);
    if (commit_unacked && rst_n === 1'b1) wait_commit_sent({what, ", before the interrupt check"});
  endtask

  task automatic expect_irq_read(input logic [31:0] bits, input string what);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    settle_commits(what);
    expected = bits | expected_new_bits();
    mask     = compared_bits();
    apb_read(ADDR_IRQ_STATUS, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: IRQ_STATUS reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  // Pin changes of irq, in pclk edges. A level sampled at edge e was set at
  // edge e - 1.
  bit     irq_level_was = 1'b0;
  longint irq_rise_edge = -1;
  longint irq_fall_edge = -1;

  always @(posedge pclk) begin
    if (irq === 1'b1 && !irq_level_was && irq_rise_edge < 0) irq_rise_edge = pcycle;
    if (irq !== 1'b1 && irq_level_was) irq_fall_edge = pcycle;
    irq_level_was = irq === 1'b1;
  end

  // ==========================================================================
  // Release 2.1: clamp watch
  // ==========================================================================

  // While a phase runs, the watch reads SLOT_COUNT, STATUS and IRQ_STATUS
  // across the status transfers and holds STATUS CLAMPED to the flag of a
  // slot that the SLOT_COUNT reads around it count. Near each slot end it
  // reads IRQ_STATUS back to back, so that SLOT_DONE and CLAMPED of one
  // transfer are seen together, or, for the slots chosen, clears CLAMPED in
  // every other pclk cycle and requires irq to show the event all the same.
  // IRQ_ENABLE holds CLAMPED alone while it runs.
  int watch_clear_low  = 0;
  int watch_clear_high = 0;
  bit watch_keep_last  = 1'b0;
  int watch_streams    = 0;

  function automatic bit flags_any(int first, int last);
    bit any;
    any = 1'b0;
    for (int k = first; k <= last; k++) any |= live_flag[k % 256];
    return any;
  endfunction

  // CLAMPED with SLOT_DONE, after a clear made at a count within the clear
  // range, in a read made at a count from first to last.
  function automatic bit clamp_bit_allowed(logic seen, int first, int last);
    for (int m = watch_clear_low; m <= watch_clear_high; m++)
      for (int n = first; n <= last; n++)
        if (n > m && flags_any(m + 1, n) == seen) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit status_allowed(logic seen, int first, int last);
    for (int n = first; n <= last; n++)
      if (live_flag[n % 256] == seen) return 1'b1;
    return 1'b0;
  endfunction

  // The watch lets a waiting access go first, or it would take the APB agent
  // again in the time step in which it frees it and starve the encoder's
  // configuration writes.
  task automatic watch_read(input logic [11:0] address, output logic [31:0] value);
    #0.001;
    apb_read(address, value);
  endtask

  task automatic watch_write(input logic [11:0] address, input logic [31:0] value);
    #0.001;
    apb_write(address, value);
  endtask

  task automatic watch_clear(input logic [31:0] earlier);
    logic [31:0] after;
    watch_write(ADDR_IRQ_STATUS, IRQ_SLOT_DONE | IRQ_CLAMPED);
    watch_read(ADDR_SLOT_COUNT, after);
    watch_clear_low  = int'(earlier[15:0]);
    watch_clear_high = int'(after[15:0]);
    if (watch_clear_high == watch_clear_low && irq !== 1'b0)
      fail($sformatf("watch: irq high after CLAMPED is cleared at SLOT_COUNT %0d", watch_clear_low));
  endtask

  function automatic void watch_check(logic [31:0] first, logic [31:0] status, logic [31:0] irq_bits,
                                      logic irq_level, logic [31:0] last);
    int a;
    int b;
    a = int'(first[15:0]);
    b = int'(last[15:0]);
    if (b < a || b > live_slots) begin
      fail($sformatf("watch: SLOT_COUNT reads %0d, then %0d, with %0d slots sent", a, b, live_slots));
      return;
    end
    if (!status_allowed(status[3], a, b))
      fail($sformatf("watch: STATUS reads 0x%08h between SLOT_COUNT reads of %0d and %0d, whose flags are %0d and %0d",
                     status, a, b, live_flag[a % 256], live_flag[b % 256]));
    if (irq_bits[3] && !irq_bits[0])
      fail($sformatf("watch: IRQ_STATUS reads 0x%08h, CLAMPED without SLOT_DONE", irq_bits));
    if (irq_bits[0] && !clamp_bit_allowed(irq_bits[3], a, b))
      fail($sformatf("watch: IRQ_STATUS reads 0x%08h at SLOT_COUNT %0d to %0d after a clear at %0d to %0d",
                     irq_bits, a, b, watch_clear_low, watch_clear_high));
    if (!irq_bits[0] && a > watch_clear_high)
      fail($sformatf("watch: IRQ_STATUS reads 0x%08h, no SLOT_DONE, with SLOT_COUNT %0d after a clear at %0d",
                     irq_bits, a, watch_clear_high));
    if (irq_bits[3] && irq_level !== 1'b1)
      fail($sformatf("watch: irq low with IRQ_STATUS 0x%08h and CLAMPED enabled", irq_bits));
  endfunction

  task automatic watch_poll();
    logic [31:0] first;
    logic [31:0] status;
    logic [31:0] irq_bits;
    logic [31:0] last;
    logic        irq_level;
    watch_read(ADDR_SLOT_COUNT, first);
    watch_read(ADDR_STATUS, status);
    watch_read(ADDR_IRQ_STATUS, irq_bits);
    irq_level = irq;
    watch_read(ADDR_SLOT_COUNT, last);
    watch_check(first, status, irq_bits, irq_level, last);
    if (irq_bits & (IRQ_SLOT_DONE | IRQ_CLAMPED)) watch_clear(last);
  endtask

  // Back-to-back reads of IRQ_STATUS across the end of a stream slot.
  task automatic watch_burst(input int slot);
    logic [31:0] irq_bits;
    logic [31:0] count;
    logic        irq_level;
    int          reads_after;
    reads_after = 0;
    do begin
      watch_read(ADDR_IRQ_STATUS, irq_bits);
      irq_level = irq;
      if (irq_bits[3] && !irq_bits[0])
        fail($sformatf("watch: IRQ_STATUS reads 0x%08h, CLAMPED without SLOT_DONE", irq_bits));
      if (irq_bits[3] && irq_level !== 1'b1)
        fail($sformatf("watch: irq low with IRQ_STATUS 0x%08h and CLAMPED enabled", irq_bits));
      if (live_stream_slot > slot) reads_after++;
      if (clamp_watch_abort) return;
    end while (irq_bits[0] !== 1'b1 && reads_after < 400);
    if (irq_bits[0] !== 1'b1) begin
      fail($sformatf("watch: no SLOT_DONE within 800 pclk cycles of the end of stream slot %0d", slot));
      return;
    end
    if (irq_bits[3] !== stream_slot_clamp[slot])
      fail($sformatf("watch: IRQ_STATUS reads 0x%08h at the end of stream slot %0d, whose clamp flag is %0d",
                     irq_bits, slot, stream_slot_clamp[slot]));
    watch_read(ADDR_SLOT_COUNT, count);
    if (int'(count[15:0]) != live_slots)
      fail($sformatf("watch: SLOT_COUNT reads %0d with SLOT_DONE of stream slot %0d, expected %0d", count, slot, live_slots));
    if (watch_keep_last && slot == stream_slots - 1) begin
      watch_clear_low  = int'(count[15:0]) - 1;
      watch_clear_high = watch_clear_low;
    end else begin
      watch_clear(count);
    end
  endtask

  // Clears of CLAMPED, one in every other pclk cycle, across a slot end.
  task automatic watch_clears_across(input int slot);
    logic [31:0] count;
    logic [31:0] irq_bits;
    // Every other stream is one pclk cycle out of the watch's own access
    // phase, so that the status transfer meets a clear in some of them.
    irq_high_cycles = 0;
    irq_watch       = 1'b1;
    watch_streams++;
    if (watch_streams % 2 == 0) @(posedge pclk);
    while (live_stream_slot <= slot && !clamp_watch_abort) watch_write(ADDR_IRQ_STATUS, IRQ_CLAMPED);
    repeat (150) watch_write(ADDR_IRQ_STATUS, IRQ_CLAMPED);
    if (watch_streams % 2 == 0) @(posedge pclk);
    irq_watch = 1'b0;
    if (clamp_watch_abort) return;
    note($sformatf("irq high for %0d pclk cycles while clears of CLAMPED cross the end of stream slot %0d",
                   irq_high_cycles, slot));
    if (irq_high_cycles == 0)
      fail($sformatf("CLAMPED of stream slot %0d lost against a stream of IRQ_STATUS clears", slot));
    watch_read(ADDR_SLOT_COUNT, count);
    if (int'(count[15:0]) != live_slots)
      fail($sformatf("watch: SLOT_COUNT reads %0d after the clears, expected %0d", count, live_slots));
    watch_read(ADDR_IRQ_STATUS, irq_bits);
    if (irq_bits[0] !== 1'b1 || irq_bits[3] !== 1'b0)
      fail($sformatf("watch: IRQ_STATUS reads 0x%08h after clears of CLAMPED across a slot end", irq_bits));
    watch_clear(count);
  endtask

  initial begin
    logic [31:0] count;
    forever begin
      wait (clamp_watch_on);
      clamp_watch_idle = 1'b0;
      watch_next       = live_stream_slot;
      watch_read(ADDR_SLOT_COUNT, count);
      watch_clear(count);
      while ((clamp_watch_on || watch_next < stream_slots) && !clamp_watch_abort) begin
        if (watch_next < stream_slots && fe_done + 24 >= stream_slot_last[watch_next]) begin
          if (stream_slot_clears[watch_next]) watch_clears_across(watch_next);
          else watch_burst(watch_next);
          watch_next++;
        end else begin
          watch_poll();
        end
      end
      clamp_watch_on   = 1'b0;
      clamp_watch_idle = 1'b1;
    end
  end

  task automatic start_watch();
    clamp_watch_abort = 1'b0;
    clamp_watch_on    = 1'b1;
    wait (!clamp_watch_idle);
  endtask

  task automatic stop_watch();
    clamp_watch_on = 1'b0;
    wait (clamp_watch_idle);
  endtask

  task automatic abort_watch();
    clamp_watch_abort = 1'b1;
    clamp_watch_on    = 1'b0;
    wait (clamp_watch_idle);
    clamp_watch_abort = 1'b0;
  endtask

  // Every slot that clamps gets the clears but the last, whose bits the
  // watch reads back to back and may leave set.
  function automatic void mark_clears();
    for (int s = 0; s < stream_slots; s++) stream_slot_clears[s] = stream_slot_clamp[s] && s < stream_slots - 1;
  endfunction

  // Every beat taken, the counters, and the interrupt bits that the watch
  // leaves (it clears SLOT_DONE and CLAMPED itself).
  task automatic close_watch_phase(input string what);
    logic [31:0] expected;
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
    check_counters(what);
    expected = (expect_desc_errors > 0 ? IRQ_DESC_ERROR : 32'h0) | (expect_bits_errors > 0 ? IRQ_BITS_ERROR : 32'h0)
             | (watch_keep_last ? IRQ_SLOT_DONE : 32'h0);
    expect_irq_read(expected, what);
    note($sformatf("%s: %0d output beats checked, %0d slots", what, fe_count, expect_slots));
  endtask

  function automatic void traffic_mode();
    string mode;
    if (!$value$plusargs("ready=%s", mode)) return;
    if (mode == "random") begin
      ready_mode     = READY_RANDOM;
      encoder_random = 1'b1;
    end else if (mode != "always") begin
      fail($sformatf("+ready=%s: the runs take always or random", mode));
    end
  endfunction

  // ==========================================================================
  // Test: clamp record
  // ==========================================================================

  int boundary_slot = -1;

  // The last beat of a slot followed by one whose first beat clamps is
  // held back until the next slot's first symbol is ready, so that the two
  // beats are taken in consecutive cycles.
  function automatic void set_boundary();
    boundary_slot = -1;
    for (int s = 0; s + 1 < stream_slots; s++) begin
      if (boundary_slot < 0 && !stream_slot_clamp[s] && stream_clamp_first[s + 1] == stream_slot_last[s] + 1) begin
        boundary_slot = s;
        boundary_beat = stream_slot_last[s];
        boundary_left = 12000;
      end
    end
    if (boundary_slot < 0) fail("no slot without a clamp before a slot whose first beat clamps");
  endfunction

  function automatic void check_boundary();
    int     last;
    longint gap;
    boundary_beat = -1;
    if (boundary_slot < 0) return;
    last = stream_slot_last[boundary_slot];
    if (last + 1 >= fe_done) begin
      fail("boundary: the beats around the slot end never came");
      return;
    end
    gap = fe_cycle[last + 1] - fe_cycle[last];
    note($sformatf("last beat of stream slot %0d taken %0d cycles before the first beat of the next, which clamps",
                   boundary_slot, gap));
    if (gap != 1) fail($sformatf("boundary: the first beat of the next slot came %0d cycles after the slot end", gap));
  endfunction

  // IRQ_ENABLE of CLAMPED against the bits that the last slot left.
  task automatic check_clamp_enable();
    logic [31:0] status;
    apb_read(ADDR_IRQ_STATUS, status);
    if ((status & (IRQ_SLOT_DONE | IRQ_CLAMPED)) !== (IRQ_SLOT_DONE | IRQ_CLAMPED)) begin
      fail($sformatf("IRQ_STATUS reads 0x%08h after a slot that clamped", status));
      return;
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    repeat (2) @(posedge pclk);
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE 0 and CLAMPED set");
    apb_write(ADDR_IRQ_ENABLE, IRQ_CLAMPED);
    repeat (2) @(posedge pclk);
    if (irq !== 1'b1) fail("irq low with CLAMPED set and enabled");
    apb_write(ADDR_IRQ_STATUS, IRQ_MASK & ~IRQ_CLAMPED);
    repeat (2) @(posedge pclk);
    if (irq !== 1'b1) fail("irq low with CLAMPED set and enabled, after clearing every other bit");
    expect_read(ADDR_IRQ_STATUS, IRQ_CLAMPED, "IRQ_STATUS after clearing every bit but CLAMPED");
    apb_write(ADDR_IRQ_ENABLE, IRQ_MASK & ~IRQ_CLAMPED);
    repeat (2) @(posedge pclk);
    if (irq !== 1'b0) fail("irq high with only CLAMPED set, and every other bit enabled");
    apb_write(ADDR_IRQ_ENABLE, IRQ_CLAMPED);
    apb_write(ADDR_IRQ_STATUS, IRQ_CLAMPED);
    repeat (2) @(posedge pclk);
    if (irq !== 1'b0) fail("irq high after CLAMPED is cleared");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing CLAMPED");
  endtask

  task automatic test_clamp();
    traffic_mode();
    start_run(1'b0);
    apb_write(ADDR_IRQ_ENABLE, IRQ_CLAMPED);

    // slots with and without a clamp, and a slot end into a clamping beat
    clear_stream();
    append_case("clamp_slots");
    mark_clears();
    set_boundary();
    watch_keep_last = 1'b1;
    launch_phase();
    start_watch();
    wait (!phase_running);
    stop_watch();
    close_watch_phase("clamp_slots");
    watch_keep_last = 1'b0;
    check_boundary();
    check_clamp_enable();
    apb_write(ADDR_IRQ_STATUS, IRQ_MASK);

    // malformed slots after a slot that clamps in symbols 11 and 12
    clear_stream();
    append_case("clamp_malformed");
    mark_clears();
    launch_phase();
    start_watch();
    wait (!phase_running);
    stop_watch();
    close_watch_phase("clamp_malformed");
    apb_write(ADDR_IRQ_STATUS, IRQ_MASK);
  endtask

  // ==========================================================================
  // Test: commit-done interrupt
  // ==========================================================================

  int commit_length = 0;

  // The new bits alone: IRQ_ENABLE holds them, IRQ_STATUS takes no write of
  // 1 as a set, and STATUS CLAMPED is 0 before any slot.
  task automatic check_new_bits();
    apb_write(ADDR_IRQ_ENABLE, IRQ_CLAMPED);
    expect_read(ADDR_IRQ_ENABLE, IRQ_CLAMPED, "IRQ_ENABLE written with CLAMPED only");
    apb_write(ADDR_IRQ_ENABLE, IRQ_COMMIT_DONE);
    expect_read(ADDR_IRQ_ENABLE, IRQ_COMMIT_DONE, "IRQ_ENABLE written with COMMIT_DONE only");
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFE0);
    expect_read(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written with bits 31:5 only");
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(ADDR_IRQ_ENABLE, IRQ_MASK, "IRQ_ENABLE written with every bit");
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS written with every bit and no event");
    repeat (2) @(posedge pclk);
    if (irq !== 1'b0) fail("irq high with no event and every bit enabled");
    expect_read(ADDR_STATUS, STATUS_CONFIG_VALID, "STATUS before any slot");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // Polls COMMIT back to back until SEND_PENDING falls, with the sample
  // edge of each read (the edge before its setup phase is seen).
  task automatic poll_pending(input string what, inout longint last_one, output longint first_zero, output bit fell);
    logic [31:0] value;
    int          polls;
    polls = 0;
    fell  = 1'b0;
    do begin
      apb_read(ADDR_COMMIT, value);
      polls++;
      if (value[0] === 1'b1) last_one = apb_done_pcycle - 2;
    end while (value[0] !== 1'b0 && polls < 500);
    first_zero = apb_done_pcycle - 2;
    fell       = value[0] === 1'b0;
    if (!fell) fail($sformatf("%s: SEND_PENDING stays 1", what));
  endtask

  // COMMIT_DONE from the irq pin: the edge at which the bit was set, from
  // its first rise and the delay that a clear gives to its fall.
  task automatic done_edge(input string what, output longint set_edge, output bit ok);
    logic [31:0] value;
    longint      clear_edge;
    longint      latency;
    ok = 1'b0;
    repeat (3) @(posedge pclk);
    if (irq !== 1'b1 || irq_rise_edge < 0) begin
      fail($sformatf("%s: irq low after SEND_PENDING fell, with COMMIT_DONE enabled", what));
      return;
    end
    apb_read(ADDR_IRQ_STATUS, value);
    if (value !== IRQ_COMMIT_DONE) fail($sformatf("%s: IRQ_STATUS reads 0x%08h, expected COMMIT_DONE", what, value));
    apb_write(ADDR_IRQ_STATUS, IRQ_COMMIT_DONE);
    clear_edge = apb_done_pcycle;
    repeat (3) @(posedge pclk);
    if (irq !== 1'b0) begin
      fail($sformatf("%s: irq high after COMMIT_DONE is cleared", what));
      return;
    end
    latency = irq_fall_edge - clear_edge - 1;
    if (latency < 0 || latency > 1) begin
      fail($sformatf("%s: irq falls %0d pclk edges after the clear", what, latency));
      return;
    end
    set_edge = irq_rise_edge - 1 - latency;
    ok       = 1'b1;
  endtask

  // After the fall and the clear, no later COMMIT_DONE.
  task automatic expect_no_more_done(input string what);
    logic [31:0] value;
    repeat (4 * commit_length + 20) @(posedge pclk);
    apb_read(ADDR_IRQ_STATUS, value);
    if (value[4] !== 1'b0) fail($sformatf("%s: a second COMMIT_DONE, IRQ_STATUS reads 0x%08h", what, value));
    apb_read(ADDR_COMMIT, value);
    if (value[0] !== 1'b0) fail($sformatf("%s: SEND_PENDING rises again", what));
  endtask

  // One commit, or two with the second a gap of pclk cycles after the
  // first. COMMIT_DONE must rise at the edge at which SEND_PENDING falls,
  // after the last commit, and only once. A first commit acknowledged before
  // the second may set it early, since SEND_PENDING then fell.
  task automatic commit_trial(input int gap, input bit late_poll, input string what);
    longint first_edge;
    longint second_edge;
    longint last_one;
    longint first_zero;
    longint set_edge;
    bit     fell;
    bit     ok;
    irq_rise_edge = -1;
    apb_write(ADDR_COMMIT, 32'h1);
    first_edge  = apb_done_pcycle;
    second_edge = first_edge;
    if (gap >= 0) begin
      repeat (gap) @(posedge pclk);
      apb_write(ADDR_COMMIT, 32'h1);
      second_edge = apb_done_pcycle;
    end
    if (late_poll) @(posedge pclk);
    last_one = second_edge;
    poll_pending(what, last_one, first_zero, fell);
    if (!fell) return;
    done_edge(what, set_edge, ok);
    if (!ok) return;
    if (gap >= 0 && set_edge < second_edge) begin
      if (set_edge <= first_edge) fail($sformatf("%s: COMMIT_DONE set at edge %0d, before the commit at %0d", what, set_edge, first_edge));
    end else if (set_edge <= last_one || set_edge > first_zero) begin
      fail($sformatf("%s: COMMIT_DONE set at pclk edge %0d, SEND_PENDING reads 1 at edge %0d and 0 at edge %0d",
                     what, set_edge - first_edge, last_one - first_edge, first_zero - first_edge));
    end
    if (gap < 0) commit_length = int'(first_zero - first_edge);
    expect_no_more_done(what);
  endtask

  // A commit and clears of COMMIT_DONE in every other pclk cycle across the
  // acknowledge: the event must show on irq at least once.
  task automatic commit_clears(input int delay, input string what);
    logic [31:0] value;
    apb_write(ADDR_COMMIT, 32'h1);
    repeat (delay) @(posedge pclk);
    irq_high_cycles = 0;
    irq_watch       = 1'b1;
    repeat (commit_length + 16) apb_write(ADDR_IRQ_STATUS, IRQ_COMMIT_DONE);
    irq_watch = 1'b0;
    note($sformatf("%s: irq high for %0d pclk cycles", what, irq_high_cycles));
    apb_read(ADDR_COMMIT, value);
    if (value[0] !== 1'b0) fail($sformatf("%s: SEND_PENDING still 1 after the clears", what));
    if (irq_high_cycles == 0) fail($sformatf("%s: COMMIT_DONE lost against a stream of IRQ_STATUS clears", what));
    apb_write(ADDR_IRQ_STATUS, IRQ_COMMIT_DONE);
    expect_read(ADDR_IRQ_STATUS, 32'h0, {what, ", after the clears"});
  endtask

  // A commit, and a core reset at its minimum length whose pin falls a
  // number of clk cycles after the commit's access. Up to three cycles the
  // core is in reset before the request can reach it, so SEND_PENDING stays
  // 1 and COMMIT_DONE rises when the set sent again after the reset is
  // acknowledged. Later the acknowledge may already be under way, and the
  // rules of one commit alone apply.
  task automatic commit_core_reset(input int offset, input string what);
    logic [31:0] value;
    logic        error;
    longint      first_edge;
    longint      last_one;
    longint      first_zero;
    longint      set_edge;
    bit          strict;
    bit          fell;
    bit          ok;
    strict        = offset <= 3;
    irq_rise_edge = -1;
    apb_write(ADDR_COMMIT, 32'h1);
    first_edge = apb_done_pcycle;
    repeat (offset) @(posedge clk);
    #0.1;
    pulse_reset(1'b1, 1'b0);
    last_one = first_edge;
    apb_access(1'b0, ADDR_COMMIT, 32'h0, value, error, 1'b0);
    if (value[0] === 1'b1) last_one = apb_done_pcycle - 2;
    if (strict && value[0] !== 1'b1)
      fail($sformatf("%s: SEND_PENDING 0 in the first access after the core reset", what));
    if (strict && irq_rise_edge >= 0) fail($sformatf("%s: COMMIT_DONE set across the core reset", what));
    if (value[0] === 1'b1) begin
      poll_pending(what, last_one, first_zero, fell);
      if (!fell) return;
    end else begin
      first_zero = apb_done_pcycle - 2;
    end
    done_edge(what, set_edge, ok);
    if (!ok) return;
    if (set_edge <= last_one || set_edge > first_zero)
      fail($sformatf("%s: COMMIT_DONE set at pclk edge %0d, SEND_PENDING reads 1 at edge %0d and 0 at edge %0d",
                     what, set_edge - first_edge, last_one - first_edge, first_zero - first_edge));
    expect_no_more_done(what);
    wait_config_valid(what);
  endtask

  // A commit, then an APB reset at its minimum length while SEND_PENDING is
  // 1: IRQ_STATUS clears, SEND_PENDING reads 0, and no COMMIT_DONE follows.
  task automatic commit_apb_reset(input int offset, input string what);
    logic [31:0] value;
    logic        error;
    apb_write(ADDR_COMMIT, 32'h1);
    repeat (offset) @(posedge pclk);
    apb_busy = 1'b1;
    #1.0;
    pulse_reset(1'b0, 1'b1);
    apb_busy = 1'b0;
    apb_access(1'b0, ADDR_IRQ_STATUS, 32'h0, value, error, 1'b1);
    if (value !== 32'h0 || error !== 1'b0)
      fail($sformatf("%s: first access reads IRQ_STATUS 0x%08h with pslverr %0d", what, value, error));
    expect_read(ADDR_COMMIT, 32'h0, {what, ", SEND_PENDING after the reset"});
    repeat (4 * commit_length + 40) @(posedge pclk);
    expect_read(ADDR_IRQ_STATUS, 32'h0, {what, ", IRQ_STATUS once the defaults have been sent"});
    wait_config_valid(what);
    apb_write(ADDR_IRQ_ENABLE, IRQ_COMMIT_DONE);
  endtask

  task automatic test_commit_done();
    int reset_offsets [6];
    reset_offsets = '{0, 1, 2, 3, 6, 12};
    traffic_mode();
    start_run(1'b0);
    check_new_bits();

    // one commit, then two at every gap around the acknowledge
    apb_write(ADDR_IRQ_ENABLE, IRQ_COMMIT_DONE);
    commit_trial(-1, 1'b0, "one commit");
    note($sformatf("SEND_PENDING falls %0d pclk cycles after a commit", commit_length));
    commit_trial(-1, 1'b1, "one commit, polled a cycle later");
    for (int gap = 0; gap <= commit_length + 3; gap++)
      commit_trial(gap, gap % 2 == 1, $sformatf("second commit %0d pclk cycles after the first", gap));

    // three commits back to back
    apb_write(ADDR_COMMIT, 32'h1);
    commit_trial(0, 1'b0, "three commits back to back");

    // clears meeting the event
    for (int trial = 0; trial < 12; trial++)
      commit_clears(trial % 4, $sformatf("clears after a commit, trial %0d", trial));

    // core reset while SEND_PENDING is 1, and a commit made in the reset
    foreach (reset_offsets[step])
      commit_core_reset(reset_offsets[step], $sformatf("core reset %0d clk cycles after a commit", reset_offsets[step]));
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (RESET_CLK_EDGES) @(posedge clk);
    irq_rise_edge = -1;
    apb_write(ADDR_COMMIT, 32'h1);
    repeat (20) @(posedge pclk);
    expect_read(ADDR_COMMIT, 32'h1, "commit in the core reset: SEND_PENDING");
    if (irq_rise_edge >= 0) fail("commit in the core reset: COMMIT_DONE set in the reset");
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    clear_core_counts();
    commit_trial(-2, 1'b0, "commit made in the core reset");

    // APB reset while SEND_PENDING is 1
    for (int step = 0; step < 4; step++)
      commit_apb_reset(step * commit_length / 4, $sformatf("APB reset %0d pclk cycles after a commit", step * commit_length / 4));
    commit_trial(-1, 1'b0, "commit after the APB resets");

    // commits between slots under traffic, each seen as COMMIT_DONE
    apb_write(ADDR_IRQ_ENABLE, IRQ_MASK);
    check_done_each = 1'b1;
    clear_stream();
    append_case("psfch_commit");
    run_phase();
    check_done_each = 1'b0;
    finish_phase(1'b1, "psfch_commit with COMMIT_DONE after each commit");
  endtask

  // ==========================================================================
  // Test: resets and the clamp record
  // ==========================================================================

  // STATUS and SLOT_COUNT in the first pclk cycle after a core reset ends:
  // the clamp record is cleared, so CLAMPED reads 0.
  task automatic first_after_core_reset(input string what);
    logic [31:0] value;
    logic        error;
    apb_access(1'b0, ADDR_STATUS, 32'h0, value, error, 1'b0);
    if (value[3] !== 1'b0 || error !== 1'b0)
      fail($sformatf("%s: first access after the core reset reads STATUS 0x%08h", what, value));
    apb_read(ADDR_SLOT_COUNT, value);
    if (value !== 32'h0) fail($sformatf("%s: SLOT_COUNT reads %0d right after the core reset", what, value));
  endtask

  task automatic test_eco2_resets();
    logic [31:0] value;
    logic        error;
    int          offsets [2];
    traffic_mode();
    start_run(1'b0);
    apb_write(ADDR_IRQ_ENABLE, IRQ_CLAMPED);

    // a slot that clamps, then a core reset after the first beats of a slot
    // whose first beat clamps
    clear_stream();
    append_slot("clamp_slots", 2, 1'b1);
    append_slot("clamp_slots", 1, 1'b1);
    mark_clears();
    launch_phase();
    start_watch();
    wait (fe_done >= stream_slot_last[0] + 700 || !phase_running);
    abort_watch();
    if (fe_done < stream_slot_last[0] + 700) begin
      fail("core reset in a slot: traffic ended before the reset point");
      return;
    end
    expect_read(ADDR_SLOT_COUNT, 32'h1, "core reset in a slot: SLOT_COUNT before the reset");
    expect_read(ADDR_STATUS, STATUS_CONFIG_VALID | STATUS_CORE_BUSY | STATUS_CLAMPED,
                "core reset in a slot: STATUS before the reset");
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    stop_traffic();
    note($sformatf("rst_n falls after %0d output beats, %0d of them in the slot whose first beat clamps",
                   fe_done, fe_done - stream_slot_last[0] - 1));
    fork
      repeat (RESET_CLK_EDGES) @(posedge clk);
      repeat (RESET_PCLK_EDGES) @(posedge pclk);
    join
    clear_stream();
    append_slot("clamp_slots", 0, 1'b1);
    clear_core_counts();
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    launch_phase();
    first_after_core_reset("core reset in a slot");

    // an APB reset in the slot that follows
    start_watch();
    wait (fe_done >= 900 || !phase_running);
    abort_watch();
    while (apb_busy) wait (!apb_busy);
    apb_busy = 1'b1;
    @(posedge pclk);
    #1.0;
    pulse_reset(1'b0, 1'b1);
    apb_busy = 1'b0;
    apb_access(1'b0, ADDR_IRQ_STATUS, 32'h0, value, error, 1'b1);
    if (value !== 32'h0 || error !== 1'b0)
      fail($sformatf("APB reset in a slot: first access reads IRQ_STATUS 0x%08h with pslverr %0d", value, error));
    expect_read(ADDR_IRQ_ENABLE, 32'h0, "APB reset in a slot: IRQ_ENABLE");
    apb_write(ADDR_IRQ_ENABLE, IRQ_CLAMPED);
    wait_config_valid("APB reset in a slot");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "APB reset in a slot: IRQ_STATUS after the first status transfer");
    start_watch();
    wait (!phase_running);
    stop_watch();
    close_watch_phase("slot after the core reset and the APB reset");

    // core reset at points of the status transfer after a slot that clamps
    offsets = '{0, 19};
    foreach (offsets[step]) begin
      string what;
      what = $sformatf("%s reset %0d clk cycles after the end of a slot that clamps",
                       step == 1 ? "combined" : "core", offsets[step]);
      clear_stream();
      append_slot("clamp_slots", step == 1 ? 1 : 5, 1'b1);
      launch_phase();
      wait (!phase_running);
      repeat (offsets[step]) @(posedge clk);
      #0.1;
      pulse_reset(1'b1, step == 1);
      if (step == 1) begin
        apb_access(1'b0, ADDR_ID, 32'h0, value, error, 1'b1);
        apb_write(ADDR_IRQ_ENABLE, IRQ_CLAMPED);
      end
      first_after_core_reset(what);
      apb_read(ADDR_IRQ_STATUS, value);
      if (value[3] && !value[0]) fail($sformatf("%s: IRQ_STATUS reads 0x%08h, CLAMPED without SLOT_DONE", what, value));
      apb_write(ADDR_IRQ_STATUS, IRQ_MASK);
      wait_config_valid(what);
      repeat (40) @(posedge pclk);
      expect_read(ADDR_STATUS, STATUS_CONFIG_VALID, {what, ", STATUS once the core holds a snapshot"});
      expect_read(ADDR_SLOT_COUNT, 32'h0, {what, ", SLOT_COUNT"});
      expect_irq_read(32'h0, {what, ", IRQ_STATUS after the first status transfers"});
      apb_write(ADDR_IRQ_STATUS, IRQ_MASK);
    end

    // a slot that clamps, then APB resets at points of the transfers while
    // the core keeps the flag: the first transfer loads CLAMPED and sets no bit
    clear_stream();
    append_slot("clamp_slots", 2, 1'b1);
    launch_phase();
    start_watch();
    wait (!phase_running);
    stop_watch();
    close_watch_phase("slot that clamps before the APB resets");
    apb_write(ADDR_IRQ_STATUS, IRQ_MASK);
    for (int step = 0; step < 8; step++) begin
      string what;
      what = $sformatf("APB reset %0d of 8 with the clamp flag set", step + 1);
      repeat (1 + 3 * step) @(posedge pclk);
      while (apb_busy) wait (!apb_busy);
      apb_busy = 1'b1;
      #1.0;
      pulse_reset(1'b0, 1'b1);
      apb_busy = 1'b0;
      // STATUS bits of one transfer come together, and the core holds a
      // snapshot throughout, so CLAMPED never shows without CONFIG_VALID
      if (step % 2 == 0) begin
        apb_access(1'b0, ADDR_IRQ_STATUS, 32'h0, value, error, 1'b1);
        if (value !== 32'h0 || error !== 1'b0)
          fail($sformatf("%s: first access reads IRQ_STATUS 0x%08h with pslverr %0d", what, value, error));
      end else begin
        apb_access(1'b0, ADDR_STATUS, 32'h0, value, error, 1'b1);
        if ((value !== 32'h0 && value !== (STATUS_CONFIG_VALID | STATUS_CLAMPED)) || error !== 1'b0)
          fail($sformatf("%s: first access reads STATUS 0x%08h with pslverr %0d", what, value, error));
      end
      wait_config_valid(what);
      expect_read(ADDR_STATUS, STATUS_CONFIG_VALID | STATUS_CLAMPED, {what, ", STATUS after the first status transfer"});
      expect_read(ADDR_SLOT_COUNT, 32'h1, {what, ", SLOT_COUNT"});
      repeat (40) @(posedge pclk);
      expect_read(ADDR_IRQ_STATUS, 32'h0, {what, ", IRQ_STATUS after the first status transfers"});
    end
  endtask

  // ==========================================================================
  // Runs after the first
  // ==========================================================================

  // +then=NAME[,NAME] runs release 2.1 tests after the test of +test=, each
  // from both resets, so that the bench keeps its number of runs.
  task automatic restart_bench();
    if (phase_running) stop_traffic();
    if (!clamp_watch_idle) abort_watch();
    ready_mode         = READY_ALWAYS;
    encoder_random     = 1'b0;
    encoder_sequential = 1'b0;
    encoder_paced      = 1'b0;
    hold_position      = -1;
    desc_holding       = 1'b0;
    irq_watch          = 1'b0;
    boundary_beat      = -1;
    check_done_each    = 1'b0;
    test_mode          = 1'b0;
    #(HOLD_NS);
    desc_valid = 1'b0;
    bits_valid = 1'b0;
    clear_stream();
  endtask

  task automatic run_more_tests();
    string list;
    string names [8];
    int    count;
    if (!$value$plusargs("then=%s", list)) return;
    count = split_cases(list, names);
    for (int i = 0; i < count; i++) begin
      restart_bench();
      test_name = names[i];
      case (names[i])
        "clamp":       test_clamp();
        "commit_done": test_commit_done();
        "eco2_resets": test_eco2_resets();
        default:       fail($sformatf("+then=%s: only clamp, commit_done and eco2_resets can follow a test", names[i]));
      endcase
    end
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
        run_cases(case_list != "" ? case_list : "qam,small,psfch_shift", 1'b1, 1'b0, 1'b1);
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
        run_cases(case_list != "" ? case_list : "small,errors", 1'b1, 1'b0, 1'b1);
      end
      "errors": begin
        start_run(1'b1);
        run_cases(case_list != "" ? case_list : "errors", 1'b1, 1'b0, 1'b1);
        run_late_desc_last();
      end
      "twoslots": begin
        ready_mode = READY_SLOW;
        start_run(1'b1);
        run_cases(case_list != "" ? case_list : "twoslots", 1'b0, 1'b0, 1'b0);
        check_overlap();
        test_commit_between_slots();
        test_commit_at_header(1'b0);
        test_commit_at_header(1'b1);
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
      "clamp":       test_clamp();
      "commit_done": test_commit_done();
      "eco2_resets": test_eco2_resets();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    run_more_tests();
    finish_run();
  end

endmodule
