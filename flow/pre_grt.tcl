# ============================================================================
# pre_grt.tcl  Routing layers and capacity for global routing
# ============================================================================

# Signals route on M2 to M7. The tree routes on M4 and above, in line with
# the M5 figures that its wires were estimated with.
set_routing_layers -signal M2-M7 -clock M4-M7

# A quarter of each layer's tracks is held back for the detailed router.
set_global_routing_layer_adjustment M2-M7 0.25

# Shift paths within a clock leaf keep their own hold margin, which the
# repair after global routing would otherwise raise to the main one. Their
# checks are set aside for that repair and restored by flow/post_grt.tcl.
source $::env(SLTX_ROOT)/flow/hold_repair.tcl
set ::scan_flops [sltx_same_leaf_scan_flops]
if {[llength $::scan_flops]} { set_disable_timing -from CLK -to SI $::scan_flops }
