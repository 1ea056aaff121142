// ============================================================================
// sltx_bank_ctrl.sv  Request select, SRAM and capture of one bank
// ============================================================================

module sltx_bank_ctrl
  import sltx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Owner of the bank's buffer
  input  logic [1:0]  owner,

  // Requests, already decoded for this bank
  input  logic        mapper_enable,
  input  logic [7:0]  mapper_row,
  input  logic [63:0] mapper_data,
  input  logic        read_enable,
  input  logic [7:0]  read_row,
  input  logic        write_enable,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        readout_enable,
  input  logic [7:0]  readout_row,

  // Clock gate and read data
  output logic        clock_enable,
  output logic [63:0] capture_data
);

  // ==========================================================================
  // Request select
  // ==========================================================================

  logic        select_mapper;
  logic        select_engine;
  logic        select_readout;
  logic        request;
  logic        request_write;
  logic [7:0]  request_row;
  logic [63:0] request_data;

  assign select_mapper  = owner == OWNER_MAPPER;
  assign select_engine  = owner == OWNER_ENGINE;
  assign select_readout = owner == OWNER_READOUT;

  assign request = (select_mapper & mapper_enable)
                 | (select_engine & (read_enable | write_enable))
                 | (select_readout & readout_enable);

  assign request_write = select_mapper | (select_engine & write_enable);

  always_comb begin
    request_row = readout_row;
    if (select_mapper) begin
      request_row = mapper_row;
    end
    else if (select_engine) begin
      request_row = write_enable ? write_row : read_row;
    end
  end

  assign request_data = select_mapper ? mapper_data : write_data;

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_row;
  logic [63:0] sram_data;
  logic        capture_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable     <= 1'b0;
      sram_write      <= 1'b0;
      capture_pending <= 1'b0;
    end
    else begin
      sram_enable     <= request;
      sram_write      <= request & request_write;
      capture_pending <= sram_enable & !sram_write;
    end
  end

  // Row and data load at every edge of the gated clock, because the SRAM
  // uses them only with sram_enable.
  always_ff @(posedge clk) begin
    sram_row  <= request_row;
    sram_data <= request_data;
  end

  // ==========================================================================
  // SRAM and capture register
  // ==========================================================================

  logic [63:0] sram_read_data;

  sltx_sram u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_row),
    .write_data (sram_data),
    .read_data  (sram_read_data)
  );

  // The capture register also loads at every edge of the gated clock. Its
  // word is used only in the cycle after a pending capture, and the pending
  // capture keeps the clock running for that edge.
  always_ff @(posedge clk) begin
    capture_data <= sram_read_data;
  end

  // Clock gate enable
  assign clock_enable = request | sram_enable | capture_pending | rst;

endmodule
