// ============================================================================
// sltx_bfp.sv  Block floating point shift, magnitude gathering, exponent
// ============================================================================

module sltx_bfp #(
  parameter int SAMPLE_WIDTH = 18,
  parameter int STORED_WIDTH = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [8*SAMPLE_WIDTH+7:0]     products,        // lanes 0..3, each {Q, I}
  input  logic                          first_pass,      // products belong to pass 1
  input  logic                          gather_valid,    // stored holds results
  input  logic                          gather_restart,  // stored holds the first results of a pass
  input  logic                          decide,          // a pass has ended: choose the next shift
  input  logic [2:0]                    decide_pass,     // the pass that ended, 1 to 5
  output logic [8*STORED_WIDTH-1:0]     stored,          // lanes 0..3, each {Q, I}
  output logic [4:0]                    exponent         // of the last symbol whose pass 6 shift is known
);

  localparam int W = SAMPLE_WIDTH;
  localparam int V = STORED_WIDTH;
  localparam int B = V - 1;
  localparam int F = (W > 18) ? W - 18 : 0;

  // The mapper's largest magnitude has 13 bits.
  localparam logic [1:0] FIRST_SHIFT = 2'(16 - B);

  // --------------------------------------------------------------------------
  // Rounding shifter
  // --------------------------------------------------------------------------

  logic [1:0] shift;
  logic [2:0] distance;

  assign distance = {1'b0, first_pass ? FIRST_SHIFT : shift} + 3'(F);

  // (z + 2^(d-1)) >> d is ((2z >> d) + 1) >> 1, so one incrementer serves
  // every distance, d = 0 included.
  function automatic logic [V-1:0] round_shift(input logic [W:0] value, input logic [2:0] amount);
    logic [W+1:0] doubled;
    logic [W+1:0] shifted;
    doubled     = {value, 1'b0};
    shifted     = $signed(doubled) >>> amount;
    round_shift = shifted[V:1] + V'(shifted[0]);
  endfunction

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      stored[2*V*lane     +: V] <= round_shift(products[2*(W+1)*lane         +: W+1], distance);
      stored[2*V*lane + V +: V] <= round_shift(products[2*(W+1)*lane + W + 1 +: W+1], distance);
    end
  end

  // --------------------------------------------------------------------------
  // Magnitude gathering
  // --------------------------------------------------------------------------

  logic [B-1:0] magnitude;
  logic [B-1:0] gathered;

  always_comb begin
    magnitude = '0;
    for (int component = 0; component < 8; component++) begin
      magnitude = magnitude | B'(stored[V*component +: V] ^ {V{stored[V*component + V - 1]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gathered <= '0;
    end
    else if (gather_valid) begin
      gathered <= gather_restart ? magnitude : gathered | magnitude;
    end
  end

  // --------------------------------------------------------------------------
  // Shift decision and exponent
  // --------------------------------------------------------------------------

  // The shift is the bit length of the gathered magnitude less B - 3 for a
  // radix-4 pass and B - 2 for the radix-2 pass, at least 0.
  function automatic logic [1:0] shift_for(input logic [B-1:0] value, input logic radix2);
    if (value[B-1]) begin
      shift_for = radix2 ? 2'd2 : 2'd3;
    end
    else if (value[B-2]) begin
      shift_for = radix2 ? 2'd1 : 2'd2;
    end
    else if (value[B-3]) begin
      shift_for = radix2 ? 2'd0 : 2'd1;
    end
    else begin
      shift_for = 2'd0;
    end
  endfunction

  logic [1:0] next_shift;
  logic [4:0] running_exponent;
  logic [4:0] next_exponent;

  assign next_shift    = shift_for(gathered, decide_pass == 3'd5);
  assign next_exponent = ((decide_pass == 3'd1) ? 5'(FIRST_SHIFT) : running_exponent) + 5'(next_shift);

  always_ff @(posedge clk) begin
    if (rst) begin
      shift            <= '0;
      running_exponent <= '0;
      exponent         <= '0;
    end
    else if (decide) begin
      shift            <= next_shift;
      running_exponent <= next_exponent;
      if (decide_pass == 3'd5) begin
        exponent <= next_exponent;
      end
    end
  end

endmodule
