// ============================================================================
// clamp.v  Group flags of the FIFO head's clamps, mapped by hand for depth
// ============================================================================

// The taps are the saturation selects of the head's eight 16-bit values,
// which arrive late in the cycle. A port named _n takes the inverted
// select. Each group of values (eco2/rtl.patch, clamp_seen) lies side by
// side up the west edge, in the order 6, 5, 4 | 7, 2, 3 | 1, 0, with a
// spare group beside it. In each, a NOR3 over the high selects and an AND3
// over the inverted low selects say that no value clamps, and an AOI21
// with the early clamp_stop (core reset or FIFO empty) gives the flag's D
// pin: two gates from the latest tap.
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
  input  wire clamp_low_6_n,
  input  wire clamp_low_7_n,
  input  wire clamp_stop,
  output wire d_clamp_seen_0,
  output wire d_clamp_seen_1,
  output wire d_clamp_seen_2
);

  wire high_654_n, low_654_n, high_732_n, low_732_n, high_10_n, low_10_n;

  // Values 6, 5 and 4: clamp_seen[0]
  NOR3  u_high_654 (.A(clamp_high_6), .B(clamp_high_5), .C(clamp_high_4), .Y(high_654_n));
  AND3  u_low_654  (.A(clamp_low_6_n), .B(clamp_low_5_n), .C(clamp_low_4_n), .Y(low_654_n));
  AOI21 u_seen_0   (.A(high_654_n), .B(low_654_n), .C(clamp_stop), .Y(d_clamp_seen_0));

  // Values 7, 3 and 2: clamp_seen[1]
  NOR3  u_high_732 (.A(clamp_high_7), .B(clamp_high_3), .C(clamp_high_2), .Y(high_732_n));
  AND3  u_low_732  (.A(clamp_low_7_n), .B(clamp_low_3_n), .C(clamp_low_2_n), .Y(low_732_n));
  AOI21 u_seen_1   (.A(high_732_n), .B(low_732_n), .C(clamp_stop), .Y(d_clamp_seen_1));

  // Values 1 and 0: clamp_seen[2]
  NOR2  u_high_10  (.A(clamp_high_1), .B(clamp_high_0), .Y(high_10_n));
  AND2  u_low_10   (.A(clamp_low_1_n), .B(clamp_low_0_n), .Y(low_10_n));
  AOI21 u_seen_2   (.A(high_10_n), .B(low_10_n), .C(clamp_stop), .Y(d_clamp_seen_2));

endmodule
