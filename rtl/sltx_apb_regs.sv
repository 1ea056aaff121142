// ============================================================================
// sltx_apb_regs.sv  APB registers, snapshot and status crossings
// ============================================================================

module sltx_apb_regs
  import sltx_pkg::*;
(
  // APB domain
  input  logic        pclk,
  input  logic        prst,
  input  logic        prst_early,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  input  logic        rst_n,

  // Core domain
  input  logic        clk,
  input  logic        rst,
  output logic        config_valid,
  output logic [7:0]  config_prbs,
  output logic [6:0]  config_subch_size,
  output logic [15:0] config_pscch_id,
  output logic [4:0]  config_out_shift,
  output logic [4:0]  config_psfch_out_shift,
  input  logic [15:0] slot_count,
  input  logic        slot_clamped,
  input  logic [15:0] desc_error_count,
  input  logic [15:0] bits_error_count,
  input  logic        core_busy
);

  // Configuration snapshot
  typedef struct packed {
    logic [4:0]  psfch_out_shift;
    logic [7:0]  prbs;
    logic [6:0]  subch_size;
    logic [15:0] pscch_id;
    logic [4:0]  out_shift;
  } snapshot_t;

  // Core status
  typedef struct packed {
    logic        clamped;
    logic        config_valid;
    logic        busy;
    logic [15:0] bits_errors;
    logic [15:0] desc_errors;
    logic [15:0] slots;
  } status_t;

  localparam snapshot_t DEFAULT_SNAPSHOT = {DEFAULT_PSFCH_SHIFT, DEFAULT_PRBS, DEFAULT_SUBCH, DEFAULT_PSCCH_ID, DEFAULT_SHIFT};

  // ==========================================================================
  // APB access
  // ==========================================================================

  logic [3:0] index;
  logic       address_valid;
  logic       read_only;
  logic       access_error;
  logic       write_access;

  assign index         = paddr[5:2];
  assign address_valid = (paddr[1:0] == 2'd0) & (paddr[11:6] == 6'd0) & (index <= REG_ERROR_COUNT);
  assign read_only     = (index == REG_ID) | (index == REG_STATUS) | (index == REG_SLOT_COUNT) | (index == REG_ERROR_COUNT);
  assign access_error  = !address_valid | (pwrite & read_only);
  assign write_access  = psel & penable & pready & pwrite & !access_error;

  // pready falls one synchronizer stage early, so that no access completes
  // in the first cycle of the APB reset.
  always_ff @(posedge pclk) begin
    if (prst | prst_early) begin
      pready <= 1'b0;
    end
    else begin
      pready <= 1'b1;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  snapshot_t registers;
  snapshot_t committed;
  logic      commit;

  assign commit = write_access & (index == REG_COMMIT) & pwdata[0];

  always_ff @(posedge pclk) begin
    if (prst) begin
      registers <= DEFAULT_SNAPSHOT;
      committed <= DEFAULT_SNAPSHOT;
    end
    else begin
      if (write_access & (index == REG_CARRIER)) begin
        registers.prbs       <= pwdata[7:0];
        registers.subch_size <= pwdata[14:8];
      end
      if (write_access & (index == REG_PSCCH_ID)) begin
        registers.pscch_id <= pwdata[15:0];
      end
      if (write_access & (index == REG_OUTPUT)) begin
        registers.out_shift       <= pwdata[4:0];
        registers.psfch_out_shift <= pwdata[12:8];
      end
      if (commit) begin
        committed <= registers;
      end
    end
  end

  // ==========================================================================
  // Snapshot sender
  // ==========================================================================

  logic      core_reset_seen;
  logic      core_reset_n_sync;
  logic      send_queued;
  logic      commit_queued;
  logic      commit_in_flight;
  logic      config_request;
  logic      config_acknowledge;
  logic      config_acknowledge_sync;
  snapshot_t config_send;
  logic      send_start;
  logic      send_finish;

  sltx_sync_bit u_rst_n_sync (
    .clk      (pclk),
    .data_in  (rst_n),
    .data_out (core_reset_n_sync)
  );

  sltx_sync_bit u_config_acknowledge_sync (
    .clk      (pclk),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_sync)
  );

  assign core_reset_seen = !core_reset_n_sync;
  assign send_start      = !config_request & !config_acknowledge_sync & send_queued & !core_reset_seen;
  assign send_finish     = config_request & config_acknowledge_sync;

  // A core reset abandons the transfer in flight and queues the committed
  // set again. The request stays low until the reset has been seen to end,
  // so that the core never takes a request left over from before it.
  always_ff @(posedge pclk) begin
    if (prst) begin
      config_request   <= 1'b0;
      send_queued      <= 1'b1;
      commit_queued    <= 1'b0;
      commit_in_flight <= 1'b0;
    end
    else if (core_reset_seen) begin
      config_request   <= 1'b0;
      send_queued      <= 1'b1;
      commit_queued    <= commit_queued | commit_in_flight | commit;
      commit_in_flight <= 1'b0;
    end
    else if (send_start) begin
      config_request   <= 1'b1;
      send_queued      <= commit;
      commit_queued    <= commit;
      commit_in_flight <= commit_queued;
    end
    else begin
      if (send_finish) begin
        config_request   <= 1'b0;
        commit_in_flight <= 1'b0;
      end
      if (commit) begin
        send_queued   <= 1'b1;
        commit_queued <= 1'b1;
      end
    end
  end

  // Next state of the commit flags, for the edge at which SEND_PENDING
  // falls. It repeats the branches above without the APB reset, which
  // clears the interrupt bits anyway.
  logic commit_queued_next;
  logic commit_in_flight_next;
  logic commit_done;

  always_comb begin
    commit_queued_next    = commit_queued;
    commit_in_flight_next = commit_in_flight;
    if (core_reset_seen) begin
      commit_queued_next    = commit_queued | commit_in_flight | commit;
      commit_in_flight_next = 1'b0;
    end
    else if (send_start) begin
      commit_queued_next    = commit;
      commit_in_flight_next = commit_queued;
    end
    else begin
      if (send_finish) begin
        commit_in_flight_next = 1'b0;
      end
      if (commit) begin
        commit_queued_next = 1'b1;
      end
    end
  end

  assign commit_done = (commit_queued | commit_in_flight) & !(commit_queued_next | commit_in_flight_next);

  // The send register holds its value from the request until the next start.
  always_ff @(posedge pclk) begin
    if (send_start & !prst) begin
      config_send <= committed;
    end
  end

  // ==========================================================================
  // Snapshot receiver (core domain)
  // ==========================================================================

  logic config_request_sync;
  logic config_capture;

  sltx_sync_bit u_config_request_sync (
    .clk      (clk),
    .data_in  (config_request),
    .data_out (config_request_sync)
  );

  assign config_capture = config_request_sync & !config_acknowledge & !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_acknowledge <= 1'b0;
      config_valid       <= 1'b0;
    end
    else if (config_capture) begin
      config_acknowledge <= 1'b1;
      config_valid       <= 1'b1;
    end
    else if (!config_request_sync) begin
      config_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_capture) begin
      config_prbs       <= config_send.prbs;
      config_subch_size <= config_send.subch_size;
      config_pscch_id   <= config_send.pscch_id;
      config_out_shift  <= config_send.out_shift;
      config_psfch_out_shift <= config_send.psfch_out_shift;
    end
  end

  // ==========================================================================
  // Status sender (core domain)
  // ==========================================================================

  logic    status_request;
  logic    status_acknowledge;
  logic    status_acknowledge_sync;
  logic    status_start;
  status_t status_send;

  sltx_sync_bit u_status_acknowledge_sync (
    .clk      (clk),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_sync)
  );

  assign status_start = !status_request & !status_acknowledge_sync & !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end
    else if (status_start) begin
      status_request <= 1'b1;
    end
    else if (status_acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_send.clamped      <= slot_clamped;
      status_send.config_valid <= config_valid;
      status_send.busy         <= core_busy;
      status_send.bits_errors  <= bits_error_count;
      status_send.desc_errors  <= desc_error_count;
      status_send.slots        <= slot_count;
    end
  end

  // ==========================================================================
  // Status receiver and mirror
  // ==========================================================================

  logic    status_request_sync;
  logic    status_capture;
  logic    status_loaded;
  logic    load_only;
  status_t status_hold;
  status_t mirror;
  logic    slot_event;
  logic    desc_event;
  logic    bits_event;
  logic    clamp_event;

  sltx_sync_bit u_status_request_sync (
    .clk      (pclk),
    .data_in  (status_request),
    .data_out (status_request_sync)
  );

  assign status_capture = status_request_sync & !status_acknowledge & !prst;

  always_ff @(posedge pclk) begin
    if (prst) begin
      status_acknowledge <= 1'b0;
      status_loaded      <= 1'b0;
    end
    else begin
      status_loaded <= status_capture & !core_reset_seen;
      if (status_capture) begin
        status_acknowledge <= 1'b1;
      end
      else if (!status_request_sync) begin
        status_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (status_capture) begin
      status_hold <= status_send;
    end
  end

  // While the core is in reset the mirror reads as reset, and the first
  // transfer after either reset only loads the mirror.
  assign slot_event = status_loaded & !core_reset_seen & !load_only & (status_hold.slots != mirror.slots);
  assign desc_event = status_loaded & !core_reset_seen & !load_only & (status_hold.desc_errors != mirror.desc_errors);
  assign bits_event = status_loaded & !core_reset_seen & !load_only & (status_hold.bits_errors != mirror.bits_errors);
  assign clamp_event = slot_event & status_hold.clamped;

  always_ff @(posedge pclk) begin
    if (prst) begin
      mirror    <= '0;
      load_only <= 1'b1;
    end
    else if (core_reset_seen) begin
      mirror    <= '0;
      load_only <= 1'b1;
    end
    else if (status_loaded) begin
      mirror    <= status_hold;
      load_only <= 1'b0;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic [4:0] irq_clear;
  logic [4:0] irq_status_next;
  logic [4:0] irq_enable_next;

  assign irq_clear       = (write_access & (index == REG_IRQ_STATUS)) ? pwdata[4:0] : 5'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | {commit_done, clamp_event, bits_event, desc_event, slot_event};
  assign irq_enable_next = (write_access & (index == REG_IRQ_ENABLE)) ? pwdata[4:0] : irq_enable;

  always_ff @(posedge pclk) begin
    if (prst) begin
      irq_status <= 5'd0;
      irq_enable <= 5'd0;
      irq        <= 1'b0;
    end
    else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (index)
      REG_ID:          read_value = BLOCK_ID;
      REG_CARRIER:     read_value = {17'd0, registers.subch_size, registers.prbs};
      REG_PSCCH_ID:    read_value = {16'd0, registers.pscch_id};
      REG_OUTPUT:      read_value = {19'd0, registers.psfch_out_shift, 3'd0, registers.out_shift};
      REG_COMMIT:      read_value = {31'd0, commit_queued | commit_in_flight};
      REG_STATUS:      read_value = {28'd0, mirror.clamped, mirror.config_valid, mirror.busy, core_reset_seen};
      REG_IRQ_STATUS:  read_value = {27'd0, irq_status};
      REG_IRQ_ENABLE:  read_value = {27'd0, irq_enable};
      REG_SLOT_COUNT:  read_value = {16'd0, mirror.slots};
      REG_ERROR_COUNT: read_value = {mirror.bits_errors, mirror.desc_errors};
      default:         read_value = 32'd0;
    endcase
  end

  // Read data and error are registered in every selected cycle, so that the
  // access phase always presents the value of its own address.
  always_ff @(posedge pclk) begin
    if (prst) begin
      prdata  <= 32'd0;
      pslverr <= 1'b0;
    end
    else if (psel) begin
      prdata  <= (access_error | pwrite) ? 32'd0 : read_value;
      pslverr <= access_error;
    end
    else begin
      prdata  <= 32'd0;
      pslverr <= 1'b0;
    end
  end

endmodule
