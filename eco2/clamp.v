// ============================================================================
// clamp.v  Clamp of the FIFO head's beat, mapped by hand for depth
// ============================================================================

// The taps are the lanes' saturation selects, which arrive late in the
// cycle, lane 3's last. A port named _n takes the inverted select, which is
// the only one that the netlist holds for that lane. NOR3 and AND3/AND4
// gates over lanes that lie side by side and an AND5 give the beat's clamp
// inverted, and one AOI22 merges it into each D pin. The output load
// arrives late too (fe_ready), so the terms that it enters are made beside
// the tree, in both of its polarities:
//   d_skid_clamp = fifo_read & head_clamp | skid_clamp & !fifo_read
//   d_fe_clamp   = output_load & fe_head & head_clamp | keep
//   keep         = output_load & fe_skid | !output_load & fe_hold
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
  input  wire output_load,
  input  wire output_load_n,
  input  wire fifo_read_n,
  input  wire skid_keep_n,
  input  wire fe_skid,
  input  wire fe_head,
  input  wire fe_hold,
  output wire d_skid_clamp,
  output wire d_fe_clamp
);

  wire low_6_high_65_n, high_473_n, high_210_n, low_547, low_3210, head_clamp_n;
  wire keep_n, take_n;

  // Lanes lie up the west edge in the order 6, 5, 4, 7, 3, 2, 1, 0
  NOR3  u_lanes_65  (.A(clamp_low_6), .B(clamp_high_6), .C(clamp_high_5), .Y(low_6_high_65_n));
  NOR3  u_lanes_473 (.A(clamp_high_3), .B(clamp_high_4), .C(clamp_high_7), .Y(high_473_n));
  NOR3  u_lanes_210 (.A(clamp_high_2), .B(clamp_high_1), .C(clamp_high_0), .Y(high_210_n));
  AND3  u_low_547   (.A(clamp_low_5_n), .B(clamp_low_4_n), .C(clamp_low_7_n), .Y(low_547));
  AND4  u_low_3210  (.A(clamp_low_3_n), .B(clamp_low_2_n), .C(clamp_low_1_n), .D(clamp_low_0_n), .Y(low_3210));
  AND5  u_head      (.A(high_473_n), .B(low_6_high_65_n), .C(high_210_n), .D(low_547), .E(low_3210),
                     .Y(head_clamp_n));

  // Output load terms
  AOI22 u_keep      (.A(output_load), .B(fe_skid), .C(output_load_n), .D(fe_hold), .Y(keep_n));
  NAND2 u_take      (.A(output_load), .B(fe_head), .Y(take_n));

  AOI22 u_skid      (.A(head_clamp_n), .B(skid_keep_n), .C(fifo_read_n), .D(skid_keep_n), .Y(d_skid_clamp));
  AOI22 u_fe        (.A(keep_n), .B(take_n), .C(keep_n), .D(head_clamp_n), .Y(d_fe_clamp));

endmodule
