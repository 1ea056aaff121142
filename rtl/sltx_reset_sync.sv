// ============================================================================
// sltx_reset_sync.sv  Two-stage reset synchronizer with test bypass
// ============================================================================

module sltx_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst_early,
  output logic rst
);

  logic stage_early_n;
  logic stage_n;

  // Stages
  always_ff @(posedge clk) begin
    stage_early_n <= reset_n;
    stage_n       <= stage_early_n;
  end

  // Test bypass
  assign rst_early = test_mode ? !reset_n : !stage_early_n;
  assign rst       = test_mode ? !reset_n : !stage_n;

endmodule
