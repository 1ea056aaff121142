// ============================================================================
// clamp.v  Clamp of the FIFO head's beat, mapped by hand for depth
// ============================================================================

// The taps are the lanes' saturation selects, which arrive late in the
// cycle. A port named _n takes the inverted select, which is the only one
// that the netlist holds for that lane. Three gate levels reach the D pins:
// NOR3 and AND3/AND4 over lanes that lie side by side, an AND5 that gives
// the beat's clamp inverted, and an AOI22 that merges it with the early
// terms of sltx_eco2_patch:
//   d_skid_clamp = fifo_read & head_clamp | skid_clamp & !fifo_read
//   d_fe_clamp   = head_clamp & !fe_take_n | !fe_keep_n
module sltx_eco2_clamp (
  input  wire clamp_high_0,
  input  wire clamp_high_1,
  input  wire clamp_high_2,
  input  wire clamp_high_3,
  input  wire clamp_high_4,
  input  wire clamp_high_5,
  input  wire clamp_high_6,
  input  wire clamp_high_7,
  input  wire clamp_low_0_n,
  input  wire clamp_low_1_n,
  input  wire clamp_low_2_n,
  input  wire clamp_low_3_n,
  input  wire clamp_low_4_n,
  input  wire clamp_low_5_n,
  input  wire clamp_low_6,
  input  wire clamp_low_7_n,
  input  wire fifo_read_n,
  input  wire skid_keep_n,
  input  wire fe_take_n,
  input  wire fe_keep_n,
  output wire d_skid_clamp,
  output wire d_fe_clamp
);

  wire high_654_n, low_6_high_73_n, high_210_n, low_547, low_3210, head_clamp_n;

  // Lanes lie up the west edge in the order 6, 5, 4, 7, 3, 2, 1, 0
  NOR3  u_high_654  (.A(clamp_high_6), .B(clamp_high_5), .C(clamp_high_4), .Y(high_654_n));
  NOR3  u_mixed_673 (.A(clamp_low_6), .B(clamp_high_7), .C(clamp_high_3), .Y(low_6_high_73_n));
  NOR3  u_high_210  (.A(clamp_high_2), .B(clamp_high_1), .C(clamp_high_0), .Y(high_210_n));
  AND3  u_low_547   (.A(clamp_low_5_n), .B(clamp_low_4_n), .C(clamp_low_7_n), .Y(low_547));
  AND4  u_low_3210  (.A(clamp_low_3_n), .B(clamp_low_2_n), .C(clamp_low_1_n), .D(clamp_low_0_n), .Y(low_3210));
  AND5  u_head      (.A(high_654_n), .B(low_6_high_73_n), .C(high_210_n), .D(low_547), .E(low_3210),
                     .Y(head_clamp_n));

  AOI22 u_skid      (.A(head_clamp_n), .B(skid_keep_n), .C(fifo_read_n), .D(skid_keep_n), .Y(d_skid_clamp));
  AOI22 u_fe        (.A(head_clamp_n), .B(fe_keep_n), .C(fe_take_n), .D(fe_keep_n), .Y(d_fe_clamp));

endmodule
