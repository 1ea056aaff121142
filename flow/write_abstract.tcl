# ============================================================================
# write_abstract.tcl  Abstract LEF of the routed block
# ============================================================================

read_db $::env(VIEW_ODB)

# The technology holds M1 to M7 only, so the abstract has no shape above M7.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)

# Supply strap columns on M7
set columns {}
foreach name {VDD VSS} {
    foreach pin [[[ord::get_db_block] findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M7"} {
                lappend columns [list [$box xMin] [$box xMax]]
            }
        }
    }
}
if {[llength $columns] == 0} { error "write_abstract: VDD and VSS have no M7 pins" }
set columns [lsort -integer -index 0 $columns]

# Obstructions
# The writer covers each occupied layer whole, the implant layers and M7
# over the supply straps too. Only M1 to M7 are kept, and M7 is left open
# over the straps, so that the chip's M7 grid can land on the VDD and VSS
# pins without crossing an obstruction.
set file [open $::env(VIEW_OUT)]
set lines [split [read $file] \n]
close $file

set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} { error "write_abstract: no OBS section in $::env(VIEW_OUT)" }

set units [[ord::get_db_tech] getDbUnitsPerMicron]
set kept {}
set layer ""
foreach line [lrange $lines $start+1 $end-1] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        continue
    }
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        error "write_abstract: cannot read this obstruction line: $line"
    }
    if {![regexp {^M[1-7]$} $layer]} {
        continue
    }
    if {$layer ne "M7"} {
        dict lappend kept $layer [list $x0 $y0 $x1 $y1]
        continue
    }
    set left [expr {round($x0 * $units)}]
    foreach column $columns {
        lassign $column low high
        if {$low > $left} {
            dict lappend kept M7 [list [expr {double($left) / $units}] $y0 [expr {double($low) / $units}] $y1]
        }
        set left [expr {max($left, $high)}]
    }
    if {$left < round($x1 * $units)} {
        dict lappend kept M7 [list [expr {double($left) / $units}] $y0 $x1 $y1]
    }
}

set obstructions [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $kept $layer]} continue
    lappend obstructions "    LAYER $layer ;"
    foreach rect [dict get $kept $layer] {
        lappend obstructions "     RECT  [join $rect { }] ;"
    }
}

set file [open $::env(VIEW_OUT) w]
puts -nonewline $file [join [concat [lrange $lines 0 $start-1] $obstructions [lrange $lines $end end]] \n]
close $file
