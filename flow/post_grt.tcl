# ============================================================================
# post_grt.tcl  Timing on the global routes
# ============================================================================

if {[llength $::scan_flops]} { unset_disable_timing -from CLK -to SI $::scan_flops }
estimate_parasitics -global_routing

set report [file join $::env(REPORTS_DIR) 5_1_grt_timing.rpt]
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 30 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Failing setup paths at SS, one per endpoint, for the path classes of the
# run records (scripts/path_classes.py)
set paths [file join $::env(REPORTS_DIR) 5_1_grt_paths.json]
report_checks -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -format json > $paths
