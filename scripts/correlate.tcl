# ============================================================================
# correlate.tcl  Endpoint slacks as the flow or sign-off times them
# ============================================================================

# CORR_ODB        database to time
# CORR_SESSION    flow (slow and fast corners in one session) or single
# CORR_CORNER     SS or FF, for a single-corner session
# CORR_PARASITICS placement, grt, or the path of a SPEF
# CORR_OUT        folder for the reports

set out $::env(CORR_OUT)
file mkdir $out
set platform $::env(PLATFORM_DIR)
set nldm /opt/orfs/flow/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc corner_libs {corner} {
    global nldm platform
    set libs {}
    foreach vt {R L SL} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set folder $nldm
            if {$group eq "SEQ" && [info exists ::env(CORR_SEQ_DIR)]} { set folder $::env(CORR_SEQ_DIR) }
            set found [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2\[0-2\]*.lib*]
            if {[llength $found] != 1} { error "correlate: no single $group ${vt}VT $corner library" }
            lappend libs [lindex $found 0]
        }
    }
    lappend libs $platform/lib/NLDM/fakeram_256x64.lib
    return $libs
}

if {$::env(CORR_SESSION) eq "flow"} {
    define_corners slow fast
    foreach corner {slow fast} lib_corner {SS FF} {
        foreach lib [corner_libs $lib_corner] { read_liberty -corner $corner $lib }
    }
    set scenes {max slow min fast}
} else {
    foreach lib [corner_libs $::env(CORR_CORNER)] { read_liberty $lib }
    set scenes {}
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

# Parasitics come before the SDC, whose port delays count from the mean
# clock arrival at the moment it is read.
read_db $::env(CORR_ODB)
source $::env(SLTX_ROOT)/flow/rc.tcl
switch -glob -- $::env(CORR_PARASITICS) {
    placement { estimate_parasitics -placement }
    grt       { estimate_parasitics -global_routing }
    default   { read_spef $::env(CORR_PARASITICS) }
}
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach {side word} {max setup min hold} {
    set scene_args {}
    if {$scenes ne ""} { set scene_args [list -scenes [dict get $scenes $side]] }
    report_checks -path_delay $side {*}$scene_args -group_path_count 100000 -endpoint_path_count 1 \
        -format end -digits 4 > $out/$word.end
    report_worst_slack -$side -digits 4
    foreach pin [split $::env(CORR_PINS)] {
        report_checks -path_delay $side {*}$scene_args -to $pin -format full_clock_expanded \
            -fields {slew cap fanout} -digits 4 >> $out/$word.paths
    }
}

if {[info exists ::env(CORR_EXTRA)]} { source $::env(CORR_EXTRA) }
