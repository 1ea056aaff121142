# ============================================================================
# setup.tcl  Constraint checks that stop the flow
# ============================================================================

# Every endpoint and port must be constrained and every register clocked.
# check_setup lists the misses, and any miss stops the flow. Its multiple
# clock check is left out because it ignores case analysis, so it would
# name every register behind the test clock mux.
proc sltx_check_setup {stage} {
    set report [file join $::env(REPORTS_DIR) check_setup_$stage.rpt]
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
        -no_input_delay -no_output_delay > $report
    set file [open $report r]
    set found [string trim [read $file]]
    close $file
    if {$found ne ""} {
        puts $found
        utl::error FLW 140 "setup: check_setup at $stage found unconstrained or unclocked timing, see $report"
    }
    utl::info FLW 141 "setup: check_setup at $stage is clean"
}
