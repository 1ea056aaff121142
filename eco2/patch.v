// ============================================================================
// patch.v  Next-state logic of ECO 2 on release 2.0's nets
// ============================================================================

// The logic of eco2/rtl.patch, written on the signals that eco2/taps.py
// finds in the routed netlist. Outputs named d_* drive the D pin of a
// register; each register's own value comes back as an input. The old D
// nets of irq and prdata[4:3] are inputs, and their new D nets outputs.
// The group flags of the head's clamps (clamp_seen) are mapped by hand in
// eco2/clamp.v, because the clamp taps arrive late in the cycle; this
// module gives them their early term, clamp_stop.
module sltx_eco2_patch (
  // Readout
  input  wire       fifo_read,
  input  wire       fifo_empty,
  input  wire       head_last,
  input  wire       head_symbol_0,
  input  wire       head_symbol_1,
  input  wire       head_symbol_2,
  input  wire       head_symbol_3,
  input  wire       slot_sent,
  input  wire       core_reset,
  input  wire       clamp_seen_0,
  input  wire       clamp_seen_1,
  input  wire       clamp_seen_2,
  input  wire       slot_end,
  input  wire       slot_clamp,
  input  wire       slot_pending,
  input  wire       slot_clamped,
  output wire       clamp_stop,
  output wire       d_slot_end,
  output wire       d_slot_clamp,
  output wire       d_slot_pending,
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

  // The group flags load 0 in a core reset and while the FIFO is empty.
  // slot_end marks the cycle after the read of a slot's last beat; the
  // record of the slot passes then from slot_clamp to slot_pending, and
  // slot_sent loads slot_pending into slot_clamped.
  wire clamp_any = clamp_seen_0 | clamp_seen_1 | clamp_seen_2;

  assign clamp_stop     = core_reset | fifo_empty;
  assign d_slot_end     = !core_reset & fifo_read & head_last &
                          head_symbol_3 & head_symbol_2 & !head_symbol_1 & head_symbol_0;
  assign d_slot_clamp   = !core_reset & !slot_end & (slot_clamp | clamp_any);
  assign d_slot_pending = core_reset ? 1'b0 : (slot_end ? (slot_clamp | clamp_any) : slot_pending);
  assign d_slot_clamped = core_reset ? 1'b0 : (slot_sent ? slot_pending : slot_clamped);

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
