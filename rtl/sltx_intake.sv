// ============================================================================
// sltx_intake.sv  Descriptor and coded-bit intake of the SLTX core
// ============================================================================

module sltx_intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,

  // Encoder channels
  input  logic        desc_valid,
  input  logic        desc_last,
  input  logic [63:0] desc_data,
  output logic        desc_ready,
  input  logic        bits_valid,
  input  logic        bits_last,
  input  logic [63:0] bits_data,
  output logic        bits_ready,

  // Configuration snapshot
  input  logic        config_valid,
  input  logic [7:0]  config_prbs,
  input  logic [6:0]  config_subch_size,
  input  logic [15:0] config_pscch_id,
  input  logic [4:0]  config_out_shift,
  input  logic [4:0]  config_psfch_out_shift,

  // Status
  output logic [15:0] desc_error_count,
  output logic [15:0] bits_error_count,
  output logic        slot_open,

  // Slot context to the mapper
  output logic        slot_valid,
  input  logic        slot_take,
  output logic        slot_malformed,
  output logic [4:0]  slot_number,
  output logic [7:0]  slot_prbs,
  output logic [7:0]  slot_alloc_first,
  output logic [7:0]  slot_alloc_end,
  output logic [7:0]  slot_pscch_end,
  output logic        slot_pscch_3sym,
  output logic [13:0] slot_dmrs_mask,
  output logic [1:0]  slot_mod_order,
  output logic        slot_psfch,
  output logic [15:0] slot_pssch_id,
  output logic [15:0] slot_pscch_id,
  output logic [4:0]  slot_out_shift,
  output logic [4:0]  slot_psfch_out_shift,

  // Coded-bit beats to the mapper
  output logic        coded_valid,
  input  logic        coded_take,
  output logic [63:0] coded_data,
  output logic        coded_void,
  output logic        coded_end,

  // PSFCH entries to the mapper
  output logic        psfch_valid,
  input  logic        psfch_take,
  output logic [7:0]  psfch_prb,
  output logic [4:0]  psfch_group,
  output logic [3:0]  psfch_shift,
  output logic        psfch_done,

  // Mapper state
  input  logic [3:0]  map_symbol,
  input  logic        map_started,
  input  logic        map_waiting,
  input  logic        map_tail,
  input  logic        map_active
);

  // ==========================================================================
  // Skid buffers
  // ==========================================================================

  logic        desc_allow;
  logic        desc_head_valid;
  logic [64:0] desc_head;
  logic        desc_pop;
  logic [1:0]  desc_count;
  logic        bits_allow;
  logic        bits_head_valid;
  logic [64:0] bits_head;
  logic        bits_pop;
  logic [1:0]  bits_count;
  logic        bits_held_last;

  // The descriptor is taken one beat at a time, so one entry is enough.
  sltx_skid_buffer #(.WIDTH(65), .DEPTH(1)) u_desc_buffer (
    .clk       (clk),
    .rst       (rst),
    .rst_early (rst_early),
    .in_valid  (desc_valid),
    .in_ready  (desc_ready),
    .in_data   ({desc_last, desc_data}),
    .allow     (desc_allow),
    .out_valid (desc_head_valid),
    .out_data  (desc_head),
    .out_pop   (desc_pop),
    .count     (desc_count),
    .held_flag ()
  );

  sltx_skid_buffer #(.WIDTH(65), .DEPTH(2)) u_bits_buffer (
    .clk       (clk),
    .rst       (rst),
    .rst_early (rst_early),
    .in_valid  (bits_valid),
    .in_ready  (bits_ready),
    .in_data   ({bits_last, bits_data}),
    .allow     (bits_allow),
    .out_valid (bits_head_valid),
    .out_data  (bits_head),
    .out_pop   (bits_pop),
    .count     (bits_count),
    .held_flag (bits_held_last)
  );

  // Port valids, registered for the PSFCH deadlock escape
  logic desc_offered;
  logic bits_offered;

  always_ff @(posedge clk) begin
    desc_offered <= desc_valid;
    bits_offered <= bits_valid;
  end

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  typedef enum logic [2:0] {
    DESC_HEADER  = 3'd0,
    DESC_CHECK   = 3'd1,
    DESC_PRODUCT = 3'd2,
    DESC_DECIDE  = 3'd3,
    DESC_ENTRIES = 3'd4,
    DESC_ENTRY   = 3'd5,
    DESC_DISCARD = 3'd6
  } desc_state_t;

  desc_state_t desc_state;
  logic        header_load;
  logic [7:0]  snap_prbs;
  logic [6:0]  snap_subch;
  logic [15:0] snap_pscch_id;
  logic [4:0]  snap_out_shift;
  logic [4:0]  snap_psfch_out_shift;

  // The slot keeps the snapshot of the edge that accepts its header. Ready
  // is high for one cycle at a time, so the snapshot loads in every ready
  // cycle and the last load is the one of the accepting edge.
  assign header_load = desc_ready & (desc_state == DESC_HEADER);

  always_ff @(posedge clk) begin
    if (header_load) begin
      snap_prbs      <= config_prbs;
      snap_subch     <= config_subch_size;
      snap_pscch_id  <= config_pscch_id;
      snap_out_shift <= config_out_shift;
      snap_psfch_out_shift <= config_psfch_out_shift;
    end
  end

  // ==========================================================================
  // Header check
  // ==========================================================================

  // The header stays at the buffer head until it is decided.
  logic [56:0] header;
  logic        header_last;

  assign header      = desc_head[56:0];
  assign header_last = desc_head[64];

  // Fields
  logic [4:0]  field_slot;
  logic [4:0]  field_subch_start;
  logic [4:0]  field_subch_count;
  logic [2:0]  field_pscch_prbs;
  logic        field_pscch_3sym;
  logic [13:0] field_dmrs_mask;
  logic [1:0]  field_mod_order;
  logic        field_psfch;
  logic [4:0]  field_psfch_count;
  logic [15:0] field_pssch_id;

  assign field_slot        = header[4:0];
  assign field_subch_start = header[9:5];
  assign field_subch_count = header[14:10];
  assign field_pscch_prbs  = header[17:15];
  assign field_pscch_3sym  = header[18];
  assign field_dmrs_mask   = header[32:19];
  assign field_mod_order   = header[34:33];
  assign field_psfch       = header[35];
  assign field_psfch_count = header[40:36];
  assign field_pssch_id    = header[56:41];

  // First step: products and field ranges
  logic [4:0]  pscch_width;
  logic [5:0]  subch_stop;
  logic        subch_legal;
  logic        fields_bad;
  logic        config_bad;
  logic [7:0]  alloc_first;
  logic [12:0] alloc_end;
  logic [4:0]  check_width;
  logic        check_fields_bad;

  always_comb begin
    case (field_pscch_prbs)
      3'd0    : pscch_width = 5'd10;
      3'd1    : pscch_width = 5'd12;
      3'd2    : pscch_width = 5'd15;
      3'd3    : pscch_width = 5'd20;
      3'd4    : pscch_width = 5'd25;
      default : pscch_width = 5'd0;
    endcase
  end

  always_comb begin
    case (snap_subch)
      7'd10, 7'd12, 7'd15, 7'd20, 7'd25, 7'd50, 7'd75, 7'd100 : subch_legal = 1'b1;
      default                                                 : subch_legal = 1'b0;
    endcase
  end

  assign subch_stop = {1'b0, field_subch_start} + {1'b0, field_subch_count};
  assign config_bad = (snap_prbs == 8'd0) | (snap_prbs > 8'd133) | !subch_legal;
  assign fields_bad = (field_slot > 5'd19)
                    | (field_subch_count == 5'd0)
                    | (field_pscch_prbs > 3'd4)
                    | field_dmrs_mask[0]
                    | field_dmrs_mask[13]
                    | (field_psfch & (field_dmrs_mask[12:10] != 3'd0))
                    | (field_psfch_count > 5'd16)
                    | (!field_psfch & (field_psfch_count != 5'd0));

  // The products take two steps, split at bit 4 of SUBCH_SIZE.
  logic [7:0]  first_low;
  logic [3:0]  first_high;
  logic [9:0]  end_low;
  logic [8:0]  end_high;

  always_ff @(posedge clk) begin
    first_low        <= 8'(field_subch_start * snap_subch[3:0]);
    first_high       <= 4'(field_subch_start * snap_subch[6:4]);
    end_low          <= subch_stop * snap_subch[3:0];
    end_high         <= subch_stop * snap_subch[6:4];
    alloc_first      <= first_low + {first_high, 4'b0};
    alloc_end        <= {3'b0, end_low} + {end_high, 4'b0};
    check_width      <= pscch_width;
    check_fields_bad <= fields_bad | config_bad;
  end

  // Second step: bounds
  logic       malformed;
  logic [7:0] pscch_end;
  logic [7:0] alloc_prbs;
  logic [3:0] entry_beats;

  assign malformed   = check_fields_bad
                     | ({1'b0, alloc_end} > {6'b0, snap_prbs})
                     | ({2'b0, check_width} > snap_subch);
  assign pscch_end   = alloc_first + {3'b0, check_width};
  assign alloc_prbs  = alloc_end[7:0] - alloc_first;
  assign entry_beats = 4'((field_psfch_count + 5'd1) >> 1);

  // ==========================================================================
  // Descriptor sequence
  // ==========================================================================

  logic        header_ok;
  logic        entries_allowed;
  logic [4:0]  slot_width;
  logic [7:0]  slot_alloc_prbs;
  logic        bits_pending;
  logic        framer_take;
  logic [4:0]  entries_left;
  logic [3:0]  beats_left;
  logic [7:0]  previous_prb;
  logic        previous_valid;
  logic [1:0]  desc_errors;
  logic        store_clear;
  logic        store_write_low;
  logic        store_write_high;
  logic [16:0] store_low;
  logic [16:0] store_high;

  assign header_ok       = config_valid & map_tail & !slot_valid & !bits_pending;
  assign entries_allowed = (map_started & (map_symbol == 4'd12))
                         | (map_waiting & !bits_offered & desc_offered);
  assign store_clear     = desc_state == DESC_DECIDE;

  // One beat at a time: ready rises for one cycle only when the buffer is
  // empty and the beat before has been dealt with.
  always_comb begin
    desc_allow = 1'b0;
    if (!desc_ready && desc_count == 2'd0) begin
      case (desc_state)
        DESC_HEADER  : desc_allow = header_ok;
        DESC_ENTRIES : desc_allow = entries_allowed;
        DESC_DISCARD : desc_allow = 1'b1;
        default      : desc_allow = 1'b0;
      endcase
    end
  end

  assign desc_pop = desc_head_valid
                  & ((desc_state == DESC_DECIDE) | (desc_state == DESC_ENTRY) | (desc_state == DESC_DISCARD));

  // Entry checks, on the beat at the buffer head
  logic [64:0] entry_beat;
  logic [7:0]  low_prb;
  logic [4:0]  low_group;
  logic [3:0]  low_shift;
  logic        low_ack;
  logic [7:0]  high_prb;
  logic [4:0]  high_group;
  logic [3:0]  high_shift;
  logic        high_ack;
  logic        has_high;
  logic        low_ok;
  logic        high_ok;
  logic [7:0]  reference_prb;
  logic        reference_valid;
  logic [3:0]  low_cyclic;
  logic [3:0]  high_cyclic;
  logic        entries_end;

  assign entry_beat = desc_head;

  assign low_prb    = entry_beat[7:0];
  assign low_group  = entry_beat[12:8];
  assign low_shift  = entry_beat[16:13];
  assign low_ack    = entry_beat[17];
  assign high_prb   = entry_beat[39:32];
  assign high_group = entry_beat[44:40];
  assign high_shift = entry_beat[48:45];
  assign high_ack   = entry_beat[49];
  assign has_high   = entries_left >= 5'd2;

  assign low_ok = (low_prb < snap_prbs) & (low_group <= 5'd29) & (low_shift <= 4'd11)
                & (!previous_valid | (low_prb > previous_prb));

  assign reference_prb   = low_ok ? low_prb : previous_prb;
  assign reference_valid = low_ok | previous_valid;

  assign high_ok = has_high & (high_prb < snap_prbs) & (high_group <= 5'd29) & (high_shift <= 4'd11)
                 & (!reference_valid | (high_prb > reference_prb));

  // The HARQ bit moves the cyclic shift by half the sequence.
  assign low_cyclic  = (low_ack ? ((low_shift >= 4'd6) ? low_shift - 4'd6 : low_shift + 4'd6) : low_shift);
  assign high_cyclic = (high_ack ? ((high_shift >= 4'd6) ? high_shift - 4'd6 : high_shift + 4'd6) : high_shift);

  assign entries_end = (beats_left == 4'd1) | entry_beat[64];

  // Store writes, one cycle after the checks. The entries' end is marked in
  // the same cycle, so the mapper never sees the end ahead of an entry.
  logic store_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_write_low  <= 1'b0;
      store_write_high <= 1'b0;
      store_done       <= 1'b0;
    end
    else begin
      store_write_low  <= (desc_state == DESC_ENTRY) & low_ok;
      store_write_high <= (desc_state == DESC_ENTRY) & high_ok;
      store_done       <= (desc_state == DESC_ENTRY) & entries_end;
    end
  end

  always_ff @(posedge clk) begin
    store_low  <= {low_cyclic, low_group, low_prb};
    store_high <= {high_cyclic, high_group, high_prb};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_state       <= DESC_HEADER;
      slot_valid       <= 1'b0;
      bits_pending     <= 1'b0;
      psfch_done       <= 1'b0;
      entries_left     <= 5'd0;
      beats_left       <= 4'd0;
      previous_valid   <= 1'b0;
      desc_errors      <= 2'd0;
    end
    else begin
      desc_errors <= 2'd0;
      if (slot_take) begin
        slot_valid <= 1'b0;
      end
      if (framer_take) begin
        bits_pending <= 1'b0;
      end
      if (store_done) begin
        psfch_done <= 1'b1;
      end

      case (desc_state)
        DESC_HEADER : begin
          previous_valid <= 1'b0;
          if (desc_head_valid) begin
            desc_state <= DESC_CHECK;
          end
        end

        DESC_CHECK : begin
          desc_state <= DESC_PRODUCT;
        end

        DESC_PRODUCT : begin
          desc_state <= DESC_DECIDE;
        end

        DESC_DECIDE : begin
          slot_valid   <= 1'b1;
          bits_pending <= 1'b1;
          entries_left <= field_psfch_count;
          beats_left   <= entry_beats;
          psfch_done   <= 1'b0;
          if (malformed) begin
            desc_errors <= 2'd1;
            psfch_done  <= 1'b1;
            if (header_last) begin
              desc_state <= DESC_HEADER;
            end
            else begin
              desc_state <= DESC_DISCARD;
            end
          end
          else if (field_psfch_count == 5'd0) begin
            psfch_done <= 1'b1;
            if (!header_last) begin
              desc_errors <= 2'd1;
              desc_state  <= DESC_DISCARD;
            end
            else begin
              desc_state <= DESC_HEADER;
            end
          end
          else if (header_last) begin
            desc_errors <= 2'd1;
            psfch_done  <= 1'b1;
            desc_state  <= DESC_HEADER;
          end
          else begin
            desc_state <= DESC_ENTRIES;
          end
        end

        DESC_ENTRIES : begin
          if (desc_head_valid) begin
            desc_state <= DESC_ENTRY;
          end
        end

        DESC_ENTRY : begin
          entries_left <= entries_left - (has_high ? 5'd2 : 5'd1);
          beats_left   <= beats_left - 4'd1;
          if (high_ok) begin
            previous_prb   <= high_prb;
            previous_valid <= 1'b1;
          end
          else if (low_ok) begin
            previous_prb   <= low_prb;
            previous_valid <= 1'b1;
          end
          desc_errors <= {1'b0, !low_ok} + {1'b0, has_high & !high_ok};
          if (beats_left == 4'd1) begin
            if (!entry_beat[64]) begin
              desc_errors <= {1'b0, !low_ok} + {1'b0, has_high & !high_ok} + 2'd1;
              desc_state  <= DESC_DISCARD;
            end
            else begin
              desc_state <= DESC_HEADER;
            end
          end
          else if (entry_beat[64]) begin
            desc_errors <= {1'b0, !low_ok} + {1'b0, has_high & !high_ok} + 2'd1;
            desc_state  <= DESC_HEADER;
          end
          else begin
            desc_state <= DESC_ENTRIES;
          end
        end

        default : begin
          if (desc_head_valid && desc_head[64]) begin
            desc_state <= DESC_HEADER;
          end
        end
      endcase
    end
  end

  // Slot context, loaded once the header is decided
  always_ff @(posedge clk) begin
    if (desc_state == DESC_DECIDE) begin
      slot_malformed   <= malformed;
      slot_number      <= field_slot;
      slot_prbs        <= snap_prbs;
      slot_alloc_first <= alloc_first;
      slot_alloc_end   <= alloc_end[7:0];
      slot_pscch_end   <= pscch_end;
      slot_pscch_3sym  <= field_pscch_3sym;
      slot_dmrs_mask   <= field_dmrs_mask;
      slot_mod_order   <= field_mod_order;
      slot_psfch       <= field_psfch;
      slot_pssch_id    <= field_pssch_id;
      slot_pscch_id    <= snap_pscch_id;
      slot_out_shift   <= snap_out_shift;
      slot_psfch_out_shift <= snap_psfch_out_shift;
      slot_width       <= check_width;
      slot_alloc_prbs  <= alloc_prbs;
    end
  end

  // ==========================================================================
  // PSFCH entry store
  // ==========================================================================

  logic [16:0] store_head;

  sltx_entry_store #(.WIDTH(17)) u_entry_store (
    .clk        (clk),
    .rst        (rst),
    .clear      (store_clear),
    .write_low  (store_write_low),
    .low_entry  (store_low),
    .write_high (store_write_high),
    .high_entry (store_high),
    .head_valid (psfch_valid),
    .head_entry (store_head),
    .head_take  (psfch_take)
  );

  assign psfch_prb   = store_head[7:0];
  assign psfch_group = store_head[12:8];
  assign psfch_shift = store_head[16:13];

  // ==========================================================================
  // Coded bits
  // ==========================================================================

  logic       bits_error;
  logic       framer_busy;

  sltx_bit_framer u_bit_framer (
    .clk              (clk),
    .rst              (rst),
    .slot_valid       (bits_pending),
    .slot_take        (framer_take),
    .slot_malformed   (slot_malformed),
    .slot_mod_order   (slot_mod_order),
    .slot_pscch_width (slot_width),
    .slot_pscch_3sym  (slot_pscch_3sym),
    .slot_dmrs_mask   (slot_dmrs_mask),
    .slot_psfch       (slot_psfch),
    .slot_alloc_prbs  (slot_alloc_prbs),
    .buffer_valid     (bits_head_valid),
    .buffer_data      (bits_head),
    .buffer_count     (bits_count),
    .buffer_ready     (bits_ready),
    .buffer_held_last (bits_held_last),
    .buffer_pop       (bits_pop),
    .buffer_allow     (bits_allow),
    .map_started      (map_started),
    .map_symbol       (map_symbol),
    .coded_valid      (coded_valid),
    .coded_data       (coded_data),
    .coded_void       (coded_void),
    .coded_end        (coded_end),
    .coded_take       (coded_take),
    .error            (bits_error),
    .busy             (framer_busy)
  );

  // ==========================================================================
  // Counters and status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_error_count <= 16'd0;
      bits_error_count <= 16'd0;
    end
    else begin
      desc_error_count <= desc_error_count + {14'd0, desc_errors};
      bits_error_count <= bits_error_count + {15'd0, bits_error};
    end
  end

  assign slot_open = (desc_state != DESC_HEADER)
                   | (desc_count != 2'd0)
                   | slot_valid
                   | bits_pending
                   | framer_busy
                   | psfch_valid
                   | map_active;

  // Checks
  assert property (@(posedge clk) disable iff (rst) !slot_take || slot_valid);
  assert property (@(posedge clk) disable iff (rst) !(desc_state == DESC_DECIDE) || !slot_valid);

endmodule
