// ============================================================================
// fakeram_256x64.v  Grid SRAM model with replacing writes
// ============================================================================

module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:255];

  // The kit's model ORs a write into the old word. This one replaces it, and
  // like the kit's it returns the old word on a write and X without enable.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 64'bx;
    end
  end

endmodule
