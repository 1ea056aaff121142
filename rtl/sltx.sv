// ============================================================================
// sltx.sv  SLTX sidelink transmit chain, top level
// ============================================================================

module sltx #(
  parameter int SAMPLE_WIDTH = 16
) (
  // Descriptor
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic         desc_last,
  input  logic [63:0]  desc_data,

  // Coded bits
  input  logic         bits_valid,
  output logic         bits_ready,
  input  logic         bits_last,
  input  logic [63:0]  bits_data,

  // Front end
  output logic         fe_valid,
  input  logic         fe_ready,
  output logic [127:0] fe_data,
  output logic         fe_sop,
  output logic [3:0]   fe_symbol,

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 6'd0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic rst;
  logic rst_early;
  logic apb_clk;
  logic apb_rst;
  logic apb_rst_early;

  sltx_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst_early (rst_early),
    .rst       (rst)
  );

  sltx_clock_mux u_apb_clock_mux (
    .clk       (clk),
    .pclk      (pclk),
    .test_mode (test_mode),
    .mux_clk   (apb_clk)
  );

  sltx_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .rst_early (apb_rst_early),
    .rst       (apb_rst)
  );

  // ==========================================================================
  // Internal signals
  // ==========================================================================

  // Configuration and status
  logic         config_valid;
  logic [7:0]   config_prbs;
  logic [6:0]   config_subch_size;
  logic [15:0]  config_pscch_id;
  logic [4:0]   config_out_shift;
  logic [4:0]   config_psfch_out_shift;
  logic [15:0]  desc_error_count;
  logic [15:0]  bits_error_count;
  logic [15:0]  slot_count;
  logic         slot_clamped;
  logic         slot_open;
  logic         core_busy;

  // Intake to mapper
  logic         slot_valid;
  logic         slot_take;
  logic         slot_malformed;
  logic [4:0]   slot_number;
  logic [7:0]   slot_prbs;
  logic [7:0]   slot_alloc_first;
  logic [7:0]   slot_alloc_end;
  logic [7:0]   slot_pscch_end;
  logic         slot_pscch_3sym;
  logic [13:0]  slot_dmrs_mask;
  logic [1:0]   slot_mod_order;
  logic         slot_psfch;
  logic [15:0]  slot_pssch_id;
  logic [15:0]  slot_pscch_id;
  logic [4:0]   slot_out_shift;
  logic [4:0]   slot_psfch_out_shift;
  logic         coded_valid;
  logic         coded_take;
  logic [63:0]  coded_data;
  logic         coded_void;
  logic         coded_end;
  logic         psfch_valid;
  logic         psfch_take;
  logic [7:0]   psfch_prb;
  logic [4:0]   psfch_group;
  logic [3:0]   psfch_shift;
  logic         psfch_done;
  logic [3:0]   map_symbol;
  logic         map_started;
  logic         map_waiting;
  logic         map_tail;
  logic         map_active;

  // Mapper to grid
  logic         buffer_request;
  logic         buffer_grant;
  logic         grant_buffer;
  logic         map_write_valid;
  logic [8:0]   map_write_group;
  logic [127:0] map_write_data;
  logic         symbol_done;
  logic [7:0]   symbol_prbs;
  logic         queue_push;
  logic         queue_ready;
  logic [3:0]   queue_symbol;
  logic [1:0]   queue_kind;
  logic         queue_buffer;
  logic         queue_release;
  logic         queue_long_prefix;
  logic [4:0]   queue_out_shift;
  logic         mapper_busy;

  // Grid to engine
  logic         start_valid;
  logic         start_ready;
  logic         start_buffer;
  logic [7:0]   start_prbs;
  logic         done;
  logic         done_buffer;
  logic [4:0]   done_exponent;
  logic         engine_busy;
  logic         engine_ending;

  // Engine to banks
  logic         engine_read_buffer;
  logic [3:0]   engine_read_enable;
  logic [31:0]  engine_read_row;
  logic         engine_write_buffer;
  logic [3:0]   engine_write_enable;
  logic [31:0]  engine_write_row;
  logic [255:0] engine_write_data;

  // Grid to readout
  logic         entry_valid;
  logic [3:0]   entry_symbol;
  logic [1:0]   entry_kind;
  logic         entry_buffer;
  logic         entry_release;
  logic         entry_long_prefix;
  logic [4:0]   entry_out_shift;
  logic         entry_pop;
  logic [1:0]   buffer_ready;
  logic [9:0]   buffer_exponent;
  logic         release_valid;
  logic         release_buffer;
  logic         readout_busy;

  // Readout to banks
  logic         readout_read_valid;
  logic         readout_read_buffer;
  logic [31:0]  readout_read_row;

  // Banks
  logic [3:0]   mapper_enable;
  logic [7:0]   mapper_row;
  logic [255:0] mapper_data;
  logic [3:0]   bank_owner;
  logic         grid_busy;
  logic [7:0]   bank_clock_enable;
  logic [511:0] bank_data;

  // ==========================================================================
  // APB registers
  // ==========================================================================

  assign core_busy = slot_open | grid_busy | readout_busy;

  sltx_apb_regs u_apb_regs (
    .pclk              (apb_clk),
    .prst              (apb_rst),
    .prst_early        (apb_rst_early),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .irq               (irq),
    .rst_n             (rst_n),
    .clk               (clk),
    .rst               (rst),
    .config_valid      (config_valid),
    .config_prbs       (config_prbs),
    .config_subch_size (config_subch_size),
    .config_pscch_id   (config_pscch_id),
    .config_out_shift  (config_out_shift),
    .config_psfch_out_shift (config_psfch_out_shift),
    .slot_count        (slot_count),
    .slot_clamped      (slot_clamped),
    .desc_error_count  (desc_error_count),
    .bits_error_count  (bits_error_count),
    .core_busy         (core_busy)
  );

  // ==========================================================================
  // Intake
  // ==========================================================================

  sltx_intake u_intake (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .desc_valid        (desc_valid),
    .desc_last         (desc_last),
    .desc_data         (desc_data),
    .desc_ready        (desc_ready),
    .bits_valid        (bits_valid),
    .bits_last         (bits_last),
    .bits_data         (bits_data),
    .bits_ready        (bits_ready),
    .config_valid      (config_valid),
    .config_prbs       (config_prbs),
    .config_subch_size (config_subch_size),
    .config_pscch_id   (config_pscch_id),
    .config_out_shift  (config_out_shift),
    .config_psfch_out_shift (config_psfch_out_shift),
    .desc_error_count  (desc_error_count),
    .bits_error_count  (bits_error_count),
    .slot_open         (slot_open),
    .slot_valid        (slot_valid),
    .slot_take         (slot_take),
    .slot_malformed    (slot_malformed),
    .slot_number       (slot_number),
    .slot_prbs         (slot_prbs),
    .slot_alloc_first  (slot_alloc_first),
    .slot_alloc_end    (slot_alloc_end),
    .slot_pscch_end    (slot_pscch_end),
    .slot_pscch_3sym   (slot_pscch_3sym),
    .slot_dmrs_mask    (slot_dmrs_mask),
    .slot_mod_order    (slot_mod_order),
    .slot_psfch        (slot_psfch),
    .slot_pssch_id     (slot_pssch_id),
    .slot_pscch_id     (slot_pscch_id),
    .slot_out_shift    (slot_out_shift),
    .slot_psfch_out_shift (slot_psfch_out_shift),
    .coded_valid       (coded_valid),
    .coded_take        (coded_take),
    .coded_data        (coded_data),
    .coded_void        (coded_void),
    .coded_end         (coded_end),
    .psfch_valid       (psfch_valid),
    .psfch_take        (psfch_take),
    .psfch_prb         (psfch_prb),
    .psfch_group       (psfch_group),
    .psfch_shift       (psfch_shift),
    .psfch_done        (psfch_done),
    .map_symbol        (map_symbol),
    .map_started       (map_started),
    .map_waiting       (map_waiting),
    .map_tail          (map_tail),
    .map_active        (map_active)
  );

  // ==========================================================================
  // Mapper
  // ==========================================================================

  logic mapper_clk;

  sltx_clock_gate u_gate_mapper (
    .clk       (clk),
    .enable    (mapper_busy | slot_open | rst),
    .scan_en   (scan_en),
    .gated_clk (mapper_clk)
  );

  sltx_mapper u_mapper (
    .clk               (mapper_clk),
    .rst               (rst),
    .slot_valid        (slot_valid),
    .slot_take         (slot_take),
    .slot_malformed    (slot_malformed),
    .slot_number       (slot_number),
    .slot_prbs         (slot_prbs),
    .slot_alloc_first  (slot_alloc_first),
    .slot_alloc_end    (slot_alloc_end),
    .slot_pscch_end    (slot_pscch_end),
    .slot_pscch_3sym   (slot_pscch_3sym),
    .slot_dmrs_mask    (slot_dmrs_mask),
    .slot_mod_order    (slot_mod_order),
    .slot_psfch        (slot_psfch),
    .slot_pssch_id     (slot_pssch_id),
    .slot_pscch_id     (slot_pscch_id),
    .slot_out_shift    (slot_out_shift),
    .slot_psfch_out_shift (slot_psfch_out_shift),
    .coded_valid       (coded_valid),
    .coded_take        (coded_take),
    .coded_data        (coded_data),
    .coded_void        (coded_void),
    .coded_end         (coded_end),
    .psfch_valid       (psfch_valid),
    .psfch_take        (psfch_take),
    .psfch_prb         (psfch_prb),
    .psfch_group       (psfch_group),
    .psfch_shift       (psfch_shift),
    .psfch_done        (psfch_done),
    .map_symbol        (map_symbol),
    .map_started       (map_started),
    .map_waiting       (map_waiting),
    .map_tail          (map_tail),
    .map_active        (map_active),
    .buffer_request    (buffer_request),
    .buffer_grant      (buffer_grant),
    .grant_buffer      (grant_buffer),
    .write_valid       (map_write_valid),
    .write_group       (map_write_group),
    .write_data        (map_write_data),
    .symbol_done       (symbol_done),
    .symbol_prbs       (symbol_prbs),
    .queue_push        (queue_push),
    .queue_ready       (queue_ready),
    .queue_symbol      (queue_symbol),
    .queue_kind        (queue_kind),
    .queue_buffer      (queue_buffer),
    .queue_release     (queue_release),
    .queue_long_prefix (queue_long_prefix),
    .queue_out_shift   (queue_out_shift),
    .busy              (mapper_busy)
  );

  // ==========================================================================
  // Grid control
  // ==========================================================================

  sltx_grid_ctrl u_grid (
    .clk               (clk),
    .rst               (rst),
    .buffer_request    (buffer_request),
    .buffer_grant      (buffer_grant),
    .grant_buffer      (grant_buffer),
    .symbol_done       (symbol_done),
    .symbol_prbs       (symbol_prbs),
    .write_valid       (map_write_valid),
    .write_group       (map_write_group),
    .write_data        (map_write_data),
    .mapper_enable     (mapper_enable),
    .mapper_row        (mapper_row),
    .mapper_data       (mapper_data),
    .queue_push        (queue_push),
    .queue_ready       (queue_ready),
    .queue_symbol      (queue_symbol),
    .queue_kind        (queue_kind),
    .queue_buffer      (queue_buffer),
    .queue_release     (queue_release),
    .queue_long_prefix (queue_long_prefix),
    .queue_out_shift   (queue_out_shift),
    .start_valid       (start_valid),
    .start_ready       (start_ready),
    .start_buffer      (start_buffer),
    .start_prbs        (start_prbs),
    .done              (done),
    .done_buffer       (done_buffer),
    .done_exponent     (done_exponent),
    .engine_ending     (engine_ending),
    .entry_valid       (entry_valid),
    .entry_symbol      (entry_symbol),
    .entry_kind        (entry_kind),
    .entry_buffer      (entry_buffer),
    .entry_release     (entry_release),
    .entry_long_prefix (entry_long_prefix),
    .entry_out_shift   (entry_out_shift),
    .entry_pop         (entry_pop),
    .buffer_ready      (buffer_ready),
    .buffer_exponent   (buffer_exponent),
    .release_valid     (release_valid),
    .release_buffer    (release_buffer),
    .bank_owner        (bank_owner),
    .busy              (grid_busy)
  );

  // ==========================================================================
  // Transform engine
  // ==========================================================================

  logic engine_clk;

  sltx_clock_gate u_gate_engine (
    .clk       (clk),
    .enable    (engine_busy | start_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  sltx_engine #(
    .SAMPLE_WIDTH (SAMPLE_WIDTH)
  ) u_engine (
    .clk           (engine_clk),
    .rst           (rst),
    .start_valid   (start_valid),
    .start_ready   (start_ready),
    .start_buffer  (start_buffer),
    .start_prbs    (start_prbs),
    .done          (done),
    .done_buffer   (done_buffer),
    .done_exponent (done_exponent),
    .busy          (engine_busy),
    .ending        (engine_ending),
    .read_buffer   (engine_read_buffer),
    .read_enable   (engine_read_enable),
    .read_row      (engine_read_row),
    .write_buffer  (engine_write_buffer),
    .write_enable  (engine_write_enable),
    .write_row     (engine_write_row),
    .write_data    (engine_write_data),
    .bank_data     (bank_data)
  );

  // ==========================================================================
  // Bank controllers
  // ==========================================================================

  // Bank controller i serves bank i mod 4 of buffer i / 4. The engine and
  // the readout requests are decoded here for each controller.
  logic [7:0] engine_read_select;
  logic [7:0] engine_write_select;
  logic [7:0] readout_select;
  logic [7:0] bank_clk;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      engine_read_select[i]  = engine_read_enable[i%4] & (engine_read_buffer == 1'(i / 4));
      engine_write_select[i] = engine_write_enable[i%4] & (engine_write_buffer == 1'(i / 4));
      readout_select[i]      = readout_read_valid & (readout_read_buffer == 1'(i / 4));
    end
  end

  sltx_clock_gate u_gate_bank0 (
    .clk       (clk),
    .enable    (bank_clock_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[0])
  );

  sltx_bank_ctrl u_bank0 (
    .clk            (bank_clk[0]),
    .rst            (rst),
    .owner          (bank_owner[1:0]),
    .mapper_enable  (mapper_enable[0]),
    .mapper_row     (mapper_row),
    .mapper_data    (mapper_data[63:0]),
    .read_enable    (engine_read_select[0]),
    .read_row       (engine_read_row[7:0]),
    .write_enable   (engine_write_select[0]),
    .write_row      (engine_write_row[7:0]),
    .write_data     (engine_write_data[63:0]),
    .readout_enable (readout_select[0]),
    .readout_row    (readout_read_row[7:0]),
    .clock_enable   (bank_clock_enable[0]),
    .capture_data   (bank_data[63:0])
  );

  sltx_clock_gate u_gate_bank1 (
    .clk       (clk),
    .enable    (bank_clock_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[1])
  );

  sltx_bank_ctrl u_bank1 (
    .clk            (bank_clk[1]),
    .rst            (rst),
    .owner          (bank_owner[1:0]),
    .mapper_enable  (mapper_enable[1]),
    .mapper_row     (mapper_row),
    .mapper_data    (mapper_data[127:64]),
    .read_enable    (engine_read_select[1]),
    .read_row       (engine_read_row[15:8]),
    .write_enable   (engine_write_select[1]),
    .write_row      (engine_write_row[15:8]),
    .write_data     (engine_write_data[127:64]),
    .readout_enable (readout_select[1]),
    .readout_row    (readout_read_row[15:8]),
    .clock_enable   (bank_clock_enable[1]),
    .capture_data   (bank_data[127:64])
  );

  sltx_clock_gate u_gate_bank2 (
    .clk       (clk),
    .enable    (bank_clock_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[2])
  );

  sltx_bank_ctrl u_bank2 (
    .clk            (bank_clk[2]),
    .rst            (rst),
    .owner          (bank_owner[1:0]),
    .mapper_enable  (mapper_enable[2]),
    .mapper_row     (mapper_row),
    .mapper_data    (mapper_data[191:128]),
    .read_enable    (engine_read_select[2]),
    .read_row       (engine_read_row[23:16]),
    .write_enable   (engine_write_select[2]),
    .write_row      (engine_write_row[23:16]),
    .write_data     (engine_write_data[191:128]),
    .readout_enable (readout_select[2]),
    .readout_row    (readout_read_row[23:16]),
    .clock_enable   (bank_clock_enable[2]),
    .capture_data   (bank_data[191:128])
  );

  sltx_clock_gate u_gate_bank3 (
    .clk       (clk),
    .enable    (bank_clock_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[3])
  );

  sltx_bank_ctrl u_bank3 (
    .clk            (bank_clk[3]),
    .rst            (rst),
    .owner          (bank_owner[1:0]),
    .mapper_enable  (mapper_enable[3]),
    .mapper_row     (mapper_row),
    .mapper_data    (mapper_data[255:192]),
    .read_enable    (engine_read_select[3]),
    .read_row       (engine_read_row[31:24]),
    .write_enable   (engine_write_select[3]),
    .write_row      (engine_write_row[31:24]),
    .write_data     (engine_write_data[255:192]),
    .readout_enable (readout_select[3]),
    .readout_row    (readout_read_row[31:24]),
    .clock_enable   (bank_clock_enable[3]),
    .capture_data   (bank_data[255:192])
  );

  sltx_clock_gate u_gate_bank4 (
    .clk       (clk),
    .enable    (bank_clock_enable[4]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[4])
  );

  sltx_bank_ctrl u_bank4 (
    .clk            (bank_clk[4]),
    .rst            (rst),
    .owner          (bank_owner[3:2]),
    .mapper_enable  (mapper_enable[0]),
    .mapper_row     (mapper_row),
    .mapper_data    (mapper_data[63:0]),
    .read_enable    (engine_read_select[4]),
    .read_row       (engine_read_row[7:0]),
    .write_enable   (engine_write_select[4]),
    .write_row      (engine_write_row[7:0]),
    .write_data     (engine_write_data[63:0]),
    .readout_enable (readout_select[4]),
    .readout_row    (readout_read_row[7:0]),
    .clock_enable   (bank_clock_enable[4]),
    .capture_data   (bank_data[319:256])
  );

  sltx_clock_gate u_gate_bank5 (
    .clk       (clk),
    .enable    (bank_clock_enable[5]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[5])
  );

  sltx_bank_ctrl u_bank5 (
    .clk            (bank_clk[5]),
    .rst            (rst),
    .owner          (bank_owner[3:2]),
    .mapper_enable  (mapper_enable[1]),
    .mapper_row     (mapper_row),
    .mapper_data    (mapper_data[127:64]),
    .read_enable    (engine_read_select[5]),
    .read_row       (engine_read_row[15:8]),
    .write_enable   (engine_write_select[5]),
    .write_row      (engine_write_row[15:8]),
    .write_data     (engine_write_data[127:64]),
    .readout_enable (readout_select[5]),
    .readout_row    (readout_read_row[15:8]),
    .clock_enable   (bank_clock_enable[5]),
    .capture_data   (bank_data[383:320])
  );

  sltx_clock_gate u_gate_bank6 (
    .clk       (clk),
    .enable    (bank_clock_enable[6]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[6])
  );

  sltx_bank_ctrl u_bank6 (
    .clk            (bank_clk[6]),
    .rst            (rst),
    .owner          (bank_owner[3:2]),
    .mapper_enable  (mapper_enable[2]),
    .mapper_row     (mapper_row),
    .mapper_data    (mapper_data[191:128]),
    .read_enable    (engine_read_select[6]),
    .read_row       (engine_read_row[23:16]),
    .write_enable   (engine_write_select[6]),
    .write_row      (engine_write_row[23:16]),
    .write_data     (engine_write_data[191:128]),
    .readout_enable (readout_select[6]),
    .readout_row    (readout_read_row[23:16]),
    .clock_enable   (bank_clock_enable[6]),
    .capture_data   (bank_data[447:384])
  );

  sltx_clock_gate u_gate_bank7 (
    .clk       (clk),
    .enable    (bank_clock_enable[7]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[7])
  );

  sltx_bank_ctrl u_bank7 (
    .clk            (bank_clk[7]),
    .rst            (rst),
    .owner          (bank_owner[3:2]),
    .mapper_enable  (mapper_enable[3]),
    .mapper_row     (mapper_row),
    .mapper_data    (mapper_data[255:192]),
    .read_enable    (engine_read_select[7]),
    .read_row       (engine_read_row[31:24]),
    .write_enable   (engine_write_select[7]),
    .write_row      (engine_write_row[31:24]),
    .write_data     (engine_write_data[255:192]),
    .readout_enable (readout_select[7]),
    .readout_row    (readout_read_row[31:24]),
    .clock_enable   (bank_clock_enable[7]),
    .capture_data   (bank_data[511:448])
  );

  // ==========================================================================
  // Readout
  // ==========================================================================

  logic readout_clk;

  // The early reset stage opens the gate too, so that fe_valid is already
  // low in the first cycle of the core reset.
  sltx_clock_gate u_gate_readout (
    .clk       (clk),
    .enable    (readout_busy | entry_valid | rst | rst_early),
    .scan_en   (scan_en),
    .gated_clk (readout_clk)
  );

  sltx_readout u_readout (
    .clk               (readout_clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .entry_valid       (entry_valid),
    .entry_symbol      (entry_symbol),
    .entry_kind        (entry_kind),
    .entry_buffer      (entry_buffer),
    .entry_release     (entry_release),
    .entry_long_prefix (entry_long_prefix),
    .entry_out_shift   (entry_out_shift),
    .entry_pop         (entry_pop),
    .buffer_ready      (buffer_ready),
    .buffer_exponent   (buffer_exponent),
    .release_valid     (release_valid),
    .release_buffer    (release_buffer),
    .read_valid        (readout_read_valid),
    .read_buffer       (readout_read_buffer),
    .read_row          (readout_read_row),
    .bank_data         (bank_data),
    .fe_valid          (fe_valid),
    .fe_ready          (fe_ready),
    .fe_data           (fe_data),
    .fe_sop            (fe_sop),
    .fe_symbol         (fe_symbol),
    .slot_count        (slot_count),
    .slot_clamped      (slot_clamped),
    .busy              (readout_busy)
  );

endmodule
