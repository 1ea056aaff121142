# ============================================================================
# spares.tcl  Spare-cell groups for metal-only changes
# ============================================================================

# Groups stand on a lattice over each standard-cell region: west of the
# first SRAM column, between the columns, and under each column. The west
# region, which holds the control units, gets the finer pitch. Every spare
# and tie is FIRM from here on, gates and ties are dont_touch, and their
# tie nets too. Spare flops stay free of dont_touch, since the tree builder
# stops on a dont_touch flop (ODB-0370); their clock pins are on tie nets,
# so no tree, repair or hold pass ever times them.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set control_pitch 16.0
set base_pitch    30.0
set halo          1.0

# ----------------------------------------------------------------------------
# Group content
# ----------------------------------------------------------------------------

# Ties come first in a group, then the cells in the order that the two
# rows take them. Each entry is name, master.
set group_cells {
    tielo_0  TIELOx1_ASAP7_75t_R
    tielo_1  TIELOx1_ASAP7_75t_R
    tiehi_0  TIEHIx1_ASAP7_75t_R
    flop_0   SDFHx1_ASAP7_75t_L
    flop_1   SDFHx1_ASAP7_75t_L
    inv_0    INVx1_ASAP7_75t_R
    inv_1    INVx1_ASAP7_75t_R
    aoi22_0  AOI22x1_ASAP7_75t_R
    aoi22_1  AOI22x1_ASAP7_75t_R
    aoi221_0 AOI221x1_ASAP7_75t_R
    ao21_0   AO21x1_ASAP7_75t_R
    ao221_0  AO221x1_ASAP7_75t_R
    and4_0   AND4x1_ASAP7_75t_R
    and5_0   AND5x1_ASAP7_75t_R
    or4_0    OR4x1_ASAP7_75t_R
    nor3_0   NOR3x1_ASAP7_75t_R
    buf_0    BUFx2_ASAP7_75t_R
    delay_0  HB1xp67_ASAP7_75t_R
    delay_1  HB2xp67_ASAP7_75t_R
}

set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]

set widths {}
set total_width 0
foreach {name master_name} $group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 170 "spares: no master $master_name"
    }
    lappend widths [$master getWidth]
    incr total_width [$master getWidth]
}

# Split the group into two rows of about equal width
set split 0
set running 0
foreach width $widths {
    if {$running + $width > $total_width / 2} break
    incr running $width
    incr split
}
set row_widths [list $running [expr {$total_width - $running}]]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set margin [expr {round($halo * $micron)}]

set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [$box xMin]
    if {![dict exists $columns $key]} {
        dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $columns $key] x0 y0 x1 y1
    dict set columns $key [list $x0 [expr {min($y0, [$box yMin])}] $x1 [expr {max($y1, [$box yMax])}]]
}
set columns [lmap key [lsort -integer [dict keys $columns]] {dict get $columns $key}]
if {[llength $columns] != 2} {
    utl::error FLW 171 "spares: found [llength $columns] SRAM columns, expected 2"
}
lassign [lindex $columns 0] a_x0 a_y0 a_x1 a_y1
lassign [lindex $columns 1] b_x0 b_y0 b_x1 b_y1
lassign $core_box c_x0 c_y0 c_x1 c_y1

# name, box, pitch
set regions [list \
    [list west    [list $c_x0 $c_y0 [expr {$a_x0 - $margin}] $c_y1] $control_pitch] \
    [list channel [list [expr {$a_x1 + $margin}] $c_y0 [expr {$b_x0 - $margin}] $c_y1] $base_pitch] \
    [list south_a [list $a_x0 $c_y0 $a_x1 [expr {$a_y0 - $margin}]] $base_pitch] \
    [list south_b [list $b_x0 $c_y0 $b_x1 [expr {$b_y0 - $margin}]] $base_pitch]]

# ----------------------------------------------------------------------------
# Legal spots
# ----------------------------------------------------------------------------

set ::spare_obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The flow sources this file inside a procedure, so what the procedures
# below read is kept in global variables.
set ::spare_geometry [list $row_height $site_width $row_widths $c_x0 $c_y0]

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box b0 c0 b1 c1
        if {$x0 < $b1 && $b0 < $x1 && $y0 < $c1 && $c0 < $y1} { return 1 }
    }
    return 0
}

# The row that holds [x0, x1) at height y, or NULL
proc row_at {x0 x1 y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && $x1 <= [$box xMax]} { return $row }
    }
    return NULL
}

proc snap {value origin step} {
    return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# Lower-left corner of a free two-row spot nearest to (x, y), searched
# outward by site and by row.
proc find_spot {x y} {
    lassign $::spare_geometry row_height site_width row_widths c_x0 c_y0
    set width [expr {max([lindex $row_widths 0], [lindex $row_widths 1])}]
    set x [snap [expr {$x - $width / 2}] $c_x0 $site_width]
    set y [snap [expr {$y - $row_height}] $c_y0 $row_height]
    for {set step 0} {$step < 400} {incr step} {
        foreach dy {0 1 -1 2 -2} {
            foreach sign {1 -1} {
                set left [expr {$x + $sign * $step * $site_width}]
                set bottom [expr {$y + $dy * $row_height}]
                set ok 1
                foreach index {0 1} {
                    set row_y [expr {$bottom + $index * $row_height}]
                    set right [expr {$left + [lindex $row_widths $index]}]
                    if {[row_at $left $right $row_y] eq "NULL"
                        || [overlaps $left $row_y $right [expr {$row_y + $row_height}] $::spare_obstacles]} {
                        set ok 0
                        break
                    }
                }
                if {$ok} { return [list $left $bottom] }
            }
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Place the groups
# ----------------------------------------------------------------------------

set list_file [open $::env(RESULTS_DIR)/spares.csv w]
puts $list_file "instance,master,group,region,x_um,y_um,orient"

set group 0
set spare_count 0
set untouchable {}
foreach region $regions {
    lassign $region region_name box pitch
    lassign $box x0 y0 x1 y1
    set region_width [expr {($x1 - $x0) / double($micron)}]
    set region_height [expr {($y1 - $y0) / double($micron)}]
    if {$region_width < 5.0 || $region_height < 2.0 * $row_height / double($micron)} continue
    set columns_in [expr {max(1, int(ceil($region_width / $pitch)))}]
    set rows_in [expr {max(1, int(ceil($region_height / $pitch)))}]

    for {set j 0} {$j < $rows_in} {incr j} {
        for {set i 0} {$i < $columns_in} {incr i} {
            set cx [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns_in}]
            set cy [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows_in}]
            set spot [find_spot $cx $cy]
            if {$spot eq {}} {
                utl::error FLW 172 "spares: no free spot near ([expr {$cx / $micron}], [expr {$cy / $micron}]) um"
            }
            lassign $spot left bottom
            set prefix [format "spare_g%02d" $group]

            # Tie nets
            set tie_nets {}
            foreach k {0 1} {
                lappend tie_nets [odb::dbNet_create $block ${prefix}_lo$k]
            }

            set index 0
            set x $left
            set pin_count 0
            foreach {name master_name} $group_cells {
                set master [$db findMaster $master_name]
                set line [expr {$index < $split ? 0 : 1}]
                if {$index == $split} { set x $left }
                set row_y [expr {$bottom + $line * $row_height}]
                set row [row_at $x [expr {$x + [$master getWidth]}] $row_y]
                set inst [odb::dbInst_create $block $master ${prefix}_$name]
                $inst setOrient [$row getOrient]
                $inst setLocation $x $row_y
                $inst setPlacementStatus FIRM

                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    if {[$mterm getIoType] eq "INPUT"} {
                        $iterm connect [lindex $tie_nets [expr {$pin_count % 2}]]
                        incr pin_count
                    } elseif {[string match tielo_* $name]} {
                        $iterm connect [lindex $tie_nets [string index $name end]]
                    }
                }
                if {![string match flop_* $name]} { lappend untouchable $inst }

                puts $list_file [format "%s,%s,%d,%s,%.3f,%.3f,%s" [$inst getName] $master_name $group \
                    $region_name [expr {$x / double($micron)}] [expr {$row_y / double($micron)}] [$inst getOrient]]
                if {![string match tie* $name]} { incr spare_count }
                incr x [$master getWidth]
                incr index
            }

            lappend untouchable {*}$tie_nets

            # Nothing else may land on the group
            lappend ::spare_obstacles [list $left $bottom [expr {$left + max([lindex $row_widths 0], [lindex $row_widths 1])}] \
                [expr {$bottom + 2 * $row_height}]]
            incr group
        }
    }
}
close $list_file

# Supply pins first, since global_connect skips a dont_touch instance
global_connect
foreach object $untouchable { $object setDoNotTouch 1 }
utl::info FLW 173 "spares: $group groups, $spare_count spare cells and [expr {$group * 3}] ties"
