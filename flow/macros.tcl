# ============================================================================
# macros.tcl  SRAM columns, keep-outs and macro legality
# ============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]

proc um {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Find the SRAMs
# ----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend srams [list [$inst getName] $inst]
    }
}
if {[llength $srams] != 8} {
    utl::error FLW 110 "macros: found [llength $srams] fakeram_256x64, expected 8"
}

# Buffer A's banks sort ahead of buffer B's; each column runs north to
# south in bank order.
set srams [lmap pair [lsort -dictionary -index 0 $srams] {lindex $pair 1}]
set column_a [lrange $srams 0 3]
set column_b [lrange $srams 4 7]

set master [[lindex $srams 0] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]

# ----------------------------------------------------------------------------
# Column positions on the feed grid
# ----------------------------------------------------------------------------

# VDD feed lines run at x = 20i + 5 um and VSS at 20i + 15 um from the die
# origin. Each column must lie under one of each, with the 0.544 um strap
# and half a micron to spare inside its edges.
set site [um [[lindex [$block getRows] 0] getSpacing]]
set strap_margin [expr {0.272 + 0.5}]

proc crossed {x width margin} {
    foreach offset {5 15} {
        set first [expr {ceil(($x + $margin - $offset) / 20.0)}]
        set line [expr {20.0 * $first + $offset}]
        if {$line > $x + $width - $margin} { return 0 }
    }
    return 1
}

proc on_feed_grid {target width margin site direction} {
    for {set step 0} {$step < 400} {incr step} {
        foreach sign $direction {
            set x [expr {round(($target + $sign * $step * $site) * 1000) / 1000.0}]
            if {[crossed $x $width $margin]} { return $x }
        }
    }
    utl::error FLW 111 "macros: no column position near $target um lies under both feed lines"
}

# Column B at the east edge, or the nearest position west of it that both
# feed lines cross. Column A leaves a 50 um engine channel.
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set x_b [on_feed_grid [expr {$core_left + floor(($core_right - $width - $core_left) / $site) * $site}] \
    $width $strap_margin $site {-1}]
set channel 50.0
set x_a [on_feed_grid [expr {$core_left + round(($x_b - $channel - $width - $core_left) / $site) * $site}] \
    $width $strap_margin $site {1 -1}]

# ----------------------------------------------------------------------------
# Place the columns
# ----------------------------------------------------------------------------

# Both columns sit flush with the core's north edge, so the spare height
# leaves one strip of rows along the south edge. Stacked SRAMs stand one row
# apart. The lowest pin (rd_out[0] on M4) lies 48 nm above the macro's edge,
# and with abutted macros its wire breaks the M4 spacing to the obstruction
# of the macro below.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set gap $row_height
set core_top [um [$core yMax]]
set core_bottom [um [$core yMin]]
set stack [expr {4 * $height + 3 * $gap}]
set y_top [expr {$core_bottom + floor(($core_top - $core_bottom - $stack) / $row_height) * $row_height + $stack}]

foreach column [list $column_a $column_b] x [list $x_a $x_b] orient {MY R0} {
    set y $y_top
    foreach inst $column {
        set y [expr {$y - $height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus LOCKED
        set y [expr {$y - $gap}]
    }
}

utl::info FLW 112 [format "macros: column A at x = %.3f um (MY), column B at x = %.3f um (R0), channel %.3f um" \
    $x_a $x_b [expr {$x_b - $x_a - $width}]]

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------

set boxes {}
foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        utl::error FLW 113 "macros: $name is rotated ([$inst getOrient]); its M4 pins must stay on a vertical edge"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 114 "macros: $name lies outside the core"
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 115 "macros: $name overlaps $other_name"
        }
    }
    lappend boxes [list $name $box]
}

# ----------------------------------------------------------------------------
# Keep-outs in narrow gaps
# ----------------------------------------------------------------------------

# A gap under 14 um between a macro and its neighbour or the core edge
# holds too few rows for useful logic and gets no tap of its own, so it is
# blocked. Gaps are found on all four sides of each macro.
set narrow [dbu 14.0]

proc gap_east {box boxes limit} {
    foreach other $boxes {
        lassign $other name other_box
        if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            set limit [expr {min($limit, [$other_box xMin])}]
        }
    }
    return $limit
}

proc gap_west {box boxes limit} {
    foreach other $boxes {
        lassign $other name other_box
        if {[$other_box xMax] <= [$box xMin] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            set limit [expr {max($limit, [$other_box xMax])}]
        }
    }
    return $limit
}

proc gap_north {box boxes limit} {
    foreach other $boxes {
        lassign $other name other_box
        if {[$other_box yMin] >= [$box yMax] && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]} {
            set limit [expr {min($limit, [$other_box yMin])}]
        }
    }
    return $limit
}

proc gap_south {box boxes limit} {
    foreach other $boxes {
        lassign $other name other_box
        if {[$other_box yMax] <= [$box yMin] && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]} {
            set limit [expr {max($limit, [$other_box yMax])}]
        }
    }
    return $limit
}

set gaps {}
foreach entry $boxes {
    lassign $entry name box
    set east [gap_east $box $boxes [$core xMax]]
    set west [gap_west $box $boxes [$core xMin]]
    set north [gap_north $box $boxes [$core yMax]]
    set south [gap_south $box $boxes [$core yMin]]
    foreach gap [list \
        [list [$box xMax] [$box yMin] $east [$box yMax] [expr {$east - [$box xMax]}]] \
        [list $west [$box yMin] [$box xMin] [$box yMax] [expr {[$box xMin] - $west}]] \
        [list [$box xMin] [$box yMax] [$box xMax] $north [expr {$north - [$box yMax]}]] \
        [list [$box xMin] $south [$box xMax] [$box yMin] [expr {[$box yMin] - $south}]]] {
        if {[lindex $gap 4] > 0 && [lindex $gap 4] < $narrow} {
            lappend gaps [lrange $gap 0 3]
        }
    }
}

# Gaps beside one column's stacked macros join into one strip, so that no
# row piece is left between two blockages.
set merged 1
while {$merged} {
    set merged 0
    set gaps [lsort -unique $gaps]
    foreach first $gaps {
        foreach second $gaps {
            lassign $first x1 y1 x2 y2
            lassign $second u1 v1 u2 v2
            if {$first eq $second} continue
            if {$x1 == $u1 && $x2 == $u2 && $y2 == $v1} {
                set gaps [lsearch -all -inline -not -exact $gaps $first]
                set gaps [lsearch -all -inline -not -exact $gaps $second]
                lappend gaps [list $x1 $y1 $x2 $v2]
                set merged 1
                break
            }
        }
        if {$merged} break
    }
}

foreach gap $gaps {
    odb::dbBlockage_create $block {*}$gap
}
set blocked [llength $gaps]
utl::info FLW 116 "macros: $blocked narrow gaps blocked"

# ----------------------------------------------------------------------------
# Room for the SRAM pins' hold buffers
# ----------------------------------------------------------------------------

# Every SRAM input needs about five hold buffers beside its pin. A soft
# blockage along each column's pin edge keeps global placement out, and
# the repair steps later place their buffers there.
set hold_strip [dbu 3.0]
foreach column [list $column_a $column_b] side {east west} {
    set top [[lindex $column 0] getBBox]
    set bottom [[lindex $column end] getBBox]
    if {$side eq "east"} {
        set x1 [$top xMax]
        set x2 [expr {[$top xMax] + $hold_strip}]
    } else {
        set x1 [expr {[$top xMin] - $hold_strip}]
        set x2 [$top xMin]
    }
    set strip [odb::dbBlockage_create $block $x1 [$bottom yMin] $x2 [$top yMax]]
    $strip setSoft
}
