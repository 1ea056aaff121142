// ============================================================================
// sltx_skid_buffer.sv  Input skid buffer with registered ready
// ============================================================================

module sltx_skid_buffer #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_early,

  // Port side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Core side
  input  logic             allow,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop,
  output logic [1:0]       count,
  output logic             held_flag
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic             write_index;
  logic             read_index;
  logic             push;
  logic [2:0]       committed;

  assign push = in_valid & in_ready;

  // Storage
  // The entry under the write pointer is free whenever ready is high, so it
  // loads the pins in every such cycle and in_valid stays off the enable of
  // the wide register.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (in_ready && write_index == i[0]) begin
        entry[i] <= in_data;
      end
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 1'b0;
      read_index  <= 1'b0;
      count       <= 2'd0;
    end
    else begin
      if (push && DEPTH == 2) begin
        write_index <= !write_index;
      end
      if (out_pop && DEPTH == 2) begin
        read_index <= !read_index;
      end
      count <= count + {1'b0, push} - {1'b0, out_pop};
    end
  end

  // Ready
  // The next ready counts a beat as taken whenever ready is high now, so it
  // never depends on in_valid. The early reset stage drops it in the first
  // cycle of a core reset.
  assign committed = {1'b0, count} + {2'b0, in_ready} - {2'b0, out_pop};

  always_ff @(posedge clk) begin
    in_ready <= !(rst | rst_early) & allow & (committed < 3'(DEPTH));
  end

  // Head and held flags
  assign out_valid = count != 2'd0;
  assign out_data  = entry[read_index];

  always_comb begin
    held_flag = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (count == 2'd2 || (count == 2'd1 && read_index == i[0])) begin
        held_flag = held_flag | entry[i][WIDTH-1];
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst) !out_pop || out_valid);
  assert property (@(posedge clk) disable iff (rst) !in_ready || count < 2'(DEPTH));

endmodule
