# ============================================================================
# spare_picture.tcl  Layout picture with the spare groups highlighted
# ============================================================================

# Run headless:
#   PICTURE_ODB=6_final.odb PICTURE_OUT=runs/spares.png \
#   QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit scripts/spare_picture.tcl
# The whole die is drawn, and a second picture (PICTURE_OUT with _zoom)
# covers the four west groups nearest to the middle of the region and what
# lies between them. The first image that a headless session saves comes
# out empty, so a throw-away one is saved first.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
gui::fit
save_image $::env(PICTURE_OUT).warmup.png
file delete $::env(PICTURE_OUT).warmup.png

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false

# Group outlines
set groups {}
set west_edge {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set x [[$inst getBBox] xMin]
        if {$west_edge eq "" || $x < $west_edge} { set west_edge $x }
        continue
    }
    if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] x0 y0 x1 y1
        dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[dict size $groups] == 0} { error "spare_picture: no spare cells in $::env(PICTURE_ODB)" }
if {$west_edge eq ""} { error "spare_picture: no SRAM, so the west region is unknown" }

select -type Inst -name "spare_*" -highlight 0
puts "spare_picture: [dict size $groups] groups highlighted"

set die [$block getDieArea]
save_image -width 430 -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $::env(PICTURE_OUT)

# West groups for the zoom
set middle_x [expr {([$die xMin] + $west_edge) / 2.0}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set ranked {}
dict for {group box} $groups {
    lassign $box x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    if {$cx >= $west_edge} continue
    lappend ranked [list [expr {hypot($cx - $middle_x, $cy - $middle_y)}] $group]
}
if {[llength $ranked] == 0} { error "spare_picture: no spare group in the west region" }
set box {}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
    lassign [dict get $groups [lindex $entry 1]] x0 y0 x1 y1
    if {$box eq ""} {
        set box [list $x0 $y0 $x1 $y1]
    } else {
        lassign $box b0 c0 b1 c1
        set box [list [expr {min($b0, $x0)}] [expr {min($c0, $y0)}] [expr {max($b1, $x1)}] [expr {max($c1, $y1)}]]
    }
}
puts "spare_picture: zoom on groups [lmap entry [lrange [lsort -real -index 0 $ranked] 0 3] {lindex $entry 1}]"

lassign $box x0 y0 x1 y1
set margin 3000
set zoom [string map {.png _zoom.png} $::env(PICTURE_OUT)]
save_image -width 360 -area [list [ord::dbu_to_microns [expr {$x0 - $margin}]] [ord::dbu_to_microns [expr {$y0 - $margin}]] \
    [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]] $zoom
