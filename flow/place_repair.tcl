# ============================================================================
# place_repair.tcl  Setup repair ahead of detailed placement
# ============================================================================

# repair_design alone leaves the placed design up to 80 ps short at the
# slow corner; a setup pass on the global placement, legalized by the
# detailed placement that follows, takes about a quarter minute.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
