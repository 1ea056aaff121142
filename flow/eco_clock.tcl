# ============================================================================
# eco_clock.tcl  Clock-tree threshold ECO on the routed database
# ============================================================================

# The tree builder balances the core tree at the clock gates' inputs and
# leaves the clones' own nets alone, so a clone's delay, which follows its
# load, and the routed wires reach the registers unbalanced. In run 024 the
# registers' arrivals at SS spread over 96.9 ps at sign-off against the
# target of 66 ps: the earliest hung under lightly loaded clones near the
# SRAMs, the latest under the readout FIFO's branch. This stage swaps clock
# buffers and gates between threshold flavours of the same footprint, so
# that neither placement nor routing changes: slower flavours on branches
# that reach only early registers, faster ones on branches that reach only
# late registers, until the spread is within the aim below.
set spread_aim 56.0
set swap_limit 300

# One corner only, the slow one, where sign-off measures the spread
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set route_odb [file join $::env(RESULTS_DIR) 5_route.odb]
read_db $route_odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 5_4_clock.spef]
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(SLTX_SDC)

# ----------------------------------------------------------------------------
# Tree above each register
# ----------------------------------------------------------------------------

# A register's arrival is the mean of its early and late arrival, so the
# derates of the constraints cancel as in sign-off's spread.
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { return "" }
    return [expr {($late + $early) / 2.0}]
}

proc driver_cell {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [get_cells -of_objects $driver]
    }
    return ""
}

set sinks {}
set above [dict create]
set below [dict create]
# The APB registers, which the test clock mux also reaches from clk, are
# left out, as in sign-off's spread of clk.
foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {$clocks ne "clk" || [arrival $pin] eq ""} continue
    lappend sinks $name
    set path {}
    set cell [driver_cell $pin]
    while {$cell ne ""} {
        set master [get_property $cell ref_name]
        if {![regexp {^(BUFx|ICGx)} $master]} break
        set cell_name [get_full_name $cell]
        lappend path $cell_name
        dict lappend below $cell_name $name
        set input [get_pins -of_objects $cell -filter "direction == input && name != ENA && name != SE"]
        set cell [driver_cell [lindex $input 0]]
    }
    dict set above $name $path
}
utl::info FLW 192 "eco clock: [llength $sinks] registers on clk below [dict size $below] tree cells"

# Arrivals are kept per register and read again below a swapped cell.
proc measure {names} {
    foreach name $names {
        set ::arrivals($name) [arrival [get_pins $name]]
    }
}

proc spread {} {
    set low ""
    set high ""
    foreach {name value} [array get ::arrivals] {
        if {$low eq "" || $value < $low} { set low $value; set ::earliest $name }
        if {$high eq "" || $value > $high} { set high $value; set ::latest $name }
    }
    return [list $low $high]
}

proc flavour {master side} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem current]} { return "" }
    set order [expr {$side eq "slower" ? {SL L R} : {R L SL}}]
    set index [lsearch $order $current]
    if {$index < 0 || $index == [llength $order] - 1} { return "" }
    return "${stem}[lindex $order [expr {$index + 1}]]"
}

# ----------------------------------------------------------------------------
# Swaps from the registers up
# ----------------------------------------------------------------------------

# The earliest and the latest register take turns. Along its tree path the
# cell nearest the register is tried first, and a swap is kept only where it
# narrows the spread.
measure $sinks
lassign [spread] low high
set start [expr {$high - $low}]
set swaps 0
set side slower
set stuck 0
while {$high - $low > $spread_aim && $swaps < $swap_limit && $stuck < 2} {
    set target [expr {$side eq "slower" ? $::earliest : $::latest}]
    set kept 0
    foreach cell_name [dict get $above $target] {
        set cell [get_cells $cell_name]
        set master [get_property $cell ref_name]
        set next [flavour $master $side]
        if {$next eq "" || ![llength [get_lib_cells -quiet */$next]]} continue
        set saved [array get ::arrivals]
        replace_cell $cell [lindex [get_lib_cells */$next] 0]
        measure [dict get $below $cell_name]
        lassign [spread] new_low new_high
        if {$new_high - $new_low < $high - $low - 0.05} {
            set low $new_low
            set high $new_high
            incr swaps
            set kept 1
            break
        }
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        array set ::arrivals $saved
    }
    if {$kept} {
        set stuck 0
    } else {
        incr stuck
    }
    set side [expr {$side eq "slower" ? "faster" : "slower"}]
}

# A swap also changes the load on the cell above it, so the spread is read
# once more over every register.
measure $sinks
lassign [spread] low high
utl::info FLW 193 [format "eco clock: %d swaps, spread at SS %.1f ps before, %.1f ps after" $swaps $start [expr {$high - $low}]]

set report [file join $::env(REPORTS_DIR) 5_4_eco_clock.rpt]
set file [open $report w]
puts $file [format "spread at SS: %.1f ps before, %.1f ps after, %d swaps" $start [expr {$high - $low}] $swaps]
puts $file "earliest $::earliest, latest $::latest"
puts $file [format "setup at SS after: %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
close $file

# ----------------------------------------------------------------------------
# Swaps onto the routed database
# ----------------------------------------------------------------------------

# As in the threshold ECO after this stage, the swaps go onto a fresh copy
# of the routed database, because the extraction reorders the wires of this
# session's copy.
set routed [odb::dbDatabase_create]
odb::read_db $routed $route_odb
set routed_block [[$routed getChip] getBlock]
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
    set copy [$routed_block findInst [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[[$copy getMaster] getName] eq $master} continue
    $copy swapMaster [$routed findMaster $master]
    incr changed
}
odb::write_db $routed $route_odb
utl::info FLW 194 "eco clock: $changed cells swapped in the routed database"
