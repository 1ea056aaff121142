// ============================================================================
// sltx_engine.sv  In-place 2048-point IFFT on the grid banks
// ============================================================================

module sltx_engine #(
  parameter int SAMPLE_WIDTH = 18
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         start_valid,
  output logic         start_ready,
  input  logic         start_buffer,
  input  logic [7:0]   start_prbs,
  output logic         done,
  output logic         done_buffer,
  output logic [4:0]   done_exponent,
  output logic         busy,
  output logic         ending,
  output logic         read_buffer,
  output logic [3:0]   read_enable,
  output logic [31:0]  read_row,
  output logic         write_buffer,
  output logic [3:0]   write_enable,
  output logic [31:0]  write_row,
  output logic [255:0] write_data,
  input  logic [511:0] bank_data
);

  localparam int W = SAMPLE_WIDTH;

  // Stored magnitudes stay below 2^B, so B + 1 bits carry a stored component
  // between the banks and the butterfly.
  localparam int B = (W - 3 < 15) ? W - 3 : 15;
  localparam int V = B + 1;

  // Six stages take the bank data to stored samples and the write crossbar
  // takes two more. Four pad stages at the narrowest point of the datapath
  // fill the rest of the 15 cycles from read to write request.
  localparam int SUM_DELAY   = 3;
  localparam int STORE_DELAY = 4;

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  logic [10:0] tau_a;
  logic [10:0] tau_b;
  logic [10:0] tau_c;
  logic        crossbar_first;
  logic        crossbar_buffer;
  logic [1:0]  crossbar_rotation;
  logic        crossbar_radix2;
  logic [3:0]  crossbar_keep;
  logic        butterfly_radix2;
  logic        shift_first_pass;
  logic        gather_valid;
  logic        gather_restart;
  logic        decide;
  logic [2:0]  decide_pass;
  logic        store_first;
  logic        store_second;
  logic [1:0]  store_rotation;
  logic        store_radix2;

  sltx_engine_ctrl u_ctrl (
    .clk               (clk),
    .rst               (rst),
    .start_valid       (start_valid),
    .start_ready       (start_ready),
    .start_buffer      (start_buffer),
    .start_prbs        (start_prbs),
    .done              (done),
    .done_buffer       (done_buffer),
    .busy              (busy),
    .ending            (ending),
    .read_buffer       (read_buffer),
    .read_enable       (read_enable),
    .read_row          (read_row),
    .write_buffer      (write_buffer),
    .write_enable      (write_enable),
    .write_row         (write_row),
    .tau_a             (tau_a),
    .tau_b             (tau_b),
    .tau_c             (tau_c),
    .crossbar_first    (crossbar_first),
    .crossbar_buffer   (crossbar_buffer),
    .crossbar_rotation (crossbar_rotation),
    .crossbar_radix2   (crossbar_radix2),
    .crossbar_keep     (crossbar_keep),
    .butterfly_radix2  (butterfly_radix2),
    .shift_first_pass  (shift_first_pass),
    .gather_valid      (gather_valid),
    .gather_restart    (gather_restart),
    .decide            (decide),
    .decide_pass       (decide_pass),
    .store_first       (store_first),
    .store_second      (store_second),
    .store_rotation    (store_rotation),
    .store_radix2      (store_radix2)
  );

  // --------------------------------------------------------------------------
  // Twiddles
  // --------------------------------------------------------------------------

  logic [31:0] twiddle_a;
  logic [31:0] twiddle_b;
  logic [31:0] twiddle_c;

  sltx_twiddle_rom u_twiddle_rom (
    .clk       (clk),
    .tau_a     (tau_a),
    .tau_b     (tau_b),
    .tau_c     (tau_c),
    .twiddle_a (twiddle_a),
    .twiddle_b (twiddle_b),
    .twiddle_c (twiddle_c)
  );

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  logic [8*V-1:0] samples;
  logic [8*W-1:0] sums;

  sltx_engine_read_crossbar #(
    .STORED_WIDTH (V)
  ) u_read_crossbar (
    .clk       (clk),
    .first     (crossbar_first),
    .buffer    (crossbar_buffer),
    .rotation  (crossbar_rotation),
    .radix2    (crossbar_radix2),
    .keep      (crossbar_keep),
    .bank_data (bank_data),
    .samples   (samples)
  );

  sltx_butterfly #(
    .SAMPLE_WIDTH (W),
    .STORED_WIDTH (V)
  ) u_butterfly (
    .clk     (clk),
    .radix2  (butterfly_radix2),
    .samples (samples),
    .sums    (sums)
  );

  // --------------------------------------------------------------------------
  // Twiddle products
  // --------------------------------------------------------------------------

  logic [3:0][2*W+1:0]            products;
  logic [SUM_DELAY-1:0][2*W-1:0]  sum_delay;

  always_ff @(posedge clk) begin
    sum_delay <= {sum_delay[SUM_DELAY-2:0], sums[2*W-1:0]};
  end

  assign products[0] = {sum_delay[SUM_DELAY-1][2*W-1], sum_delay[SUM_DELAY-1][2*W-1:W],
                        sum_delay[SUM_DELAY-1][W-1],   sum_delay[SUM_DELAY-1][W-1:0]};

  sltx_cmul #(
    .SAMPLE_WIDTH (W)
  ) u_cmul_1 (
    .clk     (clk),
    .twiddle (twiddle_a),
    .sample  (sums[2*W +: 2*W]),
    .product (products[1])
  );

  sltx_cmul #(
    .SAMPLE_WIDTH (W)
  ) u_cmul_2 (
    .clk     (clk),
    .twiddle (twiddle_b),
    .sample  (sums[4*W +: 2*W]),
    .product (products[2])
  );

  sltx_cmul #(
    .SAMPLE_WIDTH (W)
  ) u_cmul_3 (
    .clk     (clk),
    .twiddle (twiddle_c),
    .sample  (sums[6*W +: 2*W]),
    .product (products[3])
  );

  // --------------------------------------------------------------------------
  // Block floating point
  // --------------------------------------------------------------------------

  logic [8*V-1:0] stored;

  sltx_bfp #(
    .SAMPLE_WIDTH (W),
    .STORED_WIDTH (V)
  ) u_bfp (
    .clk            (clk),
    .rst            (rst),
    .products       (products),
    .first_pass     (shift_first_pass),
    .gather_valid   (gather_valid),
    .gather_restart (gather_restart),
    .decide         (decide),
    .decide_pass    (decide_pass),
    .stored         (stored),
    .exponent       (done_exponent)
  );

  // --------------------------------------------------------------------------
  // Write-back
  // --------------------------------------------------------------------------

  logic [STORE_DELAY-1:0][8*V-1:0] store_delay;

  always_ff @(posedge clk) begin
    store_delay <= {store_delay[STORE_DELAY-2:0], stored};
  end

  sltx_engine_write_crossbar #(
    .STORED_WIDTH (V)
  ) u_write_crossbar (
    .clk        (clk),
    .first      (store_first),
    .second     (store_second),
    .rotation   (store_rotation),
    .radix2     (store_radix2),
    .stored     (store_delay[STORE_DELAY-1]),
    .write_data (write_data)
  );

endmodule
