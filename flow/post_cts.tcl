# ============================================================================
# post_cts.tcl  Scan order, constraints against the tree, repair
# ============================================================================

set block [ord::get_db_block]

proc is_register {master} {
    return [regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} [$master getName]]
}

proc is_clock_buffer {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source $::env(SLTX_ROOT)/flow/scan_restitch.tcl

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

source $::env(SLTX_ROOT)/flow/tree_constraints.tcl

# ----------------------------------------------------------------------------
# Test clock branch
# ----------------------------------------------------------------------------

# The tree builder balances the test clock mux's clk input like a gate with
# a short branch and puts a chain of delay buffers ahead of it (26 in run
# 006), which clocked the APB registers about 380 ps after the core's in
# shift and broke hold at 312 endpoints. Run 008 took the whole chain out
# and clocked them 85 ps early. The chain is now cut where the clk arrival
# at the mux input, plus the APB branch's own latency below the mux, comes
# nearest the core's mean latency at SS, so that the two domains are
# clocked alike in shift. In func the input is off.
proc slow_corner_time {pin clock} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock]} { return "" }
    dict for {corner time} [dict get $times $clock] {
        if {[string match -nocase *slow* $corner]} { return $time }
    }
    return ""
}

proc slow_mean {pins} {
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            if {[string match -nocase *slow* $corner]} {
                set sum [expr {$sum + $time}]
                incr count
            }
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

foreach inst [$block getInsts] {
    if {![string match *clock_mux* [$inst getName]] || [is_clock_buffer [$inst getMaster]]} continue
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set net [$input getNet]
        set chain {}
        while {[llength [$net getITerms]] == 2} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match delaybuf* [$driver getName]]} break
            lappend chain $driver
            set net [[$driver findITerm A] getNet]
        }
        if {![llength $chain]} continue

        # Latencies at SS: the core's registers, the APB registers, and the
        # pclk arrival at the mux's pclk input.
        set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
        set core_mean [slow_mean [dict get $latencies clk]]
        set apb_mean [slow_mean [dict get $latencies pclk]]
        set mux_name [string map {\\ {}} [$inst getName]]
        set pclk_in [slow_corner_time [get_pins $mux_name/B1] pclk]
        if {$core_mean eq "" || $apb_mean eq "" || $pclk_in eq ""} {
            utl::error FLW 176 "cts: no SS latency for the test clock branch of [$inst getName]"
        }
        set target [expr {$core_mean - ($apb_mean - $pclk_in)}]

        # Candidates from the source net (no buffer kept) along the chain.
        set source_net $net
        set first [lindex $chain end]
        set candidates [list [list $source_net [slow_corner_time [get_pins [string map {\\ {}} [$first getName]]/A] clk] {}]]
        set kept {}
        foreach buffer [lreverse $chain] {
            lappend kept $buffer
            set out [[$buffer findITerm Y] getNet]
            lappend candidates [list $out [slow_corner_time [get_pins [string map {\\ {}} [$buffer getName]]/Y] clk] $kept]
        }

        # Run 015 found even the source net 41 ps late, so the nets above
        # it, up the tree's buffers to the trunk, are candidates too.
        set up $source_net
        while {1} {
            set driver ""
            foreach iterm [$up getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![is_clock_buffer [$driver getMaster]]} break
            set up [[$driver findITerm A] getNet]
            lappend candidates [list $up [slow_corner_time [get_pins [string map {\\ {}} [$driver getName]]/A] clk] {}]
        }

        set best ""
        foreach candidate $candidates {
            lassign $candidate cnet ctime ckept
            if {$ctime eq ""} continue
            set off [expr {abs($ctime - $target)}]
            if {$best eq "" || $off < [lindex $best 0]} { set best [list $off $cnet $ckept $ctime] }
        }
        if {$best eq ""} {
            utl::error FLW 177 "cts: no SS arrival along the test clock chain of [$inst getName]"
        }
        lassign $best off cut_net keep cut_time
        set removed {}
        foreach buffer $chain {
            if {$buffer ni $keep} { lappend removed $buffer }
        }
        $input disconnect
        $input connect $cut_net
        foreach buffer $removed {
            set output [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
        utl::info FLW 175 [format "cts: test clock chain of %s/%s cut after %d of %d delay buffers, arrival %.1f ps against %.1f ps (core mean %.1f, APB branch below the mux %.1f)" \
            [$inst getName] [[$input getMTerm] getName] [llength $keep] [llength $chain] \
            [expr {$cut_time * 1e12}] [expr {$target * 1e12}] [expr {$core_mean * 1e12}] [expr {($apb_mean - $pclk_in) * 1e12}]]
    }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan enable and test mode trees
# ----------------------------------------------------------------------------

# Both modes hold scan_en and test_mode constant, and the repairs skip a
# constant net, which left scan_en_buffer driving 7,329 SE pins with a 65 ns
# edge. Their case analysis is lifted for one repair of slew and load.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------------

source $::env(SLTX_ROOT)/flow/hold_repair.tcl
repair_timing_helper -setup
sltx_repair_hold $::env(HOLD_SLACK_MARGIN) $::env(SCAN_HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree figures
# ----------------------------------------------------------------------------

source $::env(SLTX_ROOT)/flow/clock_report.tcl
sltx_clock_report [file join $::env(REPORTS_DIR) 4_cts_clock.rpt]

set report [file join $::env(REPORTS_DIR) 4_cts_timing.rpt]
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded >> $report
report_worst_slack -max
report_tns -max
report_worst_slack -min
