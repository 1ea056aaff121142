// ============================================================================
// sltx_engine_write_crossbar.sv  Butterfly results to bank words
// ============================================================================

module sltx_engine_write_crossbar #(
  parameter int STORED_WIDTH = 16
) (
  input  logic                          clk,
  input  logic                          first,      // stored holds the first results of a write
  input  logic                          second,     // stored holds the second results
  input  logic [1:0]                    rotation,   // bank of word 0
  input  logic                          radix2,
  input  logic [8*STORED_WIDTH-1:0]     stored,     // lanes 0..3, each {Q, I}
  output logic [255:0]                  write_data
);

  localparam int V = STORED_WIDTH;

  function automatic logic [31:0] widen(input logic [2*V-1:0] sample);
    widen = {16'($signed(sample[V +: V])), 16'($signed(sample[0 +: V]))};
  endfunction

  // --------------------------------------------------------------------------
  // Half-word loads
  // --------------------------------------------------------------------------

  // Each half of each bank's word is loaded in the cycle that computes it: a
  // radix-4 write takes the even samples first, a radix-2 write the first two
  // words first, so both halves are complete in the write cycle.
  logic [1:0] word;
  logic [7:0] load;
  logic [15:0] lane;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      word = 2'(bank) - rotation;
      for (int half = 0; half < 2; half++) begin
        if (radix2) begin
          load[2*bank + half]       = word[1] ? second : first;
          lane[4*bank + 2*half +: 2] = {word[0], 1'(half)};
        end
        else begin
          load[2*bank + half]       = (half == 1) ? second : first;
          lane[4*bank + 2*half +: 2] = word;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (load[slot]) begin
        write_data[32*slot +: 32] <= widen(stored[2*V*lane[2*slot +: 2] +: 2*V]);
      end
    end
  end

endmodule
