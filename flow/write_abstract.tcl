# ============================================================================
# write_abstract.tcl  Abstract LEF of the routed block
# ============================================================================

read_db $::env(VIEW_ODB)

# The technology holds M1 to M7 only, so the abstract has no shape above M7.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
