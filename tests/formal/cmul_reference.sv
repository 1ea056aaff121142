// ============================================================================
// cmul_reference.sv  Twiddle product of release 1.2, for the trim proof
// ============================================================================

module cmul_reference #(
  parameter int SAMPLE_WIDTH = 18
) (
  input  logic                        clk,
  input  logic [31:0]                 twiddle,  // {Q, I}, one cycle ahead of sample
  input  logic [2*SAMPLE_WIDTH-1:0]   sample,   // {Q, I}
  output logic [2*SAMPLE_WIDTH+1:0]   product   // {Q, I}, three cycles after sample
);

  localparam int W      = SAMPLE_WIDTH;
  localparam int ROW    = W + 15;
  localparam int DIGITS = 8;
  localparam int ROWS   = 2 * DIGITS + 1;

  // The tree works modulo 2^(W + 15). Bits 14 and up of the rounded sum are
  // the product, which fits W + 1 bits, so nothing above is needed.
  localparam logic [14:0] SIGN_CORRECTION = 15'h5556;
  localparam logic [15:0] ROUNDING        = 16'h2000;

  // --------------------------------------------------------------------------
  // Booth recoding of the twiddle
  // --------------------------------------------------------------------------

  // Digit k is one[k] x 1 or two[k] x 2 (or 0), negated when negative[k].
  function automatic logic [3*DIGITS-1:0] recode(input logic [15:0] value);
    logic [16:0]       bits;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negative;
    bits = {value, 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      one[k]      = bits[2*k+1] ^ bits[2*k];
      two[k]      = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
      negative[k] = bits[2*k+2];
    end
    recode = {negative, two, one};
  endfunction

  // Every digit's +1 of the two's complement negation, gathered with the
  // rounding constant into one row.
  function automatic logic [15:0] correction(input logic [DIGITS-1:0] first, input logic [DIGITS-1:0] second);
    logic [15:0] gathered;
    for (int k = 0; k < DIGITS; k++) begin
      gathered[2*k]   = first[k] ^ second[k];
      gathered[2*k+1] = first[k] & second[k];
    end
    correction = gathered + ROUNDING;
  endfunction

  logic [3*DIGITS-1:0] recoded_real;
  logic [3*DIGITS-1:0] recoded_imag;
  logic [DIGITS-1:0]   real_one;
  logic [DIGITS-1:0]   real_two;
  logic [DIGITS-1:0]   real_negative;
  logic [DIGITS-1:0]   imag_one;
  logic [DIGITS-1:0]   imag_two;
  logic [DIGITS-1:0]   imag_negative;
  logic [15:0]         correction_real;
  logic [15:0]         correction_imag;

  assign recoded_real = recode(twiddle[15:0]);
  assign recoded_imag = recode(twiddle[31:16]);

  always_ff @(posedge clk) begin
    {real_negative, real_two, real_one} <= recoded_real;
    {imag_negative, imag_two, imag_one} <= recoded_imag;
    correction_real <= correction(recoded_real[2*DIGITS +: DIGITS], ~recoded_imag[2*DIGITS +: DIGITS]);
    correction_imag <= correction(recoded_imag[2*DIGITS +: DIGITS], recoded_real[2*DIGITS +: DIGITS]);
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Row k of a product is digit k times the sample, as a W + 1 bit number
  // with its sign bit inverted; SIGN_CORRECTION removes the offset that the
  // inversion adds over all 16 rows.
  function automatic logic [ROW-1:0] partial(input logic [W-1:0] value, input logic one,
                                             input logic two, input logic negative, input int k);
    logic [W+1:0] extended;
    logic [W:0]   bits;
    extended = {value[W-1], value, 1'b0};
    for (int j = 0; j <= W; j++) begin
      bits[j] = ((one & extended[j+1]) | (two & extended[j])) ^ negative;
    end
    bits[W] = ~bits[W];
    partial = ROW'(bits) << (2 * k);
  endfunction

  function automatic logic [2*ROW-1:0] csa(input logic [ROW-1:0] a, input logic [ROW-1:0] b,
                                           input logic [ROW-1:0] c);
    logic [ROW-1:0] sum;
    logic [ROW-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    csa   = {carry, sum};
  endfunction

  logic [W-1:0]   sample_real;
  logic [W-1:0]   sample_imag;
  logic [ROWS*ROW-1:0] rows_real;
  logic [ROWS*ROW-1:0] rows_imag;

  assign sample_real = sample[W-1:0];
  assign sample_imag = sample[2*W-1:W];

  // I = yI TWI + yQ (-TWQ), Q = yI TWQ + yQ TWI; the digits of -TWQ are
  // those of TWQ with the sign inverted.
  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      rows_real[ROW*k +: ROW]            = partial(sample_real, real_one[k], real_two[k], real_negative[k], k);
      rows_real[ROW*(DIGITS + k) +: ROW] = partial(sample_imag, imag_one[k], imag_two[k], ~imag_negative[k], k);
      rows_imag[ROW*k +: ROW]            = partial(sample_real, imag_one[k], imag_two[k], imag_negative[k], k);
      rows_imag[ROW*(DIGITS + k) +: ROW] = partial(sample_imag, real_one[k], real_two[k], real_negative[k], k);
    end
    rows_real[ROW*2*DIGITS +: ROW] = {SIGN_CORRECTION, {W{1'b0}}} | ROW'(correction_real);
    rows_imag[ROW*2*DIGITS +: ROW] = {SIGN_CORRECTION, {W{1'b0}}} | ROW'(correction_imag);
  end

  // --------------------------------------------------------------------------
  // Stage 1: Wallace tree, 17 rows to 2
  // --------------------------------------------------------------------------

  function automatic logic [2*ROW-1:0] reduce(input logic [ROWS*ROW-1:0] rows);
    logic [12*ROW-1:0] level1;
    logic [8*ROW-1:0]  level2;
    logic [6*ROW-1:0]  level3;
    logic [4*ROW-1:0]  level4;
    logic [3*ROW-1:0]  level5;

    for (int g = 0; g < 5; g++) begin
      level1[2*ROW*g +: 2*ROW] = csa(rows[3*ROW*g +: ROW], rows[(3*g+1)*ROW +: ROW], rows[(3*g+2)*ROW +: ROW]);
    end
    level1[10*ROW +: 2*ROW] = rows[15*ROW +: 2*ROW];

    for (int g = 0; g < 4; g++) begin
      level2[2*ROW*g +: 2*ROW] = csa(level1[3*ROW*g +: ROW], level1[(3*g+1)*ROW +: ROW], level1[(3*g+2)*ROW +: ROW]);
    end

    for (int g = 0; g < 2; g++) begin
      level3[2*ROW*g +: 2*ROW] = csa(level2[3*ROW*g +: ROW], level2[(3*g+1)*ROW +: ROW], level2[(3*g+2)*ROW +: ROW]);
    end
    level3[4*ROW +: 2*ROW] = level2[6*ROW +: 2*ROW];

    for (int g = 0; g < 2; g++) begin
      level4[2*ROW*g +: 2*ROW] = csa(level3[3*ROW*g +: ROW], level3[(3*g+1)*ROW +: ROW], level3[(3*g+2)*ROW +: ROW]);
    end

    level5[0 +: 2*ROW] = csa(level4[0 +: ROW], level4[ROW +: ROW], level4[2*ROW +: ROW]);
    level5[2*ROW +: ROW] = level4[3*ROW +: ROW];

    reduce = csa(level5[0 +: ROW], level5[ROW +: ROW], level5[2*ROW +: ROW]);
  endfunction

  logic [2*ROW-1:0] stage1_real;
  logic [2*ROW-1:0] stage1_imag;

  always_ff @(posedge clk) begin
    stage1_real <= reduce(rows_real);
    stage1_imag <= reduce(rows_imag);
  end

  // --------------------------------------------------------------------------
  // Stage 2: carry out of the rounded-off bits
  // --------------------------------------------------------------------------

  function automatic logic [2*W+2:0] split(input logic [2*ROW-1:0] rows);
    logic [14:0] low_sum;
    low_sum = {1'b0, rows[13:0]} + {1'b0, rows[ROW +: 14]};
    split   = {low_sum[14], rows[2*ROW-1:ROW+14], rows[ROW-1:14]};
  endfunction

  logic [2*W+2:0] stage2_real;
  logic [2*W+2:0] stage2_imag;

  always_ff @(posedge clk) begin
    stage2_real <= split(stage1_real);
    stage2_imag <= split(stage1_imag);
  end

  // --------------------------------------------------------------------------
  // Stage 3: carry-propagate adder
  // --------------------------------------------------------------------------

  function automatic logic [W:0] resolve(input logic [2*W+2:0] rows);
    resolve = rows[W:0] + rows[2*W+1:W+1] + (W+1)'(rows[2*W+2]);
  endfunction

  always_ff @(posedge clk) begin
    product <= {resolve(stage2_imag), resolve(stage2_real)};
  end

endmodule
