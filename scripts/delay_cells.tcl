# ============================================================================
# delay_cells.tcl  Hold cells at one corner: delay, slew and setup slack
# ============================================================================

# DELAY_ODB      routed database
# DELAY_SPEF     sign-off's parasitics of the corner
# DELAY_CORNER   SS, TT or FF
# DELAY_SDC      mode constraints
# PLATFORM_DIR   derived platform, for the corner's libraries
#
# For every hold cell type (instances named hold1, hold2 ...): the count,
# how many are timed in the mode, the mean and largest cell delay and the
# largest output slew of those, and the worst setup slack of a path through
# a cell of that type.

source [file join [file dirname [info script]] .. flow corner_libraries.tcl]
foreach file [corner_libraries $::env(PLATFORM_DIR) $::env(DELAY_CORNER)] {
    read_liberty $file
}
read_db $::env(DELAY_ODB)
read_spef $::env(DELAY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DELAY_SDC)

# Arrivals exist only once the timer has searched.
sta::worst_slack_cmd max

set cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict lappend cells [[$inst getMaster] getName] [$inst getName]
    }
}

proc late_arrival {pin} {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL"} { return "" }
    return [expr {[$path arrival] * 1e12}]
}

dict for {master names} $cells {
    set sum 0.0
    set largest 0.0
    set slew 0.0
    set timed 0
    foreach name $names {
        set arrival_in [late_arrival [get_pins $name/A]]
        set arrival_out [late_arrival [get_pins $name/Y]]
        if {$arrival_in eq "" || $arrival_out eq ""} continue
        incr timed
        set delay [expr {$arrival_out - $arrival_in}]
        set sum [expr {$sum + $delay}]
        set largest [expr {max($largest, $delay)}]
        set slew [expr {max($slew, [get_property [get_pins $name/Y] slew_max])}]
    }
    set through [lmap name $names {get_pins $name/Y}]
    set worst [sta::worst_slack_cmd max]
    set path [find_timing_paths -through $through -path_delay max -group_path_count 1]
    if {[llength $path]} { set worst [get_property [lindex $path 0] slack] }
    if {!$timed} {
        puts [format "delay cells %s %-22s count %5d timed     0  (none timed in this mode)" $::env(DELAY_CORNER) $master [llength $names]]
        continue
    }
    puts [format "delay cells %s %-22s count %5d timed %5d  delay mean %5.1f max %5.1f ps  slew max %5.1f ps  setup through %+7.1f ps" \
        $::env(DELAY_CORNER) $master [llength $names] $timed [expr {$sum / $timed}] $largest $slew $worst]
}
