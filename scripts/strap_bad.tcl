# ============================================================================
# strap_bad.tcl  Bad input for the strap-share check of flow/check_grid.tcl
# ============================================================================

# Reads a floorplan database, widens every M6 strap of VDD and VSS to four
# times its width (a shape on top of each, so that the grid stays connected
# and only the share is wrong) and sources the grid check, which must stop
# with FLW-0135 (M6 straps above 10% of the tracks). Run as:
#   STRAP_BAD_ODB=2_floorplan.odb openroad -no_init -exit scripts/strap_bad.tcl
read_db $::env(STRAP_BAD_ODB)

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
set widened 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$vertical} {
            set half [expr {3 * ($x1 - $x0) / 2}]
            odb::dbSBox_create $swire $layer [expr {$x0 - $half}] $y0 [expr {$x1 + $half}] $y1 STRIPE
        } else {
            set half [expr {3 * ($y1 - $y0) / 2}]
            odb::dbSBox_create $swire $layer $x0 [expr {$y0 - $half}] $x1 [expr {$y1 + $half}] STRIPE
        }
        incr widened
    }
}
puts "strap_bad: $widened M6 straps widened four times"

source [file join [file dirname [info script]] .. flow check_grid.tcl]
