# ============================================================================
# sltx_clocks.tcl  Core clock period of SLTX, the one place that states it
# ============================================================================

# Release 3.0's speed grade: 1,228.8 MHz, 20 times the 61.44 Msps sample
# rate, rounded down to 813.8 ps as 904 ps was for 1,105.92 MHz
# (specification, section 10.10). Every SDC sources this file; the flow's
# synthesis target (flow/config.mk) reads it; make check-period holds
# design.json's clock and the bench's timed runs to it.
set sltx_clk_period 813.8
