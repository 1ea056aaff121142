// ============================================================================
// sltx_reset_sync.sv  Three-stage reset synchronizer with test bypass
// ============================================================================

// The first stage takes the asynchronous pin and drives only the second. The
// second stage gives the early reset term, one cycle ahead of the reset, for
// the ready outputs, pready and the clock-gate enables; the third gives the
// reset. No logic reads the first stage, so a metastable value there has a
// whole cycle to settle (run 007 found the early term on the first stage).
module sltx_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst_early,
  output logic rst
);

  logic stage_first_n;
  logic stage_early_n;
  logic stage_n;

  // Stages
  always_ff @(posedge clk) begin
    stage_first_n <= reset_n;
    stage_early_n <= stage_first_n;
    stage_n       <= stage_early_n;
  end

  // Test bypass
  assign rst_early = test_mode ? !reset_n : !stage_early_n;
  assign rst       = test_mode ? !reset_n : !stage_n;

endmodule
