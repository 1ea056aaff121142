# ============================================================================
# check_grid.tcl  Supply connections, feed lines and strap shares
# ============================================================================

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            utl::warn FLW 130 "grid: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            incr open
        }
    }
}
if {$open} {
    utl::error FLW 131 "grid: $open supply pins unconnected"
}

# Standard cells are not placed yet, so only the grid and the macros count.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# ----------------------------------------------------------------------------
# M7 straps on the feed lines
# ----------------------------------------------------------------------------

# Every VDD line (x = 20i + 5 um) and VSS line (x = 20i + 15 um) inside the
# core carries a strap of its net, centred on the line.
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            dict lappend straps $net_name [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}

set missing 0
foreach net_name {VDD VSS} offset {5 15} {
    set centres [lsort -unique -integer [dict get $straps $net_name]]
    for {set line [expr {$offset * $micron}]} {$line < [$core xMax]} {incr line [expr {20 * $micron}]} {
        if {$line - 272 < [$core xMin] || $line + 272 > [$core xMax]} continue
        if {[lsearch -exact $centres $line] < 0} {
            utl::warn FLW 132 "grid: no $net_name strap on the feed line at x = [expr {$line / double($micron)}] um"
            incr missing
        }
    }
}
if {$missing} {
    utl::error FLW 133 "grid: $missing feed lines carry no strap"
}

# ----------------------------------------------------------------------------
# Strap shares
# ----------------------------------------------------------------------------

# A track counts as taken where a strap, widened by the layer's spacing and
# half a minimum wire, covers it. The share is the taken track length over
# all track length inside the core.
proc strap_share {layer_name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]

    if {$vertical} {
        set low [$core xMin]
        set high [$core xMax]
        set positions [$grid getGridX]
        set span [expr {[$core yMax] - [$core yMin]}]
    } else {
        set low [$core yMin]
        set high [$core yMax]
        set positions [$grid getGridY]
        set span [expr {[$core xMax] - [$core xMin]}]
    }
    set tracks {}
    foreach position $positions {
        if {$position >= $low && $position <= $high} { lappend tracks $position }
    }

    set taken 0.0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$vertical} {
                    set low [expr {[$box xMin] - $keep}]
                    set high [expr {[$box xMax] + $keep}]
                    set length [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
                } else {
                    set low [expr {[$box yMin] - $keep}]
                    set high [expr {[$box yMax] + $keep}]
                    set length [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
                }
                if {$length <= 0} continue
                foreach track $tracks {
                    if {$track > $low && $track < $high} { set taken [expr {$taken + $length}] }
                }
            }
        }
    }
    return [expr {100.0 * $taken / ([llength $tracks] * double($span))}]
}

set m6_share [strap_share M6]
set m7_share [strap_share M7]
utl::info FLW 134 [format "grid: straps take %.1f%% of M6 tracks and %.1f%% of M7 tracks over the core" $m6_share $m7_share]
if {$m6_share > 10.0} {
    utl::error FLW 135 [format "grid: M6 straps take %.1f%% of the tracks, above 10%%" $m6_share]
}
if {$m7_share > 20.0} {
    utl::error FLW 136 [format "grid: M7 straps take %.1f%% of the tracks, above 20%%" $m7_share]
}
