// ============================================================================
// sltx_sync_bit.sv  Two-stage synchronizer for one bit
// ============================================================================

module sltx_sync_bit (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage;

  // The stages carry no reset, so that they follow their source through
  // either domain's reset and never show a value the source did not have.
  always_ff @(posedge clk) begin
    stage    <= data_in;
    data_out <= stage;
  end

endmodule
