// ============================================================================
// sltx_pkg.sv  Shared codes of the SLTX core
// ============================================================================

package sltx_pkg;

  // Buffer states
  typedef enum logic [2:0] {
    BUFFER_FREE         = 3'd0,
    BUFFER_MAPPING      = 3'd1,
    BUFFER_MAPPED       = 3'd2,
    BUFFER_TRANSFORMING = 3'd3,
    BUFFER_TRANSFORMED  = 3'd4
  } buffer_state_t;

  // Bank owners
  localparam logic [1:0] OWNER_NONE    = 2'd0;
  localparam logic [1:0] OWNER_MAPPER  = 2'd1;
  localparam logic [1:0] OWNER_ENGINE  = 2'd2;
  localparam logic [1:0] OWNER_READOUT = 2'd3;

  // Queue entry kinds
  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_COPY  = 2'd1;
  localparam logic [1:0] KIND_GUARD = 2'd2;

  // Mapper-to-readout queue entry
  typedef struct packed {
    logic [3:0] symbol;
    logic [1:0] kind;
    logic       buffer;
    logic       release_buffer;
    logic       long_prefix;
    logic [4:0] out_shift;
  } queue_entry_t;

  // Register offsets, as word indices
  localparam logic [3:0] REG_ID          = 4'd0;
  localparam logic [3:0] REG_CARRIER     = 4'd1;
  localparam logic [3:0] REG_PSCCH_ID    = 4'd2;
  localparam logic [3:0] REG_OUTPUT      = 4'd3;
  localparam logic [3:0] REG_COMMIT      = 4'd4;
  localparam logic [3:0] REG_STATUS      = 4'd5;
  localparam logic [3:0] REG_IRQ_STATUS  = 4'd6;
  localparam logic [3:0] REG_IRQ_ENABLE  = 4'd7;
  localparam logic [3:0] REG_SLOT_COUNT  = 4'd8;
  localparam logic [3:0] REG_ERROR_COUNT = 4'd9;

  // Register reset values
  localparam logic [31:0] BLOCK_ID         = 32'h534C_5458;
  localparam logic [7:0]  DEFAULT_PRBS     = 8'd133;
  localparam logic [6:0]  DEFAULT_SUBCH    = 7'd10;
  localparam logic [15:0] DEFAULT_PSCCH_ID = 16'd0;
  localparam logic [4:0]  DEFAULT_SHIFT    = 5'd5;
  localparam logic [4:0]  DEFAULT_PSFCH_SHIFT = 5'd5;

endpackage
