# ============================================================================
# shift_hold.tcl  Hold repair in shift mode after the tree
# ============================================================================

# The flow times func alone, where test_mode and scan_en are 0. In shift
# the scan inputs of the flops are live, and the APB registers are clocked
# from clk through the test clock mux, so paths between the two domains and
# along the chains have hold checks that func never sees (run 008: -107 ps
# at SS on 87 endpoints at sign-off). This session reads the tree's database
# with the shift constraints at SS and FF and repairs hold only; a setup
# repair here would see the 10 ns shift period. The buffers that it adds sit
# on shift paths (scan inputs, paths from the APB domain, reset pins), which
# in func are off or bounded only by a whole clk period.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

# Buffers that served only the scan inputs before the chains were stitched
# again by leaf (flow/scan_restitch.tcl) drive nothing now. They are removed
# here, ahead of any timing: removed in the tree step's session, which had
# timed the design, they crashed its next repair. The tree's dummy loads
# sit on clock nets and stay, and so do the spare buffers (dont_touch).
set block [ord::get_db_block]
set removed 0
while {1} {
    set idle {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        lappend idle $inst
    }
    if {![llength $idle]} break
    foreach inst $idle {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
}
utl::info FLW 184 "shift hold: $removed idle buffers removed"

# The port delays count from the mean clock arrival at the moment the SDC
# is read, so the wires are estimated first. Read on a bare netlist, the
# reference came out 18 ps off at FF, and sign-off found shift hold at the
# APB data inputs 4 ps short after a repair to 19 ps (run 014).
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $::env(SLTX_ROOT)/constraints/sltx_shift.sdc

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# left every register behind a clock gate untimed here while sign-off times
# them (run 010: -21.7 ps at SS from the readout into the APB chain, a path
# that this session never saw). scan_en is therefore held at 1 on the scan
# flops' SE pins alone, and the gates' SE pins stay free.
unset_case_analysis [get_ports scan_en]
set scan_enables {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF* && name !~ spare_*"] {
    lappend scan_enables {*}[get_pins -of_objects $cell -filter "name == SE"]
}
set_case_analysis 1 $scan_enables
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement

set report [file join $::env(REPORTS_DIR) 4_2_shift_hold.rpt]
set file [open $report w]
puts $file "shift hold before repair: worst [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
close $file
report_checks -path_delay min -group_path_count 10 -format end >> $report

source $::env(SLTX_ROOT)/flow/hold_repair.tcl
sltx_repair_hold $::env(HOLD_SLACK_MARGIN) $::env(SCAN_HOLD_SLACK_MARGIN)

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set file [open $report a]
puts $file "shift hold after repair: worst [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
close $file
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded >> $report
report_worst_slack -min

write_db $::env(RESULTS_DIR)/4_cts.odb
