# ============================================================================
# scan_ends.tcl  Synchronizer stages that no chain may end on
# ============================================================================

# A chain must not end on the first stage of a synchronizer: the first flop
# of an sltx_sync_bit, or any flop whose D is fed from a register of the
# other clock.
set ::synchronizers {}
set file [open $::env(OBJECTS_DIR)/wrappers.txt r]
while {[gets $file line] >= 0} {
    lassign $line wrapper path
    if {$wrapper eq "sltx_sync_bit"} { lappend ::synchronizers $path }
}
close $file

set ::domain {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict set ::domain [get_full_name $cell] [get_name $clock]
    }
}

proc driver_name {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [string map {\\ {}} [[$other getInst] getName]] }
    }
    return ""
}

proc first_stage {inst} {
    set domain $::domain
    set name [string map {\\ {}} [$inst getName]]
    foreach path $::synchronizers {
        if {[string first "$path." $name] == 0} {
            return [expr {[string first "$path." [driver_name [$inst findITerm D]]] != 0}]
        }
    }
    if {![dict exists $domain $name]} { return 0 }
    set own [dict get $domain $name]
    foreach start [get_fanin -to [sta::find_pin $name/D] -startpoints_only -flat] {
        set pin [get_full_name $start]
        set slash [string last / $pin]
        if {$slash < 0} continue
        set source [string range $pin 0 $slash-1]
        if {[dict exists $domain $source] && [dict get $domain $source] ne $own} { return 1 }
    }
    return 0
}
