# ============================================================================
# hold_classes.tcl  Hold buffers of a database counted by what they feed
# ============================================================================

# HOLD_ODB          database to read
# HOLD_LIMIT        largest total allowed (optional); above it the script
#                   prints a MISS line and exits 1
# HOLD_SHOW_OTHER   set to name the first ten buffers that reach no class
#
# The resizer names its hold buffers hold1, hold2 and so on. Each is followed
# forward, through logic where it sits ahead of a gate, to the first
# register or SRAM pin that it feeds, and counted under that pin's class.

proc buffer_like {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

proc load_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set name [$inst getName]
    if {[$master isBlock]} { return "SRAM inputs" }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
        if {$pin eq "SI"} { return "scan inputs (SI)" }
        if {[string match *reset_sync* $name] || [string match *_sync.* $name]} { return "synchronizers" }
        if {[string match u_intake* $name]} { return "register D, intake" }
        if {[string match u_apb* $name]} { return "register D, APB registers" }
        return "register D, other units"
    }
    if {[string match ICG* [$master getName]]} { return "clock gate enables" }
    return ""
}

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

set classes {}
set cells {}
set total 0
set shown 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![buffer_like $master]} continue
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    dict incr cells [$master getName]
    set class ""
    set pending [list [[$inst findITerm Y] getNet]]
    set seen {}
    while {$class eq "" && [llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]]} { set class "output ports" }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set found [load_class $iterm]
            if {$found eq ""} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
                continue
            }
            if {$found ne ""} {
                set class $found
                break
            }
        }
    }
    if {$class eq ""} {
        set class "other"
        if {[info exists ::env(HOLD_SHOW_OTHER)] && [incr shown] <= 10} { puts "other: [$inst getName]" }
    }
    dict incr classes $class
    incr total
}
dict for {class count} $classes {
    puts [format "hold class  %-28s %6d" $class $count]
}
puts [format "hold class  %-28s %6d" total $total]
dict for {cell count} $cells {
    puts [format "hold cell   %-28s %6d" $cell $count]
}

if {[info exists ::env(HOLD_LIMIT)] && $::env(HOLD_LIMIT) ne ""} {
    if {$total > $::env(HOLD_LIMIT)} {
        puts "MISS hold buffers: $total, more than $::env(HOLD_LIMIT)"
        exit 1
    }
    puts "PASS hold buffers: $total, at most $::env(HOLD_LIMIT)"
}
