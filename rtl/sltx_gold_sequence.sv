// ============================================================================
// sltx_gold_sequence.sv  Length-31 Gold sequence with jump-ahead start
// ============================================================================

module sltx_gold_sequence
  import sltx_front_pkg::*;
#(
  parameter int STEP = 4
) (
  input  logic            clk,
  input  logic            load,
  input  logic [30:0]     seed,
  input  logic            nudge,
  input  logic            advance,
  output logic [STEP-1:0] bits
);

  localparam int REACH = (STEP > 2) ? STEP : 2;

  logic [30:0]      x1;
  logic [30:0]      x2;
  logic [30+REACH:0] x1_run;
  logic [30+REACH:0] x2_run;

  // Sequences run on
  always_comb begin
    x1_run = {{REACH{1'b0}}, x1};
    x2_run = {{REACH{1'b0}}, x2};
    for (int j = 0; j < REACH; j++) begin
      x1_run[31+j] = x1_run[j+3] ^ x1_run[j];
      x2_run[31+j] = x2_run[j+3] ^ x2_run[j+2] ^ x2_run[j+1] ^ x2_run[j];
    end
  end

  // State
  // A load puts both registers at position -2 of c(n), so that a nudge of
  // two brings them to c(0).
  always_ff @(posedge clk) begin
    if (load) begin
      x1 <= GOLD_X1_START;
      x2 <= gold_x2_start(seed);
    end
    else if (advance) begin
      x1 <= x1_run[30+STEP:STEP];
      x2 <= x2_run[30+STEP:STEP];
    end
    else if (nudge) begin
      x1 <= x1_run[32:2];
      x2 <= x2_run[32:2];
    end
  end

  assign bits = x1[STEP-1:0] ^ x2[STEP-1:0];

endmodule
