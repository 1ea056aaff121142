// ============================================================================
// sltx_mapper.sv  Resource mapper for PSCCH, PSSCH, DMRS and PSFCH
// ============================================================================

module sltx_mapper
  import sltx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Slot context from the intake
  input  logic         slot_valid,
  output logic         slot_take,
  input  logic         slot_malformed,
  input  logic [4:0]   slot_number,
  input  logic [7:0]   slot_prbs,
  input  logic [7:0]   slot_alloc_first,
  input  logic [7:0]   slot_alloc_end,
  input  logic [7:0]   slot_pscch_end,
  input  logic         slot_pscch_3sym,
  input  logic [13:0]  slot_dmrs_mask,
  input  logic [1:0]   slot_mod_order,
  input  logic         slot_psfch,
  input  logic [15:0]  slot_pssch_id,
  input  logic [15:0]  slot_pscch_id,
  input  logic [4:0]   slot_out_shift,
  input  logic [4:0]   slot_psfch_out_shift,

  // Coded-bit beats from the intake
  input  logic         coded_valid,
  output logic         coded_take,
  input  logic [63:0]  coded_data,
  input  logic         coded_void,
  input  logic         coded_end,

  // PSFCH entries from the intake
  input  logic         psfch_valid,
  output logic         psfch_take,
  input  logic [7:0]   psfch_prb,
  input  logic [4:0]   psfch_group,
  input  logic [3:0]   psfch_shift,
  input  logic         psfch_done,

  // Mapper state to the intake
  output logic [3:0]   map_symbol,
  output logic         map_started,
  output logic         map_waiting,
  output logic         map_tail,
  output logic         map_active,

  // Buffers and writes
  output logic         buffer_request,
  input  logic         buffer_grant,
  input  logic         grant_buffer,
  output logic         write_valid,
  output logic [8:0]   write_group,
  output logic [127:0] write_data,
  output logic         symbol_done,
  output logic [7:0]   symbol_prbs,

  // Readout queue
  output logic         queue_push,
  input  logic         queue_ready,
  output logic [3:0]   queue_symbol,
  output logic [1:0]   queue_kind,
  output logic         queue_buffer,
  output logic         queue_release,
  output logic         queue_long_prefix,
  output logic [4:0]   queue_out_shift,

  output logic         busy
);

  // RE kinds
  localparam logic [2:0] RE_ZERO       = 3'd0;
  localparam logic [2:0] RE_PSCCH_DMRS = 3'd1;
  localparam logic [2:0] RE_PSCCH_DATA = 3'd2;
  localparam logic [2:0] RE_PSSCH_DMRS = 3'd3;
  localparam logic [2:0] RE_PSSCH_DATA = 3'd4;
  localparam logic [2:0] RE_PSFCH      = 3'd5;

  localparam logic [15:0] DMRS_LEVEL = 16'd2896;

  // ==========================================================================
  // Slot context
  // ==========================================================================

  logic        malformed;
  logic [4:0]  slot_index;
  logic [7:0]  prbs;
  logic        odd;
  logic [8:0]  groups;
  logic [8:0]  first_group;
  logic [7:0]  alloc_first;
  logic [7:0]  alloc_end;
  logic [7:0]  pscch_end;
  logic        pscch_3sym;
  logic [13:0] dmrs_mask;
  logic [1:0]  mod_order;
  logic        psfch_slot;
  logic [15:0] pssch_id;
  logic [15:0] pscch_id;
  logic [4:0]  out_shift;
  logic [4:0]  psfch_out_shift;
  logic [8:0]  span_groups;

  // A symbol writes 3 N_PRB groups, one more when N_PRB is odd, centred on
  // bin 0. The first group is registered a cycle after the count, long
  // before the first grant.
  assign span_groups = {slot_prbs, 1'b0} + {1'b0, slot_prbs} + {8'd0, slot_prbs[0]};

  always_ff @(posedge clk) begin
    first_group <= 9'd0 - {1'b0, groups[8:1]};
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      malformed   <= slot_malformed;
      slot_index  <= slot_number;
      prbs        <= slot_prbs;
      odd         <= slot_prbs[0];
      groups      <= span_groups;
      alloc_first <= slot_alloc_first;
      alloc_end   <= slot_alloc_end;
      pscch_end   <= slot_pscch_end;
      pscch_3sym  <= slot_pscch_3sym;
      dmrs_mask   <= slot_dmrs_mask;
      mod_order   <= slot_mod_order;
      psfch_slot  <= slot_psfch;
      pssch_id    <= slot_pssch_id;
      pscch_id    <= slot_pscch_id;
      out_shift   <= slot_out_shift;
      psfch_out_shift <= slot_psfch_out_shift;
    end
  end

  assign symbol_prbs = prbs;

  // ==========================================================================
  // Symbol sequence
  // ==========================================================================

  typedef enum logic [3:0] {
    CONTROL_IDLE    = 4'd0,
    CONTROL_GUARDS  = 4'd1,
    CONTROL_ROLE    = 4'd2,
    CONTROL_GUARD   = 4'd3,
    CONTROL_SETUP   = 4'd4,
    CONTROL_REQUEST = 4'd5,
    CONTROL_COPY    = 4'd6,
    CONTROL_DATA    = 4'd7,
    CONTROL_WALK    = 4'd8
  } control_state_t;

  control_state_t state;
  logic [3:0]     symbol;
  logic [3:0]     setup_step;
  logic           granted_buffer;
  logic           walking;
  logic           walk_start;
  logic           drained;
  logic           gold_load;
  logic           gold_nudge;
  logic           symbol_pscch;
  logic           symbol_dmrs;
  logic           symbol_psfch;
  logic [4:0]     symbol_shift;
  logic [8:0]     multiplier;
  logic [13:0]    pscch_product;
  logic [13:0]    pssch_product;

  assign slot_take    = slot_valid & (state == CONTROL_IDLE);
  assign walk_start   = (state == CONTROL_REQUEST) & buffer_grant;
  assign gold_load    = (state == CONTROL_SETUP) & (setup_step == 4'd10);
  assign gold_nudge   = (state == CONTROL_SETUP) & (setup_step == 4'd11);

  // In a PSFCH slot, symbol 12 and its AGC copy take the PSFCH output shift.
  assign symbol_shift = (psfch_slot && symbol == 4'd12) ? psfch_out_shift : out_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= CONTROL_IDLE;
      symbol            <= 4'd0;
      setup_step        <= 4'd0;
      buffer_request    <= 1'b0;
      queue_push        <= 1'b0;
      queue_symbol      <= 4'd0;
      queue_kind        <= KIND_GUARD;
      queue_buffer      <= 1'b0;
      queue_release     <= 1'b0;
      queue_long_prefix <= 1'b0;
      queue_out_shift   <= 5'd0;
    end
    else begin
      case (state)
        CONTROL_IDLE : begin
          if (slot_valid && slot_malformed) begin
            symbol <= 4'd0;
            state  <= CONTROL_GUARDS;
          end
          else if (slot_valid) begin
            symbol <= 4'd1;
            state  <= CONTROL_ROLE;
          end
        end

        // Malformed slot: 14 guards, symbol 0 with the long prefix
        CONTROL_GUARDS : begin
          if (!queue_push) begin
            queue_push        <= 1'b1;
            queue_symbol      <= symbol;
            queue_kind        <= KIND_GUARD;
            queue_buffer      <= 1'b0;
            queue_release     <= 1'b0;
            queue_long_prefix <= symbol == 4'd0;
            queue_out_shift   <= symbol_shift;
          end
          else if (queue_ready) begin
            queue_push <= 1'b0;
            symbol     <= symbol + 4'd1;
            if (symbol == 4'd13) begin
              state <= CONTROL_IDLE;
            end
          end
        end

        CONTROL_ROLE : begin
          if (symbol == 4'd14) begin
            state <= CONTROL_IDLE;
          end
          else if (symbol == 4'd13 || (psfch_slot && symbol == 4'd10)) begin
            state <= CONTROL_GUARD;
          end
          else if (psfch_slot && symbol == 4'd11) begin
            symbol <= 4'd12;
          end
          else begin
            setup_step <= 4'd0;
            state      <= CONTROL_SETUP;
          end
        end

        CONTROL_GUARD : begin
          if (!queue_push) begin
            queue_push        <= 1'b1;
            queue_symbol      <= symbol;
            queue_kind        <= KIND_GUARD;
            queue_buffer      <= 1'b0;
            queue_release     <= 1'b0;
            queue_long_prefix <= 1'b0;
            queue_out_shift   <= symbol_shift;
          end
          else if (queue_ready) begin
            queue_push <= 1'b0;
            symbol     <= symbol + 4'd1;
            state      <= CONTROL_ROLE;
          end
        end

        // Sequence start, then the buffer request once the symbol before has
        // left the pipeline
        CONTROL_SETUP : begin
          if (setup_step != 4'd12) begin
            setup_step <= setup_step + 4'd1;
          end
          else if (drained) begin
            buffer_request <= 1'b1;
            state          <= CONTROL_REQUEST;
          end
        end

        CONTROL_REQUEST : begin
          if (buffer_grant) begin
            buffer_request <= 1'b0;
            granted_buffer <= grant_buffer;
            if (symbol == 4'd1 || (symbol == 4'd12 && psfch_slot)) begin
              state <= CONTROL_COPY;
            end
            else begin
              state <= CONTROL_DATA;
            end
          end
        end

        // AGC copy of this symbol, in the queue ahead of it
        CONTROL_COPY : begin
          if (!queue_push) begin
            queue_push        <= 1'b1;
            queue_symbol      <= symbol - 4'd1;
            queue_kind        <= KIND_COPY;
            queue_buffer      <= granted_buffer;
            queue_release     <= 1'b0;
            queue_long_prefix <= symbol == 4'd1;
            queue_out_shift   <= symbol_shift;
          end
          else if (queue_ready) begin
            queue_push <= 1'b0;
            state      <= CONTROL_DATA;
          end
        end

        CONTROL_DATA : begin
          if (!queue_push) begin
            queue_push        <= 1'b1;
            queue_symbol      <= symbol;
            queue_kind        <= KIND_DATA;
            queue_buffer      <= granted_buffer;
            queue_release     <= 1'b1;
            queue_long_prefix <= 1'b0;
            queue_out_shift   <= symbol_shift;
          end
          else if (queue_ready) begin
            queue_push <= 1'b0;
            state      <= CONTROL_WALK;
          end
        end

        CONTROL_WALK : begin
          if (!walking) begin
            symbol <= symbol + 4'd1;
            state  <= CONTROL_ROLE;
          end
        end

        default : begin
          state <= CONTROL_IDLE;
        end
      endcase
    end
  end

  // Symbol properties, fixed before the walk starts
  always_ff @(posedge clk) begin
    if (state == CONTROL_SETUP) begin
      symbol_pscch <= (symbol <= 4'd2) | ((symbol == 4'd3) & pscch_3sym);
      symbol_dmrs  <= dmrs_mask[symbol];
      symbol_psfch <= psfch_slot & (symbol == 4'd12);
    end
  end

  // ==========================================================================
  // DMRS sequence start
  // ==========================================================================

  // c_init keeps only the low 14 bits of (14 n_s + l + 1)(2 N_ID + 1), which
  // a shift-and-add over the nine multiplier bits gives in nine steps.
  logic [8:0]  symbol_term;
  logic [13:0] pscch_odd;
  logic [13:0] pssch_odd;
  logic [30:0] pscch_seed;
  logic [30:0] pssch_seed;

  assign symbol_term = {slot_index, 4'b0} - {3'b0, slot_index, 1'b0} + {5'b0, symbol} + 9'd1;
  assign pscch_odd   = {pscch_id[12:0], 1'b1};
  assign pssch_odd   = {pssch_id[12:0], 1'b1};
  assign pscch_seed  = {pscch_product, pscch_id, 1'b0};
  assign pssch_seed  = {pssch_product, pssch_id, 1'b0};

  always_ff @(posedge clk) begin
    if (state == CONTROL_SETUP) begin
      if (setup_step == 4'd0) begin
        multiplier    <= symbol_term;
        pscch_product <= 14'd0;
        pssch_product <= 14'd0;
      end
      else if (setup_step <= 4'd9) begin
        multiplier    <= {multiplier[7:0], 1'b0};
        pscch_product <= {pscch_product[12:0], 1'b0} + (multiplier[8] ? pscch_odd : 14'd0);
        pssch_product <= {pssch_product[12:0], 1'b0} + (multiplier[8] ? pssch_odd : 14'd0);
      end
    end
  end

  // ==========================================================================
  // Walker
  // ==========================================================================

  logic [8:0] remaining;
  logic [8:0] next_group;
  logic [7:0] high_prb;
  logic [3:0] high_index;
  logic [2:0] high_pair;
  logic       issue;
  logic       walk_load;
  logic       group_load;

  // Pre stage, two groups ahead of the issue, and group stage, one ahead.
  // The pre stage keeps the RE-kind logic off the issue loop.
  logic       pre_valid;
  logic [8:0] pre_number;
  logic       pre_last;
  logic [2:0] pre_kind [4];
  logic [4:0] pre_offset [4];
  logic [5:0] pre_need;
  logic [7:0] pre_high_prb;
  logic       pre_split;
  logic       pre_advance;
  // A lane's subcarrier index within its PRB has the lane's parity, so
  // lanes 0 and 1 share the index bits 3:1 (pair 0), as do lanes 2 and 3.
  logic [2:0] pre_pair [2];

  logic       group_valid;
  logic [8:0] group_number;
  logic       group_last;
  logic [2:0] group_kind [4];
  logic [4:0] group_offset [4];
  logic [5:0] group_need;
  logic [7:0] group_high_prb;
  logic [7:0] group_low_prb;
  logic       group_split;
  logic       group_advance;
  logic [2:0] group_pair [2];

  assign group_load = pre_valid & (!group_valid | issue);
  assign walk_load  = walking & (remaining != 9'd0) & (!pre_valid | group_load);

  // The high lane's index is always odd (1, 5, 9 or 3, 7, 11), so only its
  // upper bits are held.
  assign high_index = {high_pair, 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      walking     <= 1'b0;
      remaining   <= 9'd0;
      pre_valid   <= 1'b0;
      group_valid <= 1'b0;
    end
    else begin
      if (walk_start) begin
        walking     <= 1'b1;
        remaining   <= groups;
        next_group  <= first_group;
        high_prb    <= 8'd0;
        high_pair   <= odd ? 3'd0 : 3'd1;
      end
      else if (walk_load) begin
        remaining   <= remaining - 9'd1;
        next_group  <= next_group + 9'd1;
        if (high_index >= 4'd8) begin
          high_pair  <= high_pair - 3'd4;
          high_prb   <= high_prb + 8'd1;
        end
        else begin
          high_pair  <= high_pair + 3'd2;
        end
      end
      if (issue && group_last) begin
        walking <= 1'b0;
      end
      if (walk_load) begin
        pre_valid <= 1'b1;
      end
      else if (group_load) begin
        pre_valid <= 1'b0;
      end
      if (group_load) begin
        group_valid <= 1'b1;
      end
      else if (issue) begin
        group_valid <= 1'b0;
      end
    end
  end

  // RE kinds of the group at the walker
  // A group holds subcarriers of one PRB, or for an odd N_PRB with the last
  // lane at c = 1, lanes 0 and 1 in the PRB below.
  logic       split;
  logic       high_alloc;
  logic       low_alloc;
  logic       high_pscch;
  logic       low_pscch;
  logic [1:0] pscch_dmrs_lane;
  logic [2:0] kind [4];
  logic [3:0] width [4];
  logic [3:0] qm;
  logic [3:0] low_index;

  assign split           = odd & (high_index == 4'd1);
  assign high_alloc      = (high_prb >= alloc_first) & (high_prb < alloc_end);
  assign low_alloc       = (high_prb > alloc_first) & (high_prb <= alloc_end);
  assign high_pscch      = symbol_pscch & (high_prb >= alloc_first) & (high_prb < pscch_end);
  assign low_pscch       = symbol_pscch & (high_prb > alloc_first) & (high_prb <= pscch_end);
  assign pscch_dmrs_lane = odd ? 2'd3 : 2'd1;
  assign qm              = {mod_order, 1'b0} + 4'd2;
  assign low_index       = split ? 4'd10 : high_index - 4'd3;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic in_alloc;
      logic in_pscch;
      in_alloc = (split && lane < 2) ? low_alloc : high_alloc;
      in_pscch = (split && lane < 2) ? low_pscch : high_pscch;
      if (symbol_psfch) begin
        kind[lane] = RE_PSFCH;
      end
      else if (!in_alloc) begin
        kind[lane] = RE_ZERO;
      end
      else if (in_pscch) begin
        kind[lane] = (lane[1:0] == pscch_dmrs_lane) ? RE_PSCCH_DMRS : RE_PSCCH_DATA;
      end
      else if (symbol_dmrs && !lane[0]) begin
        kind[lane] = RE_PSSCH_DMRS;
      end
      else begin
        kind[lane] = RE_PSSCH_DATA;
      end
      case (kind[lane])
        RE_PSCCH_DATA : width[lane] = 4'd2;
        RE_PSSCH_DATA : width[lane] = qm;
        default       : width[lane] = 4'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      pre_number    <= next_group;
      pre_last      <= remaining == 9'd1;
      pre_offset[0] <= 5'd0;
      pre_offset[1] <= {1'b0, width[0]};
      pre_offset[2] <= {1'b0, width[0]} + {1'b0, width[1]};
      pre_offset[3] <= {1'b0, width[0]} + {1'b0, width[1]} + {1'b0, width[2]};
      pre_need      <= {2'b0, width[0]} + {2'b0, width[1]} + {2'b0, width[2]} + {2'b0, width[3]};
      pre_high_prb  <= high_prb;
      pre_split     <= split;
      pre_advance   <= !odd & (high_index == 4'd11);
      pre_pair[0]   <= low_index[3:1];
      pre_pair[1]   <= split ? 3'd0 : low_index[3:1] + 3'd1;
      for (int lane = 0; lane < 4; lane++) begin
        pre_kind[lane] <= kind[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_need <= 6'd0;
    end
    else if (group_load) begin
      group_need <= pre_need;
    end
  end

  always_ff @(posedge clk) begin
    if (group_load) begin
      group_number   <= pre_number;
      group_last     <= pre_last;
      group_high_prb <= pre_high_prb;
      group_low_prb  <= pre_high_prb - 8'd1;
      group_split    <= pre_split;
      group_advance  <= pre_advance;
      for (int lane = 0; lane < 4; lane++) begin
        group_kind[lane]   <= pre_kind[lane];
        group_offset[lane] <= pre_offset[lane];
      end
      group_pair[0] <= pre_pair[0];
      group_pair[1] <= pre_pair[1];
    end
  end

  // ==========================================================================
  // Coded bits
  // ==========================================================================

  logic        fits;
  logic        flush;
  logic [31:0] chunk;
  logic [3:0]  lane_void;
  logic        end_seen;
  logic [17:0] lane_end;

  assign lane_end = {1'b0, group_offset[3], 1'b0, group_offset[2], 1'b0, group_offset[1]};
  assign flush    = issue & group_last;

  sltx_bit_window u_bit_window (
    .clk         (clk),
    .rst         (rst),
    .coded_valid (coded_valid),
    .coded_data  (coded_data),
    .coded_void  (coded_void),
    .coded_end   (coded_end),
    .coded_take  (coded_take),
    .enable      (walking & !symbol_psfch),
    .need        (group_need),
    .next_load   (group_load),
    .next_need   (pre_need),
    .lane_end    (lane_end),
    .fits        (fits),
    .issue       (issue),
    .flush       (flush),
    .chunk       (chunk),
    .lane_void   (lane_void),
    .end_seen    (end_seen)
  );

  // ==========================================================================
  // PSFCH entries
  // ==========================================================================

  // Two entries are held, the lowest unfinished one first. Entries ascend,
  // so at most one is finished by a group.
  logic       entry_valid [2];
  logic [7:0] entry_prb [2];
  logic [4:0] entry_group [2];
  logic [3:0] entry_shift [2];
  logic       no_more;
  logic       entries_known;
  logic       retire;
  logic       first_low;
  logic       first_high;
  logic       second_high;

  assign psfch_take    = psfch_valid & !entry_valid[1] & psfch_slot & (state != CONTROL_IDLE);
  assign no_more       = psfch_done & !psfch_valid;
  assign first_low     = entry_valid[0] & (entry_prb[0] == group_low_prb);
  assign first_high    = entry_valid[0] & (entry_prb[0] == group_high_prb);
  assign second_high   = entry_valid[1] & (entry_prb[1] == group_high_prb);
  assign entries_known = no_more | (entry_valid[0] & (!group_split | !first_low | entry_valid[1]));
  assign retire        = issue & symbol_psfch & ((group_split & first_low) | (group_advance & first_high));

  always_ff @(posedge clk) begin
    if (rst || slot_take) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
    end
    else if (retire) begin
      entry_valid[0] <= entry_valid[1] | psfch_take;
      entry_valid[1] <= 1'b0;
    end
    else if (psfch_take) begin
      entry_valid[0] <= 1'b1;
      entry_valid[1] <= entry_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      entry_prb[0]   <= entry_valid[1] ? entry_prb[1] : psfch_prb;
      entry_group[0] <= entry_valid[1] ? entry_group[1] : psfch_group;
      entry_shift[0] <= entry_valid[1] ? entry_shift[1] : psfch_shift;
    end
    else if (psfch_take && !entry_valid[0]) begin
      entry_prb[0]   <= psfch_prb;
      entry_group[0] <= psfch_group;
      entry_shift[0] <= psfch_shift;
    end
    if (psfch_take && entry_valid[0] && !retire) begin
      entry_prb[1]   <= psfch_prb;
      entry_group[1] <= psfch_group;
      entry_shift[1] <= psfch_shift;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic [1:0] pscch_bits;
  logic [3:0] pssch_bits;

  assign issue = group_valid & (symbol_psfch ? entries_known : fits);

  sltx_gold_sequence #(.STEP(2)) u_pscch_gold (
    .clk     (clk),
    .load    (gold_load),
    .seed    (pscch_seed),
    .nudge   (gold_nudge),
    .advance (issue),
    .bits    (pscch_bits)
  );

  // For an odd N_PRB the first group starts two subcarriers below k = 0, so
  // the PSSCH generator stays at c(-2) there.
  sltx_gold_sequence #(.STEP(4)) u_pssch_gold (
    .clk     (clk),
    .load    (gold_load),
    .seed    (pssch_seed),
    .nudge   (gold_nudge & !odd),
    .advance (issue),
    .bits    (pssch_bits)
  );

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  // Stage 1: chunk, DMRS bits and PSFCH lanes
  logic        stage1_valid;
  logic        stage1_last;
  logic [8:0]  stage1_group;
  logic [2:0]  stage1_kind [4];
  logic [19:0] stage1_offset;
  logic [7:0]  stage1_order;
  logic [1:0]  stage1_pscch_bits;
  logic [3:0]  stage1_pssch_bits;
  logic [19:0] stage1_sequence_group;
  logic [15:0] stage1_sequence_shift;
  logic [5:0]  stage1_sequence_pair;
  logic [15:0] stage1_sequence_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end
    else begin
      stage1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage1_last       <= group_last;
      stage1_group      <= group_number;
      stage1_pscch_bits <= pscch_bits;
      stage1_pssch_bits <= pssch_bits;
      for (int lane = 0; lane < 4; lane++) begin
        logic in_low;
        logic use_second;
        logic matched;
        in_low     = group_split & (lane < 2);
        use_second = !in_low & !first_high & second_high;
        matched    = in_low ? first_low : (first_high | second_high);
        if (group_kind[lane] == RE_PSFCH) begin
          stage1_kind[lane] <= matched ? RE_PSFCH : RE_ZERO;
        end
        else begin
          stage1_kind[lane] <= group_kind[lane];
        end
        stage1_offset[5*lane +: 5]         <= group_offset[lane];
        stage1_order[2*lane +: 2]          <= (group_kind[lane] == RE_PSCCH_DATA) ? 2'd0 : mod_order;
        stage1_sequence_group[5*lane +: 5] <= use_second ? entry_group[1] : entry_group[0];
        stage1_sequence_shift[4*lane +: 4] <= use_second ? entry_shift[1] : entry_shift[0];
      end
      stage1_sequence_pair <= {group_pair[1], group_pair[0]};
    end
  end

  // Stage 2: lane bits, phases and DMRS signs
  logic         stage2_valid;
  logic         stage2_last;
  logic [8:0]   stage2_group;
  logic [2:0]   stage2_kind [4];
  logic [1:0]   stage2_dmrs [4];
  logic [127:0] modulated;
  logic [127:0] sequence_value;

  sltx_modulator u_modulator (
    .clk    (clk),
    .chunk  (chunk),
    .offset (stage1_offset),
    .order  (stage1_order),
    .value  (modulated)
  );

  assign stage1_sequence_index = {stage1_sequence_pair[5:3], 1'b1, stage1_sequence_pair[5:3], 1'b0,
                                  stage1_sequence_pair[2:0], 1'b1, stage1_sequence_pair[2:0], 1'b0};

  sltx_psfch_sequence u_psfch_sequence (
    .clk   (clk),
    .group (stage1_sequence_group),
    .shift (stage1_sequence_shift),
    .index (stage1_sequence_index),
    .value (sequence_value)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end
    else begin
      stage2_valid <= stage1_valid;
    end
  end

  // A data RE whose last bit lies in a beat after an early bits_last is
  // written as zero.
  always_ff @(posedge clk) begin
    stage2_last  <= stage1_last;
    stage2_group <= stage1_group;
    for (int lane = 0; lane < 4; lane++) begin
      logic data;
      data = (stage1_kind[lane] == RE_PSCCH_DATA) | (stage1_kind[lane] == RE_PSSCH_DATA);
      stage2_kind[lane] <= (data & lane_void[lane]) ? RE_ZERO : stage1_kind[lane];
      if (stage1_kind[lane] == RE_PSCCH_DMRS) begin
        stage2_dmrs[lane] <= stage1_pscch_bits;
      end
      else begin
        stage2_dmrs[lane] <= stage1_pssch_bits[2*lane[1] +: 2];
      end
    end
  end

  // Stage 3: group write
  logic write_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_group <= 9'd0;
      symbol_done <= 1'b0;
    end
    else begin
      write_valid <= stage2_valid;
      write_group <= stage2_group;
      symbol_done <= write_valid & write_last;
    end
  end

  always_ff @(posedge clk) begin
    write_last <= stage2_last;
    for (int lane = 0; lane < 4; lane++) begin
      case (stage2_kind[lane])
        RE_PSCCH_DATA, RE_PSSCH_DATA : begin
          write_data[32*lane +: 32] <= modulated[32*lane +: 32];
        end
        RE_PSCCH_DMRS, RE_PSSCH_DMRS : begin
          write_data[32*lane +: 16]      <= stage2_dmrs[lane][0] ? 16'd0 - DMRS_LEVEL : DMRS_LEVEL;
          write_data[32*lane + 16 +: 16] <= stage2_dmrs[lane][1] ? 16'd0 - DMRS_LEVEL : DMRS_LEVEL;
        end
        RE_PSFCH : begin
          write_data[32*lane +: 32] <= sequence_value[32*lane +: 32];
        end
        default : begin
          write_data[32*lane +: 32] <= 32'd0;
        end
      endcase
    end
  end

  // ==========================================================================
  // State to the intake and the clock gate
  // ==========================================================================

  assign drained = !walking & !pre_valid & !group_valid & !stage1_valid & !stage2_valid & !write_valid & !symbol_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_waiting <= 1'b0;
    end
    else begin
      map_waiting <= group_valid & !symbol_psfch & !fits;
    end
  end

  assign map_symbol  = symbol;
  assign map_started = walking;
  assign map_tail    = (state == CONTROL_IDLE) | malformed | (symbol >= 4'd13);
  assign map_active  = state != CONTROL_IDLE;

  assign busy = (state != CONTROL_IDLE) | !drained | queue_push | buffer_request;

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [8:0] written;
  logic       mapping;

  always_ff @(posedge clk) begin
    if (rst || walk_start) begin
      written <= 9'd0;
    end
    else if (write_valid) begin
      written <= written + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || symbol_done) begin
      mapping <= 1'b0;
    end
    else if (walk_start) begin
      mapping <= 1'b1;
    end
  end

  // Writes only inside a granted symbol, groups in order, whole span written
  assert property (@(posedge clk) disable iff (rst) !write_valid || mapping);
  assert property (@(posedge clk) disable iff (rst) !(write_valid && written != 9'd0) || write_group == first_group + written);
  assert property (@(posedge clk) disable iff (rst) !symbol_done || written == groups);

  // Coded bits: the symbol ends in its last beat, with nothing left over
  assert property (@(posedge clk) disable iff (rst) !(flush && !symbol_psfch) || end_seen);
  assert property (@(posedge clk) disable iff (rst) !(flush && !symbol_psfch) || !coded_valid);
  assert property (@(posedge clk) disable iff (rst) !walk_start || drained);

endmodule
