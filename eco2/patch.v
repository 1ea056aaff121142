// ============================================================================
// patch.v  Next-state logic of ECO 2 on release 2.0's nets
// ============================================================================

// The logic of eco2/rtl.patch, written on the signals that eco2/taps.py
// finds in the routed netlist. Outputs named d_* drive the D pin of a
// register; each register's own value comes back as an input. The old D
// nets of irq and prdata[4:3] are inputs, and their new D nets outputs.
// The beat's clamp and the D pins of skid_clamp and fe_clamp are mapped by
// hand in eco2/clamp.v, because the clamp taps arrive late in the cycle;
// this module gives that logic its early terms.
module sltx_eco2_patch (
  // Readout
  input  wire       fifo_read,
  input  wire       skid_valid,
  input  wire       fe_valid,
  input  wire       fe_ready,
  input  wire       slot_sent,
  input  wire       core_reset,
  input  wire       skid_clamp,
  input  wire       fe_clamp,
  input  wire       slot_clamp,
  input  wire       slot_clamped,
  output wire       skid_keep_n,
  output wire       fifo_read_n,
  output wire       fe_skid,
  output wire       fe_head,
  output wire       fe_hold,
  output wire       d_slot_clamp,
  output wire       d_slot_clamped,

  // Status transfer
  input  wire       status_start,
  input  wire       status_capture,
  input  wire       status_loaded,
  input  wire       core_reset_seen,
  input  wire       apb_reset,
  input  wire       send_clamped,
  input  wire       hold_clamped,
  input  wire       mirror_clamped,
  output wire       d_send_clamped,
  output wire       d_hold_clamped,
  output wire       d_mirror_clamped,

  // Interrupt
  input  wire       slot_event,
  input  wire       commit_queued,
  input  wire       commit_in_flight,
  input  wire       d_commit_queued,
  input  wire       d_commit_in_flight,
  input  wire       irq_status_write,
  input  wire       irq_enable_write,
  input  wire       pwdata_3,
  input  wire       pwdata_4,
  input  wire       irq_status_3,
  input  wire       irq_status_4,
  input  wire       irq_enable_3,
  input  wire       irq_enable_4,
  input  wire       d_irq_old,
  output wire       d_irq_status_3,
  output wire       d_irq_status_4,
  output wire       d_irq_enable_3,
  output wire       d_irq_enable_4,
  output wire       d_irq,

  // Read data
  input  wire       read_enable_live,
  input  wire       paddr_2,
  input  wire       paddr_3,
  input  wire       paddr_4,
  input  wire       paddr_5,
  input  wire       d_prdata_3_old,
  input  wire       d_prdata_4_old,
  output wire       d_prdata_3,
  output wire       d_prdata_4
);

  // Early terms of the clamp carried with the beat: skid_clamp takes the
  // head's clamp when the FIFO is read and keeps its value otherwise;
  // fe_clamp takes the skid register's clamp or the head's, by skid_valid,
  // when the output register loads, and keeps its value otherwise, all under
  // the core reset.
  assign fifo_read_n = !fifo_read;
  assign skid_keep_n = !(skid_clamp & !fifo_read);
  assign fe_skid     = !core_reset & skid_valid & skid_clamp;
  assign fe_head     = !core_reset & !skid_valid;
  assign fe_hold     = !core_reset & fe_clamp;

  assign d_slot_clamp   = core_reset ? 1'b0 : ((slot_clamp & !slot_sent) | (fe_valid & fe_ready & fe_clamp));
  assign d_slot_clamped = core_reset ? 1'b0 : (slot_sent ? slot_clamp : slot_clamped);

  // Status word bit 50
  assign d_send_clamped   = status_start ? slot_clamped : send_clamped;
  assign d_hold_clamped   = status_capture ? send_clamped : hold_clamped;
  assign d_mirror_clamped = (apb_reset | core_reset_seen) ? 1'b0 : (status_loaded ? hold_clamped : mirror_clamped);

  // SEND_PENDING falls when both commit flags are next clear. Their D nets
  // carry the APB reset too, which clears the interrupt bits anyway.
  wire commit_done = (commit_queued | commit_in_flight) & !(d_commit_queued | d_commit_in_flight);
  wire clamp_event = slot_event & hold_clamped;

  assign d_irq_status_3 = !apb_reset & ((irq_status_3 & !(irq_status_write & pwdata_3)) | clamp_event);
  assign d_irq_status_4 = !apb_reset & ((irq_status_4 & !(irq_status_write & pwdata_4)) | commit_done);
  assign d_irq_enable_3 = !apb_reset & (irq_enable_write ? pwdata_3 : irq_enable_3);
  assign d_irq_enable_4 = !apb_reset & (irq_enable_write ? pwdata_4 : irq_enable_4);
  assign d_irq          = d_irq_old | (d_irq_status_3 & d_irq_enable_3) | (d_irq_status_4 & d_irq_enable_4);

  // Register index 5 (STATUS), 6 (IRQ_STATUS) and 7 (IRQ_ENABLE)
  wire index_status     = !paddr_5 &  paddr_4 & !paddr_3 &  paddr_2;
  wire index_irq_status = !paddr_5 &  paddr_4 &  paddr_3 & !paddr_2;
  wire index_irq_enable = !paddr_5 &  paddr_4 &  paddr_3 &  paddr_2;

  assign d_prdata_3 = d_prdata_3_old | (read_enable_live & ((index_status & mirror_clamped) |
                      (index_irq_status & irq_status_3) | (index_irq_enable & irq_enable_3)));
  assign d_prdata_4 = d_prdata_4_old | (read_enable_live & ((index_irq_status & irq_status_4) |
                      (index_irq_enable & irq_enable_4)));

endmodule
