// ============================================================================
// sltx_skid_buffer.sv  Two-beat input buffer with registered ready
// ============================================================================

module sltx_skid_buffer #(
  parameter int WIDTH = 65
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

  logic [WIDTH-1:0] entry [2];
  logic             write_index;
  logic             read_index;
  logic             push;
  logic [2:0]       committed;

  assign push = in_valid & in_ready;

  // Storage
  // The port pins reach the entries only through the write enable, so the
  // input delay budget sees one flop and its enable.
  always_ff @(posedge clk) begin
    if (push && !write_index) begin
      entry[0] <= in_data;
    end
    if (push && write_index) begin
      entry[1] <= in_data;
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
      if (push) begin
        write_index <= !write_index;
      end
      if (out_pop) begin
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
    in_ready <= !(rst | rst_early) & allow & (committed <= 3'd1);
  end

  // Head and held flags
  assign out_valid = count != 2'd0;
  assign out_data  = entry[read_index];

  always_comb begin
    held_flag = 1'b0;
    if (count == 2'd2) begin
      held_flag = entry[0][WIDTH-1] | entry[1][WIDTH-1];
    end
    else if (count == 2'd1) begin
      held_flag = entry[read_index][WIDTH-1];
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst) !out_pop || out_valid);
  assert property (@(posedge clk) disable iff (rst) !push || count != 2'd2 || out_pop);

endmodule
