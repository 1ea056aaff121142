// ============================================================================
// clamp.v  Clamp of the FIFO head's beat, mapped by hand for depth
// ============================================================================

// The taps are the lanes' saturation selects, which arrive late in the
// cycle. A port named _n takes the inverted select, which is the only one
// that the netlist holds for that lane (a NOR3 on an AOI221 repeats its
// first two inputs, so the latest select goes last). The lanes lie up the west edge in
// the order 6, 5, 4, 7, 3, 2, 1, 0, and three partial clamps are made where
// their lanes lie: a and b in two levels (a NOR3 of true selects and an AND
// of inverted ones, joined by a NAND2), c inverted in one (a NOR3). Each
// path from a select to a D pin is three gates with one long wire at most,
// and the copy of b for skid_clamp's gate beside it does not drive the long
// wire to fe_clamp's. Each select drives one pin of the tree, since its
// load slows the lanes' own outputs. The output load arrives late too
// (fe_ready) and enters the last two levels only:
//   d_skid_clamp = fifo_read & (clamp_a | clamp_b) | skid_rest
//   skid_rest    = skid_clamp & !fifo_read | fifo_read & clamp_c
//   d_fe_clamp   = take & (clamp_a | clamp_b) | fe_rest
//   fe_rest      = keep | take & clamp_c
//   take         = output_load & fe_head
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
  input  wire fifo_read,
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

  wire lanes_a_n, low_a, clamp_a, lanes_b_n, low_b, clamp_b, clamp_b_skid, lanes_c_n;
  wire take, take_n, keep_n, skid_rest, fe_rest;

  // Lanes 6 and 5, with the inverted low selects of lanes 4 and 7
  NOR3  u_lanes_a  (.A(clamp_low_6), .B(clamp_high_6), .C(clamp_high_5), .Y(lanes_a_n));
  AND3  u_low_a    (.A(clamp_low_5_n), .B(clamp_low_4_n), .C(clamp_low_7_n), .Y(low_a));
  NAND2 u_clamp_a  (.A(lanes_a_n), .B(low_a), .Y(clamp_a));

  // Lanes 4, 7 and 3 high, lanes 3 to 0 low
  NOR3  u_lanes_b  (.A(clamp_high_4), .B(clamp_high_7), .C(clamp_high_3), .Y(lanes_b_n));
  AND4  u_low_b    (.A(clamp_low_3_n), .B(clamp_low_2_n), .C(clamp_low_1_n), .D(clamp_low_0_n), .Y(low_b));
  NAND2 u_clamp_b  (.A(lanes_b_n), .B(low_b), .Y(clamp_b));
  NAND2 u_clamp_bs (.A(lanes_b_n), .B(low_b), .Y(clamp_b_skid));

  // Lanes 2 to 0 high
  NOR3  u_lanes_c  (.A(clamp_high_2), .B(clamp_high_1), .C(clamp_high_0), .Y(lanes_c_n));

  // Output load terms
  AND2  u_take     (.A(output_load), .B(fe_head), .Y(take));
  NAND2 u_take_n   (.A(output_load), .B(fe_head), .Y(take_n));
  AOI22 u_keep     (.A(output_load), .B(fe_skid), .C(output_load_n), .D(fe_hold), .Y(keep_n));

  // D pins
  AOI22 u_skid_c   (.A(skid_keep_n), .B(fifo_read_n), .C(skid_keep_n), .D(lanes_c_n), .Y(skid_rest));
  AO221 u_skid     (.A(fifo_read), .B(clamp_a), .C(fifo_read), .D(clamp_b_skid), .E(skid_rest), .Y(d_skid_clamp));
  AOI22 u_fe_c     (.A(keep_n), .B(take_n), .C(keep_n), .D(lanes_c_n), .Y(fe_rest));
  AO221 u_fe       (.A(take), .B(clamp_a), .C(take), .D(clamp_b), .E(fe_rest), .Y(d_fe_clamp));

endmodule
