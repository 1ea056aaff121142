# ============================================================================
# post_cts.tcl  Constraints against the built tree, then repair
# ============================================================================

# The port delays count from the tree's mean arrival, which exists only now,
# so the SDC is read again before timing repair. ORFS has unset SDC_FILE by
# this step, so the path comes under its own name.
set ::clock_tree_built 1
read_sdc $::env(SLTX_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
