// ============================================================================
// sltx_grid_ctrl.sv  Buffer states, contexts and the readout queue
// ============================================================================

module sltx_grid_ctrl
  import sltx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Mapper buffers
  input  logic         buffer_request,
  output logic         buffer_grant,
  output logic         grant_buffer,
  input  logic         symbol_done,
  input  logic [7:0]   symbol_prbs,

  // Mapper writes
  input  logic         write_valid,
  input  logic [8:0]   write_group,
  input  logic [127:0] write_data,
  output logic [3:0]   mapper_enable,
  output logic [7:0]   mapper_row,
  output logic [255:0] mapper_data,

  // Mapper queue
  input  logic         queue_push,
  output logic         queue_ready,
  input  logic [3:0]   queue_symbol,
  input  logic [1:0]   queue_kind,
  input  logic         queue_buffer,
  input  logic         queue_release,
  input  logic         queue_long_prefix,
  input  logic [4:0]   queue_out_shift,

  // Engine
  output logic         start_valid,
  input  logic         start_ready,
  output logic         start_buffer,
  output logic [7:0]   start_prbs,
  input  logic         done,
  input  logic         done_buffer,
  input  logic [4:0]   done_exponent,
  input  logic         engine_ending,

  // Readout
  output logic         entry_valid,
  output logic [3:0]   entry_symbol,
  output logic [1:0]   entry_kind,
  output logic         entry_buffer,
  output logic         entry_release,
  output logic         entry_long_prefix,
  output logic [4:0]   entry_out_shift,
  input  logic         entry_pop,
  output logic [1:0]   buffer_ready,
  output logic [9:0]   buffer_exponent,
  input  logic         release_valid,
  input  logic         release_buffer,

  // Banks
  output logic [3:0]   bank_owner,
  output logic         busy
);

  // ==========================================================================
  // Buffer states
  // ==========================================================================

  buffer_state_t state      [2];
  buffer_state_t state_next [2];
  logic [7:0]    prbs       [2];
  logic [4:0]    exponent   [2];
  logic          next_grant;
  logic          next_start;
  logic          mapping_buffer;
  logic          grant;
  logic          start_take;

  // Buffers are granted in turn and freed in the same order, so only the
  // buffer next in turn can be free when the mapper asks. The grant also
  // waits until at most QUEUE_AHEAD entries wait in the readout queue: the
  // mapper pushes nothing between the grant and the symbol's own entries,
  // so the readout then has at most QUEUE_AHEAD + 1 symbols (with the one
  // it is sending) of at most 556 beats ahead of the symbol, 2,780 beats,
  // within the latency bound (specification, sections 7.1 and 8.1).
  localparam int QUEUE_AHEAD = 4;

  logic queue_room;

  assign grant      = buffer_request & !buffer_grant & engine_ending & queue_room & (state[next_grant] == BUFFER_FREE);
  assign start_take = start_valid & start_ready;

  // A buffer sees at most one of these events in a cycle, because each
  // event needs the buffer in a different state.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_next[b] = state[b];
      if (grant && next_grant == b[0]) begin
        state_next[b] = BUFFER_MAPPING;
      end
      if (symbol_done && mapping_buffer == b[0] && state[b] == BUFFER_MAPPING) begin
        state_next[b] = BUFFER_MAPPED;
      end
      if (start_take && start_buffer == b[0]) begin
        state_next[b] = BUFFER_TRANSFORMING;
      end
      if (done && done_buffer == b[0]) begin
        state_next[b] = BUFFER_TRANSFORMED;
      end
      if (release_valid && release_buffer == b[0]) begin
        state_next[b] = BUFFER_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state[0]       <= BUFFER_FREE;
      state[1]       <= BUFFER_FREE;
      next_grant     <= 1'b0;
      next_start     <= 1'b0;
      mapping_buffer <= 1'b0;
      buffer_grant   <= 1'b0;
    end
    else begin
      state[0]     <= state_next[0];
      state[1]     <= state_next[1];
      buffer_grant <= grant;
      if (grant) begin
        next_grant     <= !next_grant;
        mapping_buffer <= next_grant;
      end
      if (start_take) begin
        next_start <= !next_start;
      end
    end
  end

  assign grant_buffer = mapping_buffer;

  // Contexts
  always_ff @(posedge clk) begin
    if (rst) begin
      prbs[0]     <= 8'd0;
      prbs[1]     <= 8'd0;
      exponent[0] <= 5'd0;
      exponent[1] <= 5'd0;
    end
    else begin
      if (symbol_done) begin
        prbs[mapping_buffer] <= symbol_prbs;
      end
      if (done) begin
        exponent[done_buffer] <= done_exponent;
      end
    end
  end

  // ==========================================================================
  // Engine start
  // ==========================================================================

  logic       start_next;
  logic       start_valid_next;
  logic [7:0] start_prbs_next;

  assign start_next       = start_take ? !next_start : next_start;
  assign start_valid_next = state_next[start_next] == BUFFER_MAPPED;
  assign start_prbs_next  = (symbol_done && mapping_buffer == start_next) ? symbol_prbs : prbs[start_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid  <= 1'b0;
      start_buffer <= 1'b0;
      start_prbs   <= 8'd0;
    end
    else begin
      start_valid  <= start_valid_next;
      start_buffer <= start_next;
      start_prbs   <= start_prbs_next;
    end
  end

  // ==========================================================================
  // Owners and readout view
  // ==========================================================================

  function automatic logic [1:0] owner_of(buffer_state_t buffer_state);
    case (buffer_state)
      BUFFER_MAPPING:      return OWNER_MAPPER;
      BUFFER_TRANSFORMING: return OWNER_ENGINE;
      BUFFER_TRANSFORMED:  return OWNER_READOUT;
      default:             return OWNER_NONE;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_owner   <= {OWNER_NONE, OWNER_NONE};
      buffer_ready <= 2'b00;
    end
    else begin
      bank_owner   <= {owner_of(state_next[1]), owner_of(state_next[0])};
      buffer_ready <= {state_next[1] == BUFFER_TRANSFORMED, state_next[0] == BUFFER_TRANSFORMED};
    end
  end

  assign buffer_exponent = {exponent[1], exponent[0]};

  // ==========================================================================
  // Mapper bank and row
  // ==========================================================================

  // Word 2g lies in bank s, the sum of its base-4 digits, and word 2g + 1 in
  // bank s + 1, both in row g >> 1.
  logic [9:0] even_word;
  logic [1:0] even_bank;

  assign even_word  = {write_group, 1'b0};
  assign even_bank  = even_word[1:0] + even_word[3:2] + even_word[5:4] + even_word[7:6] + even_word[9:8];
  assign mapper_row = write_group[8:1];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      mapper_enable[b]       = write_valid & ((b[1:0] == even_bank) | (b[1:0] == even_bank + 2'd1));
      mapper_data[64*b +: 64] = (b[1:0] == even_bank) ? write_data[63:0] : write_data[127:64];
    end
  end

  // ==========================================================================
  // Mapper-to-readout queue
  // ==========================================================================

  localparam int QUEUE_DEPTH = 8;

  queue_entry_t queue [QUEUE_DEPTH];
  queue_entry_t push_entry;
  queue_entry_t head;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   queue_count;
  logic [3:0]   queue_count_next;
  logic         push;
  logic         pop;

  assign queue_room = queue_count <= 4'(QUEUE_AHEAD);

  assign push_entry.symbol         = queue_symbol;
  assign push_entry.kind           = queue_kind;
  assign push_entry.buffer         = queue_buffer;
  assign push_entry.release_buffer = queue_release;
  assign push_entry.long_prefix    = queue_long_prefix;
  assign push_entry.out_shift      = queue_out_shift;

  assign push             = queue_push & queue_ready;
  assign pop              = entry_pop & entry_valid;
  assign queue_count_next = queue_count + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      queue_count   <= 4'd0;
      queue_ready   <= 1'b0;
      entry_valid   <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer  <= read_pointer + {2'd0, pop};
      queue_count   <= queue_count_next;
      queue_ready   <= queue_count_next != 4'(QUEUE_DEPTH);
      entry_valid   <= queue_count_next != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= push_entry;
    end
  end

  assign head              = queue[read_pointer];
  assign entry_symbol      = head.symbol;
  assign entry_kind        = head.kind;
  assign entry_buffer      = head.buffer;
  assign entry_release     = head.release_buffer;
  assign entry_long_prefix = head.long_prefix;
  assign entry_out_shift   = head.out_shift;

  // ==========================================================================
  // Activity
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end
    else begin
      busy <= (state_next[0] != BUFFER_FREE) | (state_next[1] != BUFFER_FREE) | (queue_count_next != 4'd0);
    end
  end

endmodule
