# ============================================================================
# place_checks.tcl  Supply, Vt mix and timing of the placed design
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Cells added since the grid (repair and scan buffers) join the supplies
# by the grid's global connections.
global_connect

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr open }
    }
}
if {$open} {
    utl::error FLW 160 "place: $open supply pins unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

# Taps, fill and decap are left out of the count, as are the macros.
set cells 0
set flavours {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
    dict incr flavours $flavour
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]
utl::info FLW 161 [format "place: %d cells, Vt mix %s, SLVT %.1f%%" $cells $flavours $share]
if {$share > 32.0} {
    utl::error FLW 162 [format "place: SLVT is %.1f%% of the cells, above 32%%" $share]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Worst slack and TNS count every scene; the path lists are at the slow
# corner for setup and the fast corner for hold.
set report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 30 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
report_worst_slack -max
report_tns -max
report_worst_slack -min
