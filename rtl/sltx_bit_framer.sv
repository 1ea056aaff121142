// ============================================================================
// sltx_bit_framer.sv  Coded-bit beats framed by symbol, with error outcomes
// ============================================================================

module sltx_bit_framer (
  input  logic        clk,
  input  logic        rst,

  // Slot parameters
  input  logic        slot_valid,
  output logic        slot_take,
  input  logic        slot_malformed,
  input  logic [1:0]  slot_mod_order,
  input  logic [4:0]  slot_pscch_width,
  input  logic        slot_pscch_3sym,
  input  logic [13:0] slot_dmrs_mask,
  input  logic        slot_psfch,
  input  logic [7:0]  slot_alloc_prbs,

  // Skid buffer
  input  logic        buffer_valid,
  input  logic [64:0] buffer_data,
  input  logic [1:0]  buffer_count,
  input  logic        buffer_ready,
  input  logic        buffer_held_last,
  output logic        buffer_pop,
  output logic        buffer_allow,

  // Mapper
  input  logic        map_started,
  input  logic [3:0]  map_symbol,
  output logic        coded_valid,
  output logic [63:0] coded_data,
  output logic        coded_void,
  output logic        coded_end,
  input  logic        coded_take,

  // Status
  output logic        error,
  output logic        busy
);

  typedef enum logic [1:0] {
    FRAME_IDLE    = 2'd0,
    FRAME_COUNT   = 2'd1,
    FRAME_RUN     = 2'd2,
    FRAME_DISCARD = 2'd3
  } frame_state_t;

  frame_state_t state;
  logic [1:0]   order;
  logic [4:0]   pscch_width;
  logic         pscch_3sym;
  logic [13:0]  dmrs_mask;
  logic         psfch_slot;
  logic [3:0]   last_symbol;
  logic [7:0]   alloc_prbs;
  logic [3:0]   symbol;
  logic         void_mode;
  logic [2:0]   count_step;
  logic [7:0]   left;
  logic [7:0]   beats;

  // ==========================================================================
  // Beats of a symbol
  // ==========================================================================

  logic        pscch_here;
  logic [4:0]  pscch_prbs;
  logic [7:0]  pssch_prbs;
  logic [10:0] pssch_six;
  logic [10:0] pssch_res;
  logic [10:0] res_count;
  logic [8:0]  pscch_bits;
  logic [13:0] res_bits;
  logic [13:0] product;
  logic [8:0]  pscch_sum;
  logic [13:0] bit_count;

  assign pscch_here = (symbol <= 4'd2) | (symbol == 4'd3 & pscch_3sym);
  assign pscch_prbs = pscch_here ? pscch_width : 5'd0;
  assign pssch_prbs = alloc_prbs - {3'b0, pscch_prbs};
  assign pssch_six  = {1'b0, pssch_prbs, 2'b0} + {2'b0, pssch_prbs, 1'b0};
  assign pssch_res  = dmrs_mask[symbol] ? pssch_six : {pssch_six[9:0], 1'b0};

  always_comb begin
    case (order)
      2'd0    : res_bits = {2'b0, res_count, 1'b0};
      2'd1    : res_bits = {1'b0, res_count, 2'b0};
      2'd2    : res_bits = {1'b0, res_count, 2'b0} + {2'b0, res_count, 1'b0};
      default : res_bits = {res_count, 3'b0};
    endcase
  end

  // Four steps, one register each, free running on the held parameters
  always_ff @(posedge clk) begin
    res_count      <= pssch_res;
    pscch_bits     <= {pscch_prbs, 4'b0} + {3'b0, pscch_prbs, 1'b0};
    product        <= res_bits;
    pscch_sum      <= pscch_bits;
    bit_count      <= product + {5'b0, pscch_sum};
    beats          <= 8'((bit_count + 14'd63) >> 6);
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic match;
  logic take;
  logic beat_last;
  logic symbol_last;
  logic slot_last;
  logic [1:0] committed;

  assign match       = map_started & (map_symbol == symbol);
  assign take        = coded_valid & coded_take;
  assign beat_last   = !void_mode & buffer_data[64];
  assign symbol_last = left == 8'd1;
  assign last_symbol = psfch_slot ? 4'd9 : 4'd12;
  assign slot_last   = symbol_last & (symbol == last_symbol);
  assign slot_take   = slot_valid & (state == FRAME_IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= FRAME_IDLE;
      symbol     <= 4'd1;
      void_mode  <= 1'b0;
      count_step <= 3'd0;
      left       <= 8'd0;
      error      <= 1'b0;
    end
    else begin
      error <= 1'b0;
      case (state)
        FRAME_IDLE : begin
          symbol     <= 4'd1;
          void_mode  <= 1'b0;
          count_step <= 3'd0;
          if (slot_valid && slot_malformed) begin
            state <= FRAME_DISCARD;
          end
          else if (slot_valid) begin
            state <= FRAME_COUNT;
          end
        end

        FRAME_COUNT : begin
          count_step <= count_step + 3'd1;
          left       <= beats;
          if (count_step == 3'd4) begin
            state <= FRAME_RUN;
          end
        end

        FRAME_RUN : begin
          if (take) begin
            left <= left - 8'd1;
            if (beat_last && !slot_last) begin
              error     <= 1'b1;
              void_mode <= 1'b1;
            end
            if (slot_last) begin
              if (!void_mode && !beat_last) begin
                error <= 1'b1;
                state <= FRAME_DISCARD;
              end
              else begin
                state <= FRAME_IDLE;
              end
            end
            else if (symbol_last) begin
              symbol     <= symbol + 4'd1;
              count_step <= 3'd0;
              state      <= FRAME_COUNT;
            end
          end
        end

        default : begin
          if (buffer_valid && buffer_data[64]) begin
            state <= FRAME_IDLE;
          end
        end
      endcase
    end
  end

  // Slot parameters, held for the whole slot
  always_ff @(posedge clk) begin
    if (slot_take) begin
      order       <= slot_mod_order;
      pscch_width <= slot_pscch_width;
      pscch_3sym  <= slot_pscch_3sym;
      dmrs_mask   <= slot_dmrs_mask;
      psfch_slot  <= slot_psfch;
      alloc_prbs  <= slot_alloc_prbs;
    end
  end

  // ==========================================================================
  // Beats to the mapper and buffer control
  // ==========================================================================

  assign coded_valid = (state == FRAME_RUN) & match & (void_mode | buffer_valid);
  assign coded_data  = buffer_data[63:0];
  assign coded_void  = void_mode;
  assign coded_end   = symbol_last;
  assign buffer_pop  = (take & !void_mode) | ((state == FRAME_DISCARD) & buffer_valid);

  // A beat may be accepted while the ones held and possibly arriving now
  // leave room in the symbol. A held bits_last stops acceptance, so at most
  // one beat of the next slot enters behind an early bits_last.
  assign committed = buffer_count + {1'b0, buffer_ready};

  always_comb begin
    buffer_allow = 1'b0;
    if (state == FRAME_RUN) begin
      buffer_allow = !void_mode & match & ({6'b0, committed} < left) & !buffer_held_last;
    end
    else if (state == FRAME_DISCARD) begin
      buffer_allow = !buffer_held_last;
    end
  end

  assign busy = state != FRAME_IDLE;

  // Checks
  assert property (@(posedge clk) disable iff (rst) !coded_take || coded_valid);
  assert property (@(posedge clk) disable iff (rst) state != FRAME_RUN || beats != 8'd0);

endmodule
