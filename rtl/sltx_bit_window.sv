// ============================================================================
// sltx_bit_window.sv  Two-beat coded-bit window and 32-bit extraction
// ============================================================================

module sltx_bit_window (
  input  logic        clk,
  input  logic        rst,

  // Beats from the intake
  input  logic        coded_valid,
  input  logic [63:0] coded_data,
  input  logic        coded_void,
  input  logic        coded_end,
  output logic        coded_take,

  // Group about to issue, and the one loaded behind it
  input  logic        enable,
  input  logic [5:0]  need,
  input  logic        next_load,
  input  logic [5:0]  next_need,
  input  logic [17:0] lane_end,
  output logic        fits,
  input  logic        issue,
  input  logic        flush,

  // Extracted group, registered at issue
  output logic [31:0] chunk,
  output logic [3:0]  lane_void,
  output logic        end_seen
);

  logic [63:0] word [2];
  logic [1:0]  word_valid;
  logic [1:0]  word_void;
  logic [5:0]  pointer;
  logic [6:0]  reach;
  logic        spill;

  // Room and consumption
  // reach holds pointer + need at all times. Its next value is picked from
  // sums formed ahead of the issue, which keeps the adder off the path from
  // issue back to the window registers.
  logic [6:0] reach_issue;
  logic [6:0] reach_load;
  logic [6:0] reach_issue_load;
  logic [6:0] reach_next;

  assign reach_issue      = {1'b0, reach[5:0]} + {1'b0, need};
  assign reach_load       = {1'b0, pointer} + {1'b0, next_need};
  assign reach_issue_load = {1'b0, reach[5:0]} + {1'b0, next_need};

  always_comb begin
    case ({flush, issue, next_load})
      3'b000  : reach_next = reach;
      3'b001  : reach_next = reach_load;
      3'b010  : reach_next = reach_issue;
      3'b011  : reach_next = reach_issue_load;
      3'b110  : reach_next = {1'b0, need};
      3'b111  : reach_next = {1'b0, next_need};
      default : reach_next = reach;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reach <= 7'd0;
    end
    else begin
      reach <= reach_next;
    end
  end

  assign fits       = (need == 6'd0) | word_valid[1] | (word_valid[0] & (reach <= 7'd64));
  assign spill      = issue & word_valid[0] & reach[6];
  assign coded_take = coded_valid & enable & !word_valid[1] & !flush;

  // Window
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      word_valid <= 2'b00;
      pointer    <= 6'd0;
    end
    else begin
      if (spill) begin
        word_valid[0] <= word_valid[1] | coded_take;
        word_valid[1] <= 1'b0;
      end
      else if (coded_take) begin
        word_valid[0] <= 1'b1;
        word_valid[1] <= word_valid[0];
      end
      if (issue) begin
        pointer <= reach[5:0];
      end
    end
  end

  // A beat taken while the current one empties goes straight to the front.
  always_ff @(posedge clk) begin
    if (spill) begin
      word[0]      <= word_valid[1] ? word[1] : coded_data;
      word_void[0] <= word_valid[1] ? word_void[1] : coded_void;
    end
    else if (coded_take && !word_valid[0]) begin
      word[0]      <= coded_data;
      word_void[0] <= coded_void;
    end
    if (coded_take && word_valid[0] && !spill) begin
      word[1]      <= coded_data;
      word_void[1] <= coded_void;
    end
  end

  // End flag of the last beat taken
  always_ff @(posedge clk) begin
    if (rst) begin
      end_seen <= 1'b0;
    end
    else if (coded_take) begin
      end_seen <= coded_end;
    end
  end

  // Extraction
  // The shift is the long path of the coded-bit stream, so the chunk is
  // registered here and split into lanes one stage later.
  logic [95:0] span;
  logic [7:0]  lane_reach [4];

  assign span = {word[1][31:0], word[0]};

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      lane_reach[lane] = {2'b0, pointer} + {2'b0, lane_end[6*lane +: 6]};
    end
    lane_reach[3] = {1'b0, reach};
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      chunk <= 32'(span >> pointer);
      for (int lane = 0; lane < 4; lane++) begin
        lane_void[lane] <= word_void[0] | (word_void[1] & (lane_reach[lane] > 8'd64));
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst) !issue || fits);
  assert property (@(posedge clk) disable iff (rst) reach == {1'b0, pointer} + {1'b0, need});
  assert property (@(posedge clk) disable iff (rst) !(word_valid[1] && !word_valid[0]));

endmodule
