// ============================================================================
// sltx_engine_read_crossbar.sv  Bank words to butterfly inputs
// ============================================================================

module sltx_engine_read_crossbar #(
  parameter int STORED_WIDTH = 16
) (
  input  logic                          clk,
  input  logic                          first,      // bank_data holds the words of a read
  input  logic                          buffer,
  input  logic [1:0]                    rotation,   // bank of word 0
  input  logic                          radix2,
  input  logic [3:0]                    keep,       // per word, a cleared word reads as zero
  input  logic [511:0]                  bank_data,
  output logic [8*STORED_WIDTH-1:0]     samples     // x0..x3, each {Q, I}
);

  localparam int V = STORED_WIDTH;

  // --------------------------------------------------------------------------
  // Word selection
  // --------------------------------------------------------------------------

  logic [255:0] buffer_data;
  logic [255:0] words;

  assign buffer_data = buffer ? bank_data[511:256] : bank_data[255:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      words[64*i +: 64] = buffer_data[64*(2'(rotation + 2'(i))) +: 64] & {64{keep[i]}};
    end
  end

  // --------------------------------------------------------------------------
  // Sample order
  // --------------------------------------------------------------------------

  // A radix-4 read feeds the even samples of the four words first and the
  // odd ones a cycle later; a radix-2 read feeds words 0 and 1, then 2 and 3.
  function automatic logic [2*V-1:0] narrow(input logic [31:0] bin);
    narrow = {bin[16 +: V], bin[0 +: V]};
  endfunction

  logic [8*V-1:0] first_samples;
  logic [8*V-1:0] second_samples;
  logic [8*V-1:0] held;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (radix2) begin
        first_samples[2*V*i +: 2*V]  = narrow(words[32*i +: 32]);
        second_samples[2*V*i +: 2*V] = narrow(words[128 + 32*i +: 32]);
      end
      else begin
        first_samples[2*V*i +: 2*V]  = narrow(words[64*i +: 32]);
        second_samples[2*V*i +: 2*V] = narrow(words[64*i + 32 +: 32]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      samples <= first_samples;
      held    <= second_samples;
    end
    else begin
      samples <= held;
    end
  end

endmodule
