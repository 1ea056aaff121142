# ============================================================================
# path_classes.tcl  Setup paths at SS as JSON for path classes
# ============================================================================

# PATHS_ODB     routed database
# PATHS_SPEF    its SS parasitics (sign-off's extraction)
# PATHS_OUT     JSON file written
# PATHS_SLACK   largest slack reported, in the kit's time unit (ps)
# PLATFORM_DIR  derived platform

source [file join [file dirname [info script]] .. flow corner_libraries.tcl]

define_corners SS
foreach file [corner_libraries $::env(PLATFORM_DIR) SS] {
    read_liberty -corner SS $file
}
read_db $::env(PATHS_ODB)
read_spef -corner SS $::env(PATHS_SPEF)

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints sltx_func.sdc]
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $::env(PATHS_SLACK) -format json > $::env(PATHS_OUT)
