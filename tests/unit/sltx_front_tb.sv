// ============================================================================
// sltx_front_tb.sv  Intake and mapper against the reference model
// ============================================================================

`timescale 1ns / 1ps

module sltx_front_tb;

  localparam int MAX_BEATS  = 1 << 16;
  localparam int MAX_WRITES = 1 << 18;
  localparam int MAX_QUEUE  = 1 << 12;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string        vectors;
  int           seed;
  int           gap;
  int           bits_after_desc;
  logic [31:0]  counts [9];
  logic [63:0]  cfg [MAX_QUEUE];
  logic [64:0]  desc_beats [MAX_BEATS];
  logic [64:0]  bits_beats [MAX_BEATS];
  logic [136:0] writes [MAX_WRITES];
  logic [23:0]  queue [MAX_QUEUE];
  logic [31:0]  symbols [MAX_QUEUE];
  logic [63:0]  bounds [MAX_QUEUE];

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "FAIL no +vectors=DIR");
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gap=%d", gap)) gap = 3;
    bits_after_desc = $test$plusargs("bits_after_desc");
    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/cfg.hex"}, cfg);
    $readmemh({vectors, "/desc.hex"}, desc_beats);
    $readmemh({vectors, "/bits.hex"}, bits_beats);
    $readmemh({vectors, "/writes.hex"}, writes);
    $readmemh({vectors, "/queue.hex"}, queue);
    $readmemh({vectors, "/symbols.hex"}, symbols);
    $readmemh({vectors, "/bounds.hex"}, bounds);
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst;
  logic         rst_early;
  logic         desc_valid;
  logic         desc_last;
  logic [63:0]  desc_data;
  logic         desc_ready;
  logic         bits_valid;
  logic         bits_last;
  logic [63:0]  bits_data;
  logic         bits_ready;
  logic         config_valid;
  logic [7:0]   config_prbs;
  logic [6:0]   config_subch_size;
  logic [15:0]  config_pscch_id;
  logic [4:0]   config_out_shift;
  logic [15:0]  desc_error_count;
  logic [15:0]  bits_error_count;
  logic         slot_open;

  logic         slot_valid;
  logic         slot_take;
  logic         slot_malformed;
  logic [4:0]   slot_number;
  logic [7:0]   slot_prbs;
  logic [7:0]   slot_alloc_first;
  logic [7:0]   slot_alloc_end;
  logic [7:0]   slot_pscch_end;
  logic         slot_pscch_3sym;
  logic [13:0]  slot_dmrs_mask;
  logic [1:0]   slot_mod_order;
  logic         slot_psfch;
  logic [15:0]  slot_pssch_id;
  logic [15:0]  slot_pscch_id;
  logic [4:0]   slot_out_shift;
  logic         coded_valid;
  logic         coded_take;
  logic [63:0]  coded_data;
  logic         coded_void;
  logic         coded_end;
  logic         psfch_valid;
  logic         psfch_take;
  logic [7:0]   psfch_prb;
  logic [4:0]   psfch_group;
  logic [3:0]   psfch_shift;
  logic         psfch_done;
  logic [3:0]   map_symbol;
  logic         map_started;
  logic         map_waiting;
  logic         map_tail;
  logic         map_active;

  logic         buffer_request;
  logic         buffer_grant;
  logic         grant_buffer;
  logic         write_valid;
  logic [8:0]   write_group;
  logic [127:0] write_data;
  logic         symbol_done;
  logic [7:0]   symbol_prbs;
  logic         queue_push;
  logic         queue_ready;
  logic [3:0]   queue_symbol;
  logic [1:0]   queue_kind;
  logic         queue_buffer;
  logic         queue_release;
  logic         queue_long_prefix;
  logic [4:0]   queue_out_shift;
  logic         busy;

  // Mapper clock, gated as in the core
  logic gate_enable;
  logic gate_latch;
  logic mapper_clk;

  assign gate_enable = busy | slot_open | rst;

  always_latch begin
    if (!clk) gate_latch = gate_enable;
  end

  assign mapper_clk = clk & gate_latch;

  always #0.452 clk = !clk;

  sltx_intake u_intake (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .desc_valid        (desc_valid),
    .desc_last         (desc_last),
    .desc_data         (desc_data),
    .desc_ready        (desc_ready),
    .bits_valid        (bits_valid),
    .bits_last         (bits_last),
    .bits_data         (bits_data),
    .bits_ready        (bits_ready),
    .config_valid      (config_valid),
    .config_prbs       (config_prbs),
    .config_subch_size (config_subch_size),
    .config_pscch_id   (config_pscch_id),
    .config_out_shift  (config_out_shift),
    .desc_error_count  (desc_error_count),
    .bits_error_count  (bits_error_count),
    .slot_open         (slot_open),
    .slot_valid        (slot_valid),
    .slot_take         (slot_take),
    .slot_malformed    (slot_malformed),
    .slot_number       (slot_number),
    .slot_prbs         (slot_prbs),
    .slot_alloc_first  (slot_alloc_first),
    .slot_alloc_end    (slot_alloc_end),
    .slot_pscch_end    (slot_pscch_end),
    .slot_pscch_3sym   (slot_pscch_3sym),
    .slot_dmrs_mask    (slot_dmrs_mask),
    .slot_mod_order    (slot_mod_order),
    .slot_psfch        (slot_psfch),
    .slot_pssch_id     (slot_pssch_id),
    .slot_pscch_id     (slot_pscch_id),
    .slot_out_shift    (slot_out_shift),
    .coded_valid       (coded_valid),
    .coded_take        (coded_take),
    .coded_data        (coded_data),
    .coded_void        (coded_void),
    .coded_end         (coded_end),
    .psfch_valid       (psfch_valid),
    .psfch_take        (psfch_take),
    .psfch_prb         (psfch_prb),
    .psfch_group       (psfch_group),
    .psfch_shift       (psfch_shift),
    .psfch_done        (psfch_done),
    .map_symbol        (map_symbol),
    .map_started       (map_started),
    .map_waiting       (map_waiting),
    .map_tail          (map_tail),
    .map_active        (map_active)
  );

  sltx_mapper u_mapper (
    .clk               (mapper_clk),
    .rst               (rst),
    .slot_valid        (slot_valid),
    .slot_take         (slot_take),
    .slot_malformed    (slot_malformed),
    .slot_number       (slot_number),
    .slot_prbs         (slot_prbs),
    .slot_alloc_first  (slot_alloc_first),
    .slot_alloc_end    (slot_alloc_end),
    .slot_pscch_end    (slot_pscch_end),
    .slot_pscch_3sym   (slot_pscch_3sym),
    .slot_dmrs_mask    (slot_dmrs_mask),
    .slot_mod_order    (slot_mod_order),
    .slot_psfch        (slot_psfch),
    .slot_pssch_id     (slot_pssch_id),
    .slot_pscch_id     (slot_pscch_id),
    .slot_out_shift    (slot_out_shift),
    .coded_valid       (coded_valid),
    .coded_take        (coded_take),
    .coded_data        (coded_data),
    .coded_void        (coded_void),
    .coded_end         (coded_end),
    .psfch_valid       (psfch_valid),
    .psfch_take        (psfch_take),
    .psfch_prb         (psfch_prb),
    .psfch_group       (psfch_group),
    .psfch_shift       (psfch_shift),
    .psfch_done        (psfch_done),
    .map_symbol        (map_symbol),
    .map_started       (map_started),
    .map_waiting       (map_waiting),
    .map_tail          (map_tail),
    .map_active        (map_active),
    .buffer_request    (buffer_request),
    .buffer_grant      (buffer_grant),
    .grant_buffer      (grant_buffer),
    .write_valid       (write_valid),
    .write_group       (write_group),
    .write_data        (write_data),
    .symbol_done       (symbol_done),
    .symbol_prbs       (symbol_prbs),
    .queue_push        (queue_push),
    .queue_ready       (queue_ready),
    .queue_symbol      (queue_symbol),
    .queue_kind        (queue_kind),
    .queue_buffer      (queue_buffer),
    .queue_release     (queue_release),
    .queue_long_prefix (queue_long_prefix),
    .queue_out_shift   (queue_out_shift),
    .busy              (busy)
  );

  // ==========================================================================
  // Reset and configuration
  // ==========================================================================

  logic [14:0] carrier_register;
  logic [15:0] pscch_register;
  logic [4:0]  output_register;
  int          cfg_index;
  int          failures;
  int          cycle;
  int          reset_at;
  int          resets;

  // Reset as the synchronizer gives it: the early stage leads by one cycle
  // at both ends. Changes are made at the falling edge.
  task automatic core_reset();
    @(negedge clk);
    rst_early = 1'b1;
    @(negedge clk);
    rst          = 1'b1;
    config_valid = 1'b0;
    repeat (15) @(negedge clk);
    rst_early = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    repeat (6) @(negedge clk);
    config_valid = 1'b1;
  endtask

  initial begin
    rst               = 1'b1;
    rst_early         = 1'b1;
    config_valid      = 1'b0;
    config_prbs       = 8'd133;
    config_subch_size = 7'd10;
    config_pscch_id   = 16'd0;
    config_out_shift  = 5'd5;
    resets            = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    core_reset();
    if (reset_at != 0) begin
      repeat (reset_at) @(negedge clk);
      resets = 1;
      core_reset();
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Encoder
  // ==========================================================================

  int desc_index;
  int bits_index;
  int desc_slot;
  int bits_slot;
  int desc_wait;
  int bits_wait;
  int desc_next;
  int desc_next_slot;
  int bits_next;
  int bits_next_slot;
  logic [14:0] carrier;
  logic [15:0] pscch;
  logic [4:0]  shift;

  // The committed set changes just before the header that follows it in the
  // vectors is offered.
  always @(posedge clk) begin
    if (rst) begin
      desc_valid       <= 1'b0;
      desc_index       <= 0;
      desc_slot        <= 0;
      desc_wait        <= 0;
      cfg_index         = 0;
      carrier_register <= 15'h0A85;
      pscch_register   <= 16'd0;
      output_register  <= 5'd5;
    end
    else begin
      desc_next = desc_index;
      desc_next_slot = desc_slot;
      if (desc_valid && desc_ready) begin
        desc_next++;
        while (desc_next_slot < counts[6] && bounds[desc_next_slot][63:32] <= desc_next) desc_next_slot++;
        desc_valid <= 1'b0;
      end
      if ((!desc_valid || desc_ready) && desc_next < counts[1]) begin
        if (desc_wait == 0) begin
          carrier = carrier_register;
          pscch   = pscch_register;
          shift   = output_register;
          while (cfg_index < counts[0] && cfg[cfg_index][63:44] <= desc_next[19:0]) begin
            case (cfg[cfg_index][43:32])
              12'h004 : carrier = cfg[cfg_index][14:0];
              12'h008 : pscch   = cfg[cfg_index][15:0];
              12'h00C : shift   = cfg[cfg_index][4:0];
              12'h010 : begin
                config_prbs       <= carrier[7:0];
                config_subch_size <= carrier[14:8];
                config_pscch_id   <= pscch;
                config_out_shift  <= shift;
              end
              default : ;
            endcase
            cfg_index++;
          end
          carrier_register <= carrier;
          pscch_register   <= pscch;
          output_register  <= shift;
          desc_valid       <= 1'b1;
          desc_last        <= desc_beats[desc_next][64];
          desc_data        <= desc_beats[desc_next][63:0];
          desc_wait        <= $urandom_range(gap, 0);
        end
        else begin
          desc_wait <= desc_wait - 1;
        end
      end
      desc_index <= desc_next;
      desc_slot  <= desc_next_slot;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      bits_valid <= 1'b0;
      bits_index <= 0;
      bits_slot  <= 0;
      bits_wait  <= 0;
    end
    else begin
      bits_next = bits_index;
      bits_next_slot = bits_slot;
      if (bits_valid && bits_ready) begin
        bits_next++;
        bits_valid <= 1'b0;
      end
      while (bits_next_slot < counts[6] && bounds[bits_next_slot][31:0] <= bits_next) bits_next_slot++;
      if ((!bits_valid || bits_ready) && bits_next < counts[2] && !(bits_after_desc && desc_slot <= bits_next_slot && desc_index < counts[1])) begin
        if (bits_wait == 0) begin
          bits_valid <= 1'b1;
          bits_last  <= bits_beats[bits_next][64];
          bits_data  <= bits_beats[bits_next][63:0];
          bits_wait  <= $urandom_range(gap, 0);
        end
        else begin
          bits_wait <= bits_wait - 1;
        end
      end
      bits_index <= bits_next;
      bits_slot  <= bits_next_slot;
    end
  end

  // ==========================================================================
  // Grid controller and readout queue
  // ==========================================================================

  int grant_wait;

  always @(posedge clk) begin
    if (rst) begin
      buffer_grant <= 1'b0;
      grant_buffer <= 1'b1;
      grant_wait   <= 0;
      queue_ready  <= 1'b0;
    end
    else begin
      buffer_grant <= 1'b0;
      queue_ready  <= ($urandom_range(3, 0) != 0);
      if (buffer_request && !buffer_grant) begin
        if (grant_wait == 0) begin
          buffer_grant <= 1'b1;
          grant_buffer <= !grant_buffer;
          grant_wait   <= $urandom_range(gap * 20, 0);
        end
        else begin
          grant_wait <= grant_wait - 1;
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int write_index;
  int queue_index;
  int symbol_index;
  int symbol_writes;
  int grant_cycle;
  int map_cycles;
  int last_beat_cycle;
  int tail_cycles;

  initial failures = 0;

  // Internal outputs clear at the first reset edge, one cycle after the
  // ready outputs.
  logic rst_seen;

  always @(posedge clk) begin
    rst_seen <= rst;
  end

  always @(posedge clk) begin
    if (rst) begin
      write_index     <= 0;
      queue_index     <= 0;
      symbol_index    <= 0;
      symbol_writes   <= 0;
      map_cycles      <= 0;
      tail_cycles     <= 0;
      if (desc_ready || bits_ready) begin
        $display("FAIL ready high in reset at cycle %0d", cycle);
        failures++;
      end
      if (rst_seen && (write_valid || queue_push || symbol_done || buffer_request)) begin
        $display("FAIL mapper output active in reset at cycle %0d", cycle);
        failures++;
      end
    end
    else begin
      // Four-state check of the control outputs
      if ((^{desc_ready, bits_ready, slot_open, slot_valid, desc_error_count, bits_error_count, coded_valid,
             psfch_valid, psfch_done, buffer_request, write_valid, symbol_done, queue_push, busy, map_symbol,
             map_started, map_waiting, map_tail, map_active}) === 1'bx) begin
        if (failures < 5) begin
          $display("FAIL unknown control output at cycle %0d", cycle);
        end
        failures++;
      end

      // Symbol timing
      if (buffer_grant) begin
        grant_cycle <= cycle;
      end
      if (bits_valid && bits_ready && u_intake.u_bit_framer.state == 2'd2) begin
        last_beat_cycle <= cycle;
      end

      if (write_valid) begin
        if (write_index >= counts[3]) begin
          $display("FAIL write %0d beyond the expected %0d", write_index, counts[3]);
          failures++;
        end
        else if ({write_group, write_data} !== writes[write_index]) begin
          if (failures < 10) begin
            $display("FAIL write %0d group %03x data %032x, expected group %03x data %032x", write_index,
                     write_group, write_data, writes[write_index][136:128], writes[write_index][127:0]);
          end
          failures++;
        end
        write_index   <= write_index + 1;
        symbol_writes <= symbol_writes + 1;
      end

      if (symbol_done) begin
        if (symbol_index >= counts[5]) begin
          $display("FAIL symbol %0d beyond the expected %0d", symbol_index, counts[5]);
          failures++;
        end
        else if (symbol_writes != symbols[symbol_index][15:0] || symbol_prbs != symbols[symbol_index][23:16]) begin
          $display("FAIL symbol %0d with %0d groups and %0d PRBs, expected %0d and %0d", symbol_index, symbol_writes,
                   symbol_prbs, symbols[symbol_index][15:0], symbols[symbol_index][23:16]);
          failures++;
        end
        if (cycle - grant_cycle > map_cycles) begin
          map_cycles <= cycle - grant_cycle;
        end
        if (cycle - last_beat_cycle > tail_cycles && last_beat_cycle > grant_cycle) begin
          tail_cycles <= cycle - last_beat_cycle;
        end
        symbol_index  <= symbol_index + 1;
        symbol_writes <= 0;
      end

      if (queue_push && queue_ready) begin
        if (queue_index >= counts[4]) begin
          $display("FAIL queue entry %0d beyond the expected %0d", queue_index, counts[4]);
          failures++;
        end
        else if (queue_symbol !== queue[queue_index][23:20] || {2'b0, queue_kind} !== queue[queue_index][19:16]
                 || {3'b0, queue_release} !== queue[queue_index][15:12]
                 || {3'b0, queue_long_prefix} !== queue[queue_index][11:8]
                 || {3'b0, queue_out_shift} !== queue[queue_index][7:0]
                 || (queue_kind != 2'd2 && queue_buffer !== grant_buffer)) begin
          $display("FAIL queue entry %0d symbol %0d kind %0d release %0d long %0d shift %0d buffer %0d, expected %06x",
                   queue_index, queue_symbol, queue_kind, queue_release, queue_long_prefix, queue_out_shift,
                   queue_buffer, queue[queue_index]);
          failures++;
        end
        queue_index <= queue_index + 1;
      end
    end
  end

  initial begin
    @(negedge rst);
    if (reset_at != 0) begin
      wait (resets == 1);
      @(negedge rst);
    end
    fork
      begin
        wait (write_index >= counts[3] && queue_index >= counts[4] && desc_index >= counts[1] && bits_index >= counts[2]);
        repeat (200) @(posedge clk);
      end
      begin
        repeat (2000000) @(posedge clk);
        $display("FAIL time-out: %0d of %0d writes, %0d of %0d queue entries, %0d of %0d descriptor beats, %0d of %0d bit beats",
                 write_index, counts[3], queue_index, counts[4], desc_index, counts[1], bits_index, counts[2]);
        failures++;
      end
    join_any
    if (desc_error_count != counts[7][15:0] || bits_error_count != counts[8][15:0]) begin
      $display("FAIL error counts %0d and %0d, expected %0d and %0d", desc_error_count, bits_error_count,
               counts[7], counts[8]);
      failures++;
    end
    if (busy || slot_open) begin
      $display("FAIL mapper busy or slot open at the end");
      failures++;
    end
    $display("FIGURE map_cycles %0d", map_cycles);
    $display("FIGURE last_beat_to_done %0d", tail_cycles);
    if (failures == 0) begin
      $display("PASS %s: %0d groups, %0d symbols, %0d queue entries in %0d cycles", vectors, write_index,
               symbol_index, queue_index, cycle);
    end
    else begin
      $display("FAIL %s: %0d failures", vectors, failures);
    end
    $finish;
  end

endmodule
