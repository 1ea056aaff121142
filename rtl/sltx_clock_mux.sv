// ============================================================================
// sltx_clock_mux.sv  Test clock mux of the APB domain
// ============================================================================

module sltx_clock_mux (
  input  logic clk,
  input  logic pclk,
  input  logic test_mode,
  output logic mux_clk
);

  logic test_mode_n;

  // The kit has no MUX2 cell, so the mux is an AO22 with an inverted select.
  // Both cells are instantiated to give the constraints fixed pin names.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (pclk),
    .B2 (test_mode_n),
    .Y  (mux_clk)
  );

endmodule
