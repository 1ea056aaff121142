// ============================================================================
// bank_select_proof.sv  Bank controller 3 against its readout-select mutant
// ============================================================================

module bank_select_proof
  import sltx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  owner,
  input  logic        mapper_enable,
  input  logic [7:0]  mapper_row,
  input  logic [63:0] mapper_data,
  input  logic        read_enable,
  input  logic [7:0]  read_row,
  input  logic        write_enable,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        readout_enable,
  input  logic [7:0]  readout_row
);

  // The readout requests a bank of a buffer only while it owns that buffer,
  // which the lemma of bank_select_lemma.sv shows on the mapper, grid control
  // and readout. Reset is asserted in the first cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (!readout_enable || owner == OWNER_READOUT);
    if (!started) begin
      assume (rst);
    end
  end

  // ==========================================================================
  // Original and mutant, each behind its own clock gate
  // ==========================================================================

  logic original_clock_enable;
  logic original_clk;
  logic mutant_clock_enable;
  logic mutant_clk;

  sltx_clock_gate u_gate_original (
    .clk       (clk),
    .enable    (original_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (original_clk)
  );

  sltx_bank_ctrl u_original (
    .clk            (original_clk),
    .rst            (rst),
    .owner          (owner),
    .mapper_enable  (mapper_enable),
    .mapper_row     (mapper_row),
    .mapper_data    (mapper_data),
    .read_enable    (read_enable),
    .read_row       (read_row),
    .write_enable   (write_enable),
    .write_row      (write_row),
    .write_data     (write_data),
    .readout_enable (readout_enable),
    .readout_row    (readout_row),
    .clock_enable   (original_clock_enable),
    .capture_data   ()
  );

  sltx_clock_gate u_gate_mutant (
    .clk       (clk),
    .enable    (mutant_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (mutant_clk)
  );

  sltx_bank_ctrl_mutant u_mutant (
    .clk            (mutant_clk),
    .rst            (rst),
    .owner          (owner),
    .mapper_enable  (mapper_enable),
    .mapper_row     (mapper_row),
    .mapper_data    (mapper_data),
    .read_enable    (read_enable),
    .read_row       (read_row),
    .write_enable   (write_enable),
    .write_row      (write_row),
    .write_data     (write_data),
    .readout_enable (readout_enable),
    .readout_row    (readout_row),
    .clock_enable   (mutant_clock_enable),
    .capture_data   ()
  );

  // ==========================================================================
  // Clock enable and SRAM pins in every step
  // ==========================================================================

  // The macro's read data is a function of these pins and its clock alone,
  // so the capture registers need no comparison. Row and data count only
  // with the enable, and data only with a write.
  always_comb begin
    if (started) begin
      assert (original_clock_enable == mutant_clock_enable);
      assert (u_gate_original.u_icg.enable_latch == u_gate_mutant.u_icg.enable_latch);
      assert (u_original.sram_enable == u_mutant.sram_enable);
      assert (u_original.sram_write == u_mutant.sram_write);
      assert (u_original.capture_pending == u_mutant.capture_pending);
      if (u_original.sram_enable) begin
        assert (u_original.sram_row == u_mutant.sram_row);
      end
      if (u_original.sram_enable && u_original.sram_write) begin
        assert (u_original.sram_data == u_mutant.sram_data);
      end
    end
  end

endmodule

// ============================================================================
// Macro stand-in, whose read data is not compared
// ============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  assign rd_out = '0;

endmodule
