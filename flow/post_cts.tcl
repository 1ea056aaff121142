# ============================================================================
# post_cts.tcl  SRAM clocks, constraints against the tree, repair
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

# Nets below net, through the tree's buffers, that clock registers.
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set clocks_register 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[is_register $master]} {
                set clocks_register 1
            } elseif {[is_clock_buffer $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {$clocks_register} { lappend leaves $current }
    }
    return $leaves
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [[$iterm getInst] getBBox]] }
    }
    return {}
}

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each SRAM goes onto the leaf of its own bank's gated tree whose buffer
# stands nearest its clock pin, so that it is clocked with the bank
# controller's registers that launch its inputs and take its outputs.
dict for {name net_name} $::sram_clock_nets {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [centre [$pin getBBox]] x y
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets [$block findNet $net_name]] {
        lassign [driver_point $leaf] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 172 "cts: the tree of $net_name clocks no register for $name"
    }
    $pin connect $best
    utl::info FLW 173 [format "cts: %s/clk on %s, %.1f um from its buffer" $name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Test clock branch
# ----------------------------------------------------------------------------

# The tree builder balances the test clock mux's clk input like a gate with
# a short branch and puts a chain of delay buffers ahead of it (26 in run
# 006). In shift that clocks the APB registers about 380 ps after the core's
# and broke hold at 312 endpoints. In func the input is off, so the chain is
# taken out and the mux input joins the leaf net ahead of it.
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
        $input disconnect
        $input connect $net
        foreach buffer $chain {
            set output [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
        utl::info FLW 175 "cts: [llength $chain] delay buffers taken off [$inst getName]/[[$input getMTerm] getName]"
    }
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

source $::env(SLTX_ROOT)/flow/tree_constraints.tcl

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

repair_timing_helper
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
