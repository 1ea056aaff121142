# ============================================================================
# eco2_picture.tcl  Used spares and their new wires on the routed layout
# ============================================================================

# Run headless:
#   PICTURE_ODB=6_final.odb PICTURE_CHOICE=choice.csv PICTURE_OUT=runs/eco2_spares.png \
#   QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit scripts/eco2_picture.tcl
# The used spares are highlighted in one colour and the signal nets on
# their pins in another; clock, scan-enable and tie nets are left out, since
# they would cover the block. A second picture (_zoom) covers the box
# around the used spares. The first image that a headless session saves
# comes out empty, so a throw-away one is saved first.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
gui::fit
save_image $::env(PICTURE_OUT).warmup.png
file delete $::env(PICTURE_OUT).warmup.png

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false

# Used spares and their nets
set file [open $::env(PICTURE_CHOICE)]
gets $file
set box {}
set cells 0
set nets [dict create]
while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set inst [$block findInst [lindex $fields 2]]
    if {$inst eq "NULL"} { error "eco2_picture: no cell [lindex $fields 2]" }
    select -type Inst -name [$inst getName] -highlight 0
    incr cells
    lassign [$inst getLocation] x y
    if {$box eq ""} {
        set box [list $x $y $x $y]
    } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        if {[[$iterm getMTerm] getName] in {CLK SE}} continue
        dict set nets [$net getName] 1
    }
}
close $file
foreach name [dict keys $nets] {
    select -type Net -name $name -highlight 1
}
puts "eco2_picture: $cells spares and [dict size $nets] nets highlighted"

set die [$block getDieArea]
save_image -width 430 -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $::env(PICTURE_OUT)

lassign $box x0 y0 x1 y1
set margin 3000
set zoom [string map {.png _zoom.png} $::env(PICTURE_OUT)]
save_image -width 360 -area [list [ord::dbu_to_microns [expr {$x0 - $margin}]] [ord::dbu_to_microns [expr {$y0 - $margin}]] \
    [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]] $zoom
