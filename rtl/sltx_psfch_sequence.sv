// ============================================================================
// sltx_psfch_sequence.sv  PSFCH low-PAPR sequence values, four lanes
// ============================================================================

module sltx_psfch_sequence
  import sltx_front_pkg::*;
(
  input  logic         clk,
  input  logic [19:0]  group,
  input  logic [15:0]  shift,
  input  logic [15:0]  index,
  output logic [127:0] value
);

  logic [4:0] phase [4];

  // Phase index, registered
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [5:0] sum;
      sum = {1'b0, psfch_base_phase(group[5*lane +: 5], index[4*lane +: 4])}
          + {1'b0, psfch_shift_phase(shift[4*lane +: 4], index[4*lane +: 4])};
      phase[lane] <= (sum >= 6'd24) ? 5'(sum - 6'd24) : sum[4:0];
    end
  end

  // Unit-circle points
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      value[32*lane +: 32] = phase_point(phase[lane]);
    end
  end

endmodule
