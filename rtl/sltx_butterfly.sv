// ============================================================================
// sltx_butterfly.sv  Radix-4 and radix-2 sums in carry-save form
// ============================================================================

module sltx_butterfly #(
  parameter int SAMPLE_WIDTH = 18,
  parameter int STORED_WIDTH = 16
) (
  input  logic                          clk,
  input  logic                          radix2,
  input  logic [8*STORED_WIDTH-1:0]     samples,  // x0..x3, each {Q, I}
  output logic [8*SAMPLE_WIDTH-1:0]     sums      // lanes 0..3, each {Q, I}
);

  localparam int W = SAMPLE_WIDTH;
  localparam int V = STORED_WIDTH;
  localparam int F = (W > 18) ? W - 18 : 0;

  // --------------------------------------------------------------------------
  // Widening
  // --------------------------------------------------------------------------

  logic [3:0][W-1:0] x_real;
  logic [3:0][W-1:0] x_imag;

  for (genvar i = 0; i < 4; i++) begin : g_widen
    assign x_real[i] = W'($signed(samples[2*V*i     +: V])) << F;
    assign x_imag[i] = W'($signed(samples[2*V*i + V +: V])) << F;
  end

  // --------------------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------------------

  // Each output component is the sum of four rows and two carry-in bits,
  // which make up the +1 of every inverted row. Radix-4 lanes follow
  // y0..y3; radix-2 lanes are x0 + x1, x0 - x1, x2 + x3 and x2 - x3.
  typedef struct packed {
    logic [3:0][W-1:0] rows;
    logic [1:0]        carries;
  } terms_t;

  terms_t [3:0] terms_real;
  terms_t [3:0] terms_imag;

  always_comb begin
    terms_real[0].rows    = {radix2 ? '0 : x_real[3], radix2 ? '0 : x_real[2], x_real[1], x_real[0]};
    terms_imag[0].rows    = {radix2 ? '0 : x_imag[3], radix2 ? '0 : x_imag[2], x_imag[1], x_imag[0]};
    terms_real[0].carries = 2'b00;
    terms_imag[0].carries = 2'b00;

    terms_real[1].rows    = radix2 ? {W'(0), W'(0), ~x_real[1], x_real[0]}
                                   : {x_imag[3], ~x_real[2], ~x_imag[1], x_real[0]};
    terms_imag[1].rows    = radix2 ? {W'(0), W'(0), ~x_imag[1], x_imag[0]}
                                   : {~x_real[3], ~x_imag[2], x_real[1], x_imag[0]};
    terms_real[1].carries = radix2 ? 2'b01 : 2'b11;
    terms_imag[1].carries = radix2 ? 2'b01 : 2'b11;

    terms_real[2].rows    = radix2 ? {x_real[3], x_real[2], W'(0), W'(0)}
                                   : {~x_real[3], x_real[2], ~x_real[1], x_real[0]};
    terms_imag[2].rows    = radix2 ? {x_imag[3], x_imag[2], W'(0), W'(0)}
                                   : {~x_imag[3], x_imag[2], ~x_imag[1], x_imag[0]};
    terms_real[2].carries = radix2 ? 2'b00 : 2'b11;
    terms_imag[2].carries = radix2 ? 2'b00 : 2'b11;

    terms_real[3].rows    = radix2 ? {~x_real[3], x_real[2], W'(0), W'(0)}
                                   : {~x_imag[3], ~x_real[2], x_imag[1], x_real[0]};
    terms_imag[3].rows    = radix2 ? {~x_imag[3], x_imag[2], W'(0), W'(0)}
                                   : {x_real[3], ~x_imag[2], ~x_real[1], x_imag[0]};
    terms_real[3].carries = radix2 ? 2'b01 : 2'b11;
    terms_imag[3].carries = radix2 ? 2'b01 : 2'b11;
  end

  // --------------------------------------------------------------------------
  // Carry-save sum and carry-propagate adder
  // --------------------------------------------------------------------------

  function automatic logic [W-1:0] add_four(input terms_t terms);
    logic [W-1:0] sum1;
    logic [W-1:0] carry1;
    logic [W-1:0] sum2;
    logic [W-1:0] carry2;
    sum1   = terms.rows[0] ^ terms.rows[1] ^ terms.rows[2];
    carry1 = {(terms.rows[0][W-2:0] & terms.rows[1][W-2:0]) | (terms.rows[0][W-2:0] & terms.rows[2][W-2:0])
              | (terms.rows[1][W-2:0] & terms.rows[2][W-2:0]), terms.carries[0]};
    sum2   = sum1 ^ carry1 ^ terms.rows[3];
    carry2 = {(sum1[W-2:0] & carry1[W-2:0]) | (sum1[W-2:0] & terms.rows[3][W-2:0])
              | (carry1[W-2:0] & terms.rows[3][W-2:0]), terms.carries[1]};
    add_four = sum2 + carry2;
  endfunction

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      sums[2*W*lane     +: W] <= add_four(terms_real[lane]);
      sums[2*W*lane + W +: W] <= add_four(terms_imag[lane]);
    end
  end

endmodule
