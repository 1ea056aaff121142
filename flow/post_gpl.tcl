# ============================================================================
# post_gpl.tcl  Scan chains and spare groups after global placement
# ============================================================================

source $::env(SLTX_ROOT)/flow/scan_stitch.tcl
source $::env(SLTX_ROOT)/flow/spares.tcl
