// ============================================================================
// sltx_readout_clamp_tb.sv  Readout clamp flag against a slot model
// ============================================================================

`timescale 1ns/1ps

module readout_tb;
  import sltx_pkg::*;

  localparam int MAX_ENTRIES  = 1024;
  localparam int MAX_LOADS    = 1024;
  localparam int MAX_PLANTS   = 2048;
  localparam int MAX_SLOTS    = 512;
  localparam int MAX_HOLDS    = 512;
  localparam int MAX_PHASES   = 64;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES  = 40;
  localparam int PHASE_LIMIT  = 400000;

  // Load fills
  localparam int FILL_RANGE = 0;
  localparam int FILL_FULL  = 1;

  // Slot cases
  localparam int CASE_PLAIN  = 0;
  localparam int CASE_SINGLE = 1;
  localparam int CASE_FIRST  = 2;
  localparam int CASE_LAST   = 3;
  localparam int CASE_RESET  = 4;
  localparam int CASE_STALE  = 5;
  localparam int CASE_RANDOM = 6;

  // ==========================================================================
  // Clock and options
  // ==========================================================================

  logic        clk = 1'b0;
  logic        readout_clk;
  logic        gate_enable;
  int          seed;
  int          gated;
  int          random_slots;
  int          errors;
  int unsigned random_state;

  always #0.452 clk = !clk;

  function automatic int pick(input int low, input int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  function automatic int unsigned mix(input int unsigned a, input int unsigned b, input int unsigned c);
    int unsigned x;
    x = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA77 ^ c * 32'hC2B2_AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst       = 1'b1;
  logic         rst_early = 1'b1;
  logic         reset_request;
  logic         entry_valid;
  logic [3:0]   entry_symbol;
  logic [1:0]   entry_kind;
  logic         entry_buffer;
  logic         entry_release;
  logic         entry_long_prefix;
  logic [4:0]   entry_out_shift;
  logic         entry_pop;
  logic [1:0]   buffer_ready;
  logic [9:0]   buffer_exponent;
  logic         release_valid;
  logic         release_buffer;
  logic         read_valid;
  logic         read_buffer;
  logic [31:0]  read_row;
  logic [511:0] bank_data;
  logic         fe_valid;
  logic         fe_ready;
  logic [127:0] fe_data;
  logic         fe_sop;
  logic [3:0]   fe_symbol;
  logic [15:0]  slot_count;
  logic         slot_clamped;
  logic         busy;

  sltx_readout dut (
    .clk               (readout_clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .entry_valid       (entry_valid),
    .entry_symbol      (entry_symbol),
    .entry_kind        (entry_kind),
    .entry_buffer      (entry_buffer),
    .entry_release     (entry_release),
    .entry_long_prefix (entry_long_prefix),
    .entry_out_shift   (entry_out_shift),
    .entry_pop         (entry_pop),
    .buffer_ready      (buffer_ready),
    .buffer_exponent   (buffer_exponent),
    .release_valid     (release_valid),
    .release_buffer    (release_buffer),
    .read_valid        (read_valid),
    .read_buffer       (read_buffer),
    .read_row          (read_row),
    .bank_data         (bank_data),
    .fe_valid          (fe_valid),
    .fe_ready          (fe_ready),
    .fe_data           (fe_data),
    .fe_sop            (fe_sop),
    .fe_symbol         (fe_symbol),
    .slot_count        (slot_count),
    .slot_clamped      (slot_clamped),
    .busy              (busy)
  );

  // The block gates the readout clock with the same enable, so the gated
  // runs also show what an idle readout does without edges.
  always @(*) begin
    if (!clk) begin
      gate_enable = busy | entry_valid | rst | rst_early;
    end
  end

  assign readout_clk = gated ? (clk & gate_enable) : clk;

  // Reset synchronizer stages
  always @(posedge clk) begin
    rst_early <= reset_request;
    rst       <= rst_early;
  end

  // ==========================================================================
  // Schedule
  // ==========================================================================

  int entry_total;
  int entry_symbol_of  [MAX_ENTRIES];
  int entry_kind_of    [MAX_ENTRIES];
  int entry_long_of    [MAX_ENTRIES];
  int entry_load_of    [MAX_ENTRIES];
  int entry_release_of [MAX_ENTRIES];
  int entry_shift_of   [MAX_ENTRIES];
  int entry_slot_of    [MAX_ENTRIES];
  int entry_first_beat [MAX_ENTRIES];
  int entry_gap        [MAX_ENTRIES];
  int stream_beats;

  int          load_total;
  int          load_exponent    [MAX_LOADS];
  int          load_shift       [MAX_LOADS];
  int          load_fill        [MAX_LOADS];
  int          load_first_plant [MAX_LOADS];
  int          load_plant_count [MAX_LOADS];
  int          plant_total;
  int          plant_sample     [MAX_PLANTS];
  int          plant_part       [MAX_PLANTS];
  logic [15:0] plant_value      [MAX_PLANTS];

  int slot_total;
  int slot_case         [MAX_SLOTS];
  int slot_value        [MAX_SLOTS];
  int slot_mask_wanted  [MAX_SLOTS];
  int slot_beats_wanted [MAX_SLOTS];
  int slot_model_flag   [MAX_SLOTS];

  int hold_total;
  int hold_beat  [MAX_HOLDS];
  int hold_cycles[MAX_HOLDS];
  int hold_reset [MAX_HOLDS];
  int hold_mask  [MAX_HOLDS];
  int hold_fired [MAX_HOLDS];

  int phase_total;
  int phase_first_entry [MAX_PHASES + 1];
  int phase_first_load  [MAX_PHASES + 1];
  int phase_first_slot  [MAX_PHASES + 1];
  int phase_ready       [MAX_PHASES];
  int phase_stale       [MAX_PHASES];
  int phase_idle_reset  [MAX_PHASES];

  function automatic int beats_of(input int entry);
    return entry_long_of[entry] ? 556 : 548;
  endfunction

  function automatic string case_name(input int slot);
    case (slot_case[slot])
      CASE_SINGLE: return $sformatf("value %0d alone", slot_value[slot]);
      CASE_FIRST:  return $sformatf("value %0d in the first beat", slot_value[slot]);
      CASE_LAST:   return $sformatf("value %0d in the last data beat", slot_value[slot]);
      CASE_RESET:  return $sformatf("value %0d at a core reset", slot_value[slot]);
      CASE_STALE:  return "every value";
      CASE_RANDOM: return "random";
      default:     return "no clamp";
    endcase
  endfunction

  task automatic open_phase(input int ready_percent);
    phase_first_entry[phase_total] = entry_total;
    phase_first_load[phase_total]  = load_total;
    phase_first_slot[phase_total]  = slot_total;
    phase_ready[phase_total]       = ready_percent;
    phase_stale[phase_total]       = 0;
    phase_idle_reset[phase_total]  = 0;
    phase_total++;
  endtask

  task automatic close_schedule();
    phase_first_entry[phase_total] = entry_total;
    phase_first_load[phase_total]  = load_total;
    phase_first_slot[phase_total]  = slot_total;
  endtask

  // d = E - S, with S = 5 where the exponent allows it
  task automatic new_load(input int d, input int fill, output int load);
    load                   = load_total;
    load_exponent[load]    = d >= 0 ? 5 + d : 2;
    load_shift[load]       = d >= 0 ? 5 : 2 - d;
    load_fill[load]        = fill;
    load_first_plant[load] = plant_total;
    load_plant_count[load] = 0;
    load_total++;
  endtask

  task automatic plant(input int load, input int sample, input int part, input logic [15:0] value);
    plant_sample[plant_total] = sample;
    plant_part[plant_total]   = part;
    plant_value[plant_total]  = value;
    plant_total++;
    load_plant_count[load]++;
  endtask

  task automatic new_slot(input int code, input int value, input int mask, input int beats);
    slot_case[slot_total]         = code;
    slot_value[slot_total]        = value;
    slot_mask_wanted[slot_total]  = mask;
    slot_beats_wanted[slot_total] = beats;
    slot_model_flag[slot_total]   = -1;
    slot_total++;
  endtask

  task automatic add_entry(input int symbol, input int kind, input int load, input int release_buffer_at_end);
    entry_symbol_of[entry_total]  = symbol;
    entry_kind_of[entry_total]    = kind;
    entry_long_of[entry_total]    = symbol == 0;
    entry_load_of[entry_total]    = load;
    entry_release_of[entry_total] = release_buffer_at_end;
    entry_shift_of[entry_total]   = load >= 0 ? load_shift[load] : pick(0, 31);
    entry_slot_of[entry_total]    = slot_total - 1;
    entry_first_beat[entry_total] = stream_beats;
    entry_gap[entry_total]        = 0;
    stream_beats                  = stream_beats + beats_of(entry_total);
    entry_total++;
  endtask

  task automatic add_hold(input int beat, input int cycles, input int reset_after, input int mask);
    hold_beat[hold_total]   = beat;
    hold_cycles[hold_total] = cycles;
    hold_reset[hold_total]  = reset_after;
    hold_mask[hold_total]   = mask;
    hold_fired[hold_total]  = 0;
    hold_total++;
  endtask

  // Values just outside the range that sat16 keeps at d >= 1
  function automatic int value_limit(input int d);
    if (d <= 0) begin
      return 32768;
    end
    return 1 << (15 - d);
  endfunction

  function automatic logic [15:0] clamp_value(input int d, input int negative);
    int limit;
    int span;
    int offset;
    limit  = value_limit(d);
    span   = 32768 - limit;
    offset = pick(0, 3) == 0 ? 0 : pick(0, span - 1);
    return negative ? 16'(-limit - 1 - offset) : 16'(limit + offset);
  endfunction

  // Sample k of lane k mod 4 sits in beat k / 4 of the body
  function automatic int body_beat(input int entry, input int sample);
    return (entry_long_of[entry] ? 44 : 36) + sample / 4;
  endfunction

  // Slot shapes
  task automatic plain_slot();
    int load;
    int symbol;
    new_load(pick(-3, 4), FILL_RANGE, load);
    symbol = pick(0, 12);
    new_slot(CASE_PLAIN, -1, 0, 0);
    add_entry(symbol, KIND_DATA, load, 1);
    add_entry(13, KIND_GUARD, -1, 0);
  endtask

  // Only value c of one beat clamps; samples of the prefix are avoided so
  // that the beat is not repeated.
  task automatic single_slot(input int value, input int negative, output int data_entry, output int sample);
    int load;
    int d;
    d      = pick(1, 4);
    sample = 4 * pick(0, 467) + value / 2;
    new_load(d, FILL_RANGE, load);
    plant(load, sample, value % 2, clamp_value(d, negative));
    new_slot(CASE_SINGLE, value, 1 << value, 1);
    data_entry = entry_total;
    add_entry(pick(1, 12), KIND_DATA, load, 1);
    add_entry(13, KIND_GUARD, -1, 0);
  endtask

  // First beat of the slot, repeated in the body
  task automatic first_beat_slot(input int value, input int negative);
    int load;
    int d;
    d = pick(1, 4);
    new_load(d, FILL_RANGE, load);
    plant(load, 2048 - 176 + value / 2, value % 2, clamp_value(d, negative));
    new_slot(CASE_FIRST, value, 1 << value, 2);
    add_entry(0, KIND_DATA, load, 1);
    add_entry(13, KIND_GUARD, -1, 0);
  endtask

  // Last beat before symbol 13, repeated at the end of the prefix
  task automatic last_beat_slot(input int value, input int negative, output int data_entry);
    int load;
    int d;
    d = pick(1, 4);
    new_load(d, FILL_RANGE, load);
    plant(load, 2044 + value / 2, value % 2, clamp_value(d, negative));
    new_slot(CASE_LAST, value, 1 << value, 2);
    data_entry = entry_total;
    add_entry(pick(1, 12), KIND_DATA, load, 1);
    add_entry(13, KIND_GUARD, -1, 0);
  endtask

  function automatic int slot_last_beat();
    return stream_beats - 1;
  endfunction

  task automatic random_slot();
    int load;
    int second;
    int d;
    int shape;
    int value;
    int plants;
    int first_entry;
    d      = pick(0, 7) == 0 ? pick(-20, -1) : pick(-2, 5);
    shape  = pick(0, 4);
    plants = pick(0, 2) == 0 ? 0 : pick(1, 3);
    if (shape != 4) begin
      new_load(d, pick(0, 11) == 0 ? FILL_FULL : FILL_RANGE, load);
      for (int p = 0; p < plants; p++) begin
        value = pick(0, 7);
        plant(load, 4 * pick(0, 511) + value / 2, value % 2, clamp_value(d < 1 ? 1 : d, pick(0, 1)));
      end
    end
    if (shape == 2) begin
      new_load(pick(-2, 5), FILL_RANGE, second);
      if (pick(0, 1) == 1) begin
        value = pick(0, 7);
        plant(second, 4 * pick(0, 511) + value / 2, value % 2, clamp_value(5, pick(0, 1)));
      end
    end
    new_slot(CASE_RANDOM, -1, -1, -1);
    first_entry = entry_total;
    case (shape)
      0: begin
        add_entry(pick(1, 12), KIND_DATA, load, 1);
      end
      1: begin
        add_entry(0, KIND_COPY, load, 0);
        add_entry(1, KIND_DATA, load, 1);
      end
      2: begin
        add_entry(0, KIND_GUARD, -1, 0);
        add_entry(pick(1, 6), KIND_DATA, load, 1);
        add_entry(pick(7, 12), KIND_DATA, second, 1);
      end
      3: begin
        add_entry(11, KIND_COPY, load, 0);
        add_entry(12, KIND_DATA, load, 1);
      end
      default: begin
      end
    endcase
    add_entry(13, KIND_GUARD, -1, 0);
    if (pick(0, 3) == 0) begin
      entry_gap[pick(first_entry, entry_total - 1)] = pick(1, 60);
    end
    if (pick(0, 3) == 0) begin
      add_hold(slot_last_beat(), pick(1, 400), 0, 0);
    end
    if (pick(0, 4) == 0) begin
      add_hold(slot_last_beat() - pick(1, 2), pick(1, 100), 0, 0);
    end
    if (pick(0, 4) == 0) begin
      add_hold(pick(entry_first_beat[first_entry], slot_last_beat() - 3), pick(1, 200), 0, 0);
    end
  endtask

  task automatic swap_hold(input int h);
    int beat;
    int cycles;
    int reset_after;
    int mask;
    beat           = hold_beat[h];
    cycles         = hold_cycles[h];
    reset_after    = hold_reset[h];
    mask           = hold_mask[h];
    hold_beat[h]   = hold_beat[h-1];
    hold_cycles[h] = hold_cycles[h-1];
    hold_reset[h]  = hold_reset[h-1];
    hold_mask[h]   = hold_mask[h-1];
    hold_beat[h-1]   = beat;
    hold_cycles[h-1] = cycles;
    hold_reset[h-1]  = reset_after;
    hold_mask[h-1]   = mask;
  endtask

  task automatic build_schedule();
    int entry;
    int sample;
    int value;
    int beat;

    // Each value alone, both signs
    for (int round = 0; round < 2; round++) begin
      open_phase(round == 0 ? 100 : 70);
      for (int c = 0; c < 8; c++) begin
        single_slot(c, (c + round) % 2, entry, sample);
        plain_slot();
      end
    end

    // First and last data beats of a slot
    open_phase(100);
    for (int c = 0; c < 8; c += 3) begin
      first_beat_slot(c, c % 2);
      plain_slot();
      last_beat_slot(7 - c, c % 2, entry);
      plain_slot();
    end

    // Back-to-back slots under holds at the slot ends
    open_phase(100);
    single_slot(pick(0, 7), pick(0, 1), entry, sample);
    plain_slot();
    add_hold(slot_last_beat(), 300, 0, 0);
    first_beat_slot(pick(0, 7), pick(0, 1));
    add_hold(slot_last_beat() - 2, 100, 0, 0);
    add_hold(slot_last_beat() - 1, 20, 0, 0);
    add_hold(slot_last_beat(), 300, 0, 0);
    plain_slot();
    add_hold(slot_last_beat(), 300, 0, 0);
    last_beat_slot(pick(0, 7), pick(0, 1), entry);
    add_hold(entry_first_beat[entry] + 547, 200, 0, 0);
    add_hold(slot_last_beat(), 200, 0, 0);
    first_beat_slot(pick(0, 7), pick(0, 1));
    plain_slot();

    // Core reset with a clamping FIFO head, one value of each group
    for (int variant = 0; variant < 4; variant++) begin
      value = variant == 0 ? 7 : variant == 1 ? 0 : variant == 2 ? 5 : 2;
      open_phase(100);
      if (variant % 2 == 0) begin
        plain_slot();
      end
      else begin
        single_slot(pick(0, 7), pick(0, 1), entry, sample);
      end
      single_slot(value, variant % 2, entry, sample);
      slot_case[slot_total - 1] = CASE_RESET;
      beat = entry_first_beat[entry] + body_beat(entry, sample);
      add_hold(beat - 2, pick(8, 30), 1, 1 << value);
      open_phase(100);
      plain_slot();
      plain_slot();
    end

    // Core reset while the FIFO is empty and entry 0 still clamps. Entries
    // above the count hold only beats from before a core reset, so the state
    // is set up by a reset at a clamping head and left idle.
    open_phase(100);
    plain_slot();
    single_slot(3, 1, entry, sample);
    slot_case[slot_total - 1] = CASE_RESET;
    add_hold(entry_first_beat[entry] + body_beat(entry, sample) - 2, 12, 1, 1 << 3);
    open_phase(100);
    phase_stale[phase_total - 1]      = 1;
    phase_idle_reset[phase_total - 1] = 1;
    open_phase(100);
    plain_slot();
    plain_slot();

    // Queue gaps inside slots
    open_phase(100);
    first_beat_slot(6, 0);
    entry_gap[entry_total - 1] = 60;
    plain_slot();
    entry_gap[entry_total - 1] = 45;
    plain_slot();
    entry_gap[entry_total - 2] = 30;

    // Random back-pressure
    for (int part = 0; part < 2; part++) begin
      open_phase(part == 0 ? 50 : 85);
      for (int s = 0; s < random_slots; s++) begin
        random_slot();
      end
    end

    close_schedule();

    // Holds in stream order
    for (int h = 1; h < hold_total; h++) begin
      for (int g = h; g > 0 && hold_beat[g-1] > hold_beat[g]; g--) begin
        swap_hold(g);
      end
    end
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  function automatic logic [15:0] sample_part(input int load, input int sample, input int part);
    int unsigned random;
    int          limit;
    for (int p = load_first_plant[load]; p < load_first_plant[load] + load_plant_count[load]; p++) begin
      if (plant_sample[p] == sample && plant_part[p] == part) begin
        return plant_value[p];
      end
    end
    random = mix(32'(load), 32'(sample), 32'(part));
    if (load_fill[load] == FILL_FULL) begin
      return random[0] ? 16'h7FFF : 16'h8000;
    end
    limit = value_limit(load_exponent[load] - load_shift[load]);
    if (sample % 61 == 0) begin
      return part == 1 ? 16'(limit - 1) : 16'(-limit);
    end
    return 16'(int'(random % 32'(2 * limit)) - limit);
  endfunction

  // sat16(v 2^d) for d >= 0, rounded shift for d < 0
  task automatic scale(input logic [15:0] value, input int d, output logic [15:0] result, output logic clamp);
    longint wide;
    wide  = longint'($signed(value));
    clamp = 1'b0;
    if (d >= 0) begin
      wide = wide <<< d;
      if (wide > 32767) begin
        result = 16'h7FFF;
        clamp  = 1'b1;
      end
      else if (wide < -32768) begin
        result = 16'h8000;
        clamp  = 1'b1;
      end
      else begin
        result = wide[15:0];
      end
    end
    else begin
      wide   = (wide + (longint'(1) <<< (-d - 1))) >>> (-d);
      result = wide[15:0];
    end
  endtask

  // Prefix beats carry samples 2048 - CP to 2047, body beats 0 to 2047
  task automatic expect_beat(input int entry, input int beat, output logic [127:0] data, output logic [7:0] clamps);
    int          load;
    int          d;
    int          group;
    logic [15:0] result;
    logic        clamp;
    data   = '0;
    clamps = '0;
    if (entry_kind_of[entry] != KIND_GUARD) begin
      load  = entry_load_of[entry];
      d     = load_exponent[load] - entry_shift_of[entry];
      group = (512 - (entry_long_of[entry] ? 44 : 36) + beat) % 512;
      for (int c = 0; c < 8; c++) begin
        scale(sample_part(load, 4 * group + c / 2, c % 2), d, result, clamp);
        data[16*c +: 16] = result;
        clamps[c]        = clamp;
      end
    end
  endtask

  // ==========================================================================
  // Grid buffers
  // ==========================================================================

  // Word w of a buffer holds positions 2w and 2w + 1, in bank (sum of the
  // base-4 digits of w) mod 4 at row w / 4; output sample k sits at position
  // 512 k0 + 128 k1 + 32 k2 + 8 k3 + 2 k4 + k5.
  logic [63:0] memory [2][4][256];

  task automatic fill_buffer(input int buffer, input int load);
    int          bank;
    int          position;
    int          sample;
    logic [63:0] word;
    for (int w = 0; w < 1024; w++) begin
      bank = (w % 4 + (w / 4) % 4 + (w / 16) % 4 + (w / 64) % 4 + (w / 256) % 4) % 4;
      for (int half = 0; half < 2; half++) begin
        position = 2 * w + half;
        sample   = position / 512 + 4 * ((position / 128) % 4) + 16 * ((position / 32) % 4)
                 + 64 * ((position / 8) % 4) + 256 * ((position / 2) % 4) + 1024 * (position % 2);
        word[32*half +: 32] = {sample_part(load, sample, 1), sample_part(load, sample, 0)};
      end
      memory[buffer][bank][w / 4] = word;
    end
  endtask

  // Request, SRAM and capture registers of the eight banks
  logic [31:0]  request_row;
  logic [511:0] sram_data;

  always @(posedge readout_clk) begin
    request_row <= read_row;
    for (int x = 0; x < 2; x++) begin
      for (int b = 0; b < 4; b++) begin
        sram_data[64*(4*x+b) +: 64] <= memory[x][b][request_row[8*b +: 8]];
      end
    end
    bank_data <= sram_data;
  end

  // ==========================================================================
  // Queue, buffers and front end
  // ==========================================================================

  int current_phase;
  int entry_limit;
  int fill_limit;
  int ready_percent;
  int entry_next;
  int fill_next;
  int buffer_load       [2];
  int buffer_full       [2];
  int buffer_free_delay [2];
  int release_seen      [2];
  int gap_left;
  int hold_next;
  int hold_left;
  int hold_then_reset;
  int reset_left;
  int restart_phase;
  int aborted;
  int resets_with_clamp_head;
  int holds_fired;

  // Beat in the output register, as the model counts it
  int cur_entry;
  int cur_beat;

  function automatic int expect_index();
    return entry_first_beat[cur_entry] + cur_beat;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL [%0t] %s", $realtime, message);
    end
  endtask

  task automatic start_reset(input int next_phase);
    reset_left    = RESET_CYCLES;
    reset_request = 1'b1;
    restart_phase = next_phase;
  endtask

  initial begin
    reset_request = 1'b1;
    reset_left    = RESET_CYCLES;
    restart_phase = 0;
    entry_valid   = 1'b0;
    fe_ready      = 1'b0;
    buffer_ready  = 2'b00;
    entry_limit   = 0;
    fill_limit    = 0;
    hold_left     = 0;
    entry_symbol      = '0;
    entry_kind        = '0;
    entry_buffer      = '0;
    entry_release     = '0;
    entry_long_prefix = '0;
    entry_out_shift   = '0;
    buffer_exponent   = '0;
  end

  // Every input changes at the falling edge
  always @(negedge clk) begin
    int b;
    int e;

    // Reset request
    if (reset_left > 0) begin
      reset_left--;
    end
    else begin
      reset_request = 1'b0;
    end

    // Buffer release and load
    for (int x = 0; x < 2; x++) begin
      if (release_seen[x]) begin
        release_seen[x]      = 0;
        buffer_full[x]       = 0;
        buffer_free_delay[x] = 6;
      end
      else if (buffer_free_delay[x] > 0) begin
        buffer_free_delay[x]--;
      end
    end
    if (!reset_request && !rst_early && !rst && fill_next < fill_limit) begin
      b = fill_next % 2;
      if (!buffer_full[b] && buffer_free_delay[b] == 0) begin
        fill_buffer(b, fill_next);
        buffer_exponent[5*b +: 5] = 5'(load_exponent[fill_next]);
        buffer_load[b]            = fill_next;
        buffer_full[b]            = 1;
        fill_next++;
      end
    end
    buffer_ready = {buffer_full[1] != 0, buffer_full[0] != 0};

    // Queue head
    entry_valid = 1'b0;
    if (gap_left > 0) begin
      gap_left--;
    end
    else if (!reset_request && !rst_early && !rst && entry_next < entry_limit) begin
      e                 = entry_next;
      entry_symbol      = 4'(entry_symbol_of[e]);
      entry_kind        = 2'(entry_kind_of[e]);
      entry_release     = entry_release_of[e] != 0;
      entry_long_prefix = entry_long_of[e] != 0;
      entry_out_shift   = 5'(entry_shift_of[e]);
      if (entry_kind_of[e] == KIND_GUARD) begin
        entry_buffer = 1'(pick(0, 1));
        entry_valid  = 1'b1;
      end
      else begin
        b            = entry_load_of[e] % 2;
        entry_buffer = 1'(b);
        entry_valid  = buffer_full[b] != 0 && buffer_load[b] == entry_load_of[e];
      end
    end

    // Front-end ready
    while (hold_next < hold_total && hold_beat[hold_next] < expect_index()) begin
      hold_next++;
    end
    if (reset_request || rst_early || rst) begin
      fe_ready = 1'b0;
    end
    else if (hold_left > 0) begin
      fe_ready = 1'b0;
      hold_left--;
      if (hold_left == 0 && hold_then_reset != 0) begin
        if (dut.fifo_empty || dut.value_clamp != 8'(hold_then_reset)) begin
          fail($sformatf("core reset due with FIFO head clamps %b (empty %b), case wants %b",
                         dut.value_clamp, dut.fifo_empty, 8'(hold_then_reset)));
        end
        else begin
          resets_with_clamp_head++;
        end
        aborted = 1;
        start_reset(current_phase + 1);
      end
    end
    else if (fe_valid && hold_next < hold_total && hold_beat[hold_next] == expect_index()) begin
      fe_ready         = 1'b0;
      hold_left        = hold_cycles[hold_next] - 1;
      hold_then_reset  = hold_reset[hold_next] ? hold_mask[hold_next] : 0;
      hold_fired[hold_next] = 1;
      holds_fired++;
      hold_next++;
      if (hold_left == 0 && hold_then_reset != 0) begin
        hold_left = 1;
      end
    end
    else begin
      fe_ready = pick(1, 100) <= ready_percent;
    end
  end

  // ==========================================================================
  // Beat and status checks
  // ==========================================================================

  int   flag_queue [MAX_SLOTS];
  int   flag_head;
  int   flag_tail;
  int   flag_age;
  int   slot_mask;
  int   slot_beats;
  int   slots_counted;
  int   epoch_count;
  int   monitor_armed;
  int   count_seen;
  logic flag_seen;
  logic count_valid_seen;
  logic rst_seen;
  int   single_covered [8][2];
  int   clamped_slots;
  int   clean_slots;

  always @(posedge clk) begin
    logic [127:0] data;
    logic [7:0]   clamps;
    int           slot;

    // Same-edge rule of the clamp flag and SLOT_COUNT
    if (monitor_armed != 0 && (slot_count !== 16'(count_seen) || slot_clamped !== flag_seen || !count_valid_seen)) begin
      if (rst_seen) begin
        if (slot_count !== 16'd0 || slot_clamped !== 1'b0) begin
          fail($sformatf("core reset left SLOT_COUNT %0d and clamp flag %b", slot_count, slot_clamped));
        end
      end
      else if (slot_count === 16'(count_seen)) begin
        fail($sformatf("clamp flag changed from %b to %b on an edge where SLOT_COUNT stayed at %0d",
                       flag_seen, slot_clamped, slot_count));
      end
      else if (slot_count !== 16'(epoch_count + 1)) begin
        fail($sformatf("SLOT_COUNT moved from %0d to %0d, model count %0d", count_seen, slot_count, epoch_count));
      end
      else if (flag_head == flag_tail) begin
        fail($sformatf("SLOT_COUNT reached %0d before the model ended a slot", slot_count));
        epoch_count++;
      end
      else begin
        slot = flag_queue[flag_head % MAX_SLOTS];
        flag_head++;
        flag_age = 0;
        epoch_count++;
        slots_counted = slot + 1;
        if (slot_clamped !== 1'(slot_model_flag[slot])) begin
          fail($sformatf("slot %0d (%s): clamp flag %b at SLOT_COUNT %0d, model %0d",
                         slot, case_name(slot), slot_clamped, slot_count, slot_model_flag[slot]));
        end
      end
    end
    if (monitor_armed != 0 && !rst && flag_head != flag_tail) begin
      flag_age++;
      if (flag_age == 8) begin
        fail($sformatf("slot %0d ended but SLOT_COUNT did not count it", flag_queue[flag_head % MAX_SLOTS]));
      end
    end
    count_seen       = int'(slot_count);
    count_valid_seen = !$isunknown(slot_count) && !$isunknown(slot_clamped);
    flag_seen        = slot_clamped;
    rst_seen         = rst;

    if (rst) begin
      // Core reset edge
      monitor_armed = 1;
      epoch_count   = 0;
      flag_head     = 0;
      flag_tail     = 0;
      flag_age      = 0;
      slot_mask     = 0;
      slot_beats    = 0;
      hold_left     = 0;
      gap_left      = 0;
      entry_next    = phase_first_entry[restart_phase];
      cur_entry     = entry_next;
      cur_beat      = 0;
      fill_next     = phase_first_load[restart_phase];
      slots_counted = phase_first_slot[restart_phase];
      for (int x = 0; x < 2; x++) begin
        buffer_full[x]       = 0;
        buffer_load[x]       = -1;
        buffer_free_delay[x] = 0;
        release_seen[x]      = 0;
      end
    end
    else begin
      if (entry_pop) begin
        entry_next++;
        gap_left = entry_next < entry_total ? entry_gap[entry_next] : 0;
      end
      if (release_valid) begin
        release_seen[release_buffer] = 1;
      end
      if (fe_valid && fe_ready) begin
        if (cur_entry >= entry_limit) begin
          fail($sformatf("beat accepted beyond the queue (symbol %0d)", fe_symbol));
        end
        else begin
          expect_beat(cur_entry, cur_beat, data, clamps);
          if (fe_data !== data || fe_sop !== (cur_beat == 0) || fe_symbol !== 4'(entry_symbol_of[cur_entry])) begin
            fail($sformatf("entry %0d beat %0d: symbol %0d sop %b data %h, expected symbol %0d sop %b data %h",
                           cur_entry, cur_beat, fe_symbol, fe_sop, fe_data,
                           entry_symbol_of[cur_entry], cur_beat == 0, data));
          end
          slot_mask = slot_mask | int'(clamps);
          if (clamps != 8'd0) begin
            slot_beats++;
          end
          cur_beat++;
          if (cur_beat == beats_of(cur_entry)) begin
            if (entry_symbol_of[cur_entry] == 13) begin
              slot                  = entry_slot_of[cur_entry];
              slot_model_flag[slot] = slot_mask != 0;
              if (slot_mask != 0) clamped_slots++;
              else                clean_slots++;
              if (slot_mask_wanted[slot] >= 0 && slot_mask != slot_mask_wanted[slot]) begin
                fail($sformatf("case error, slot %0d (%s) clamps values %b", slot, case_name(slot), 8'(slot_mask)));
              end
              if (slot_beats_wanted[slot] >= 0 && slot_beats != slot_beats_wanted[slot]) begin
                fail($sformatf("case error, slot %0d (%s) clamps in %0d beats", slot, case_name(slot), slot_beats));
              end
              if (slot_case[slot] == CASE_SINGLE && slot_mask == (1 << slot_value[slot])) begin
                single_covered[slot_value[slot]][plant_value[load_first_plant[entry_load_of[cur_entry - 1]]][15]]++;
              end
              flag_queue[flag_tail % MAX_SLOTS] = slot;
              flag_tail++;
              flag_age   = 0;
              slot_mask  = 0;
              slot_beats = 0;
            end
            cur_entry++;
            cur_beat = 0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic wait_reset_done();
    while (reset_request || rst_early || rst) begin
      @(posedge clk);
    end
    @(posedge clk);
    if (slot_count !== 16'd0 || slot_clamped !== 1'b0) begin
      fail($sformatf("after a core reset SLOT_COUNT is %0d and the clamp flag %b", slot_count, slot_clamped));
    end
  endtask

  initial begin
    int cycles;
    int missed;
    int single_cases;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("random_slots=%d", random_slots)) begin
      random_slots = 24;
    end
    gated        = $test$plusargs("gated");
    random_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    errors       = 0;
    aborted      = 0;
    holds_fired  = 0;
    build_schedule();
    $display("readout_tb: seed %0d, %0s clock, %0d phases, %0d slots, %0d beats, %0d holds",
             seed, gated ? "gated" : "free", phase_total, slot_total, stream_beats, hold_total);

    wait_reset_done();
    for (int p = 0; p < phase_total; p++) begin
      @(posedge clk);
      #0.2;
      current_phase = p;
      ready_percent = phase_ready[p];
      fill_limit    = phase_first_load[p + 1];
      entry_limit   = phase_first_entry[p + 1];

      cycles = 0;
      while (slots_counted < phase_first_slot[p + 1] && aborted == 0 && cycles < PHASE_LIMIT) begin
        @(posedge clk);
        cycles++;
      end
      #0.2;
      if (aborted != 0) begin
        wait_reset_done();
        aborted = 0;
        continue;
      end
      if (cycles == PHASE_LIMIT) begin
        fail($sformatf("phase %0d timed out with %0d of its slots counted", p, slots_counted - phase_first_slot[p]));
        break;
      end

      repeat (IDLE_CYCLES) @(posedge clk);
      #0.2;
      if (busy !== 1'b0 || fe_valid !== 1'b0) begin
        fail($sformatf("readout busy after phase %0d", p));
      end
      if (phase_stale[p] != 0 && !(dut.fifo_empty && dut.value_clamp != 8'd0)) begin
        fail($sformatf("phase %0d left no clamping beat in the empty FIFO (head clamps %b, empty %b)",
                       p, dut.value_clamp, dut.fifo_empty));
      end
      if (phase_idle_reset[p] != 0) begin
        @(negedge clk);
        start_reset(p + 1);
        wait_reset_done();
      end
    end

    // Coverage
    missed = 0;
    for (int h = 0; h < hold_total; h++) begin
      if (hold_fired[h] == 0) begin
        missed++;
      end
    end
    single_cases = 0;
    for (int c = 0; c < 8; c++) begin
      for (int negative = 0; negative < 2; negative++) begin
        if (single_covered[c][negative] == 0) begin
          fail($sformatf("no slot clamped in value %0d alone with %0s saturation", c, negative ? "negative" : "positive"));
        end
        single_cases = single_cases + single_covered[c][negative];
      end
    end
    if (resets_with_clamp_head != 5) begin
      fail($sformatf("%0d core resets met a clamping FIFO head, 5 wanted", resets_with_clamp_head));
    end
    if (missed > 0) begin
      fail($sformatf("%0d of %0d holds were never reached", missed, hold_total));
    end
    $display("readout_tb: %0d slots ended, %0d with clamps, %0d single-value slots, %0d holds, %0d resets at a clamping head",
             clamped_slots + clean_slots, clamped_slots, single_cases, holds_fired, resets_with_clamp_head);

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
