// ============================================================================
// sltx_modulator.sv  QPSK to 256QAM modulator, four REs a cycle
// ============================================================================

module sltx_modulator
  import sltx_front_pkg::*;
(
  input  logic         clk,
  input  logic [31:0]  chunk,
  input  logic [19:0]  offset,
  input  logic [7:0]   order,
  output logic [127:0] value
);

  logic [7:0] re_bits  [4];
  logic [1:0] re_order [4];

  // Lane bits, registered
  // Each lane takes eight bits from its offset in the chunk. Orders below
  // 256QAM leave the upper ones unused.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      re_bits[lane]  <= 8'(chunk >> offset[5*lane +: 5]);
      re_order[lane] <= order[2*lane +: 2];
    end
  end

  // Axis values, I from the even bits and Q from the odd ones
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      value[32*lane +: 16]      = qam_axis(re_order[lane], {re_bits[lane][6], re_bits[lane][4], re_bits[lane][2], re_bits[lane][0]});
      value[32*lane + 16 +: 16] = qam_axis(re_order[lane], {re_bits[lane][7], re_bits[lane][5], re_bits[lane][3], re_bits[lane][1]});
    end
  end

endmodule
