# ============================================================================
# layout_picture.tcl  Layout picture of a database for the run records
# ============================================================================

# Run headless:
#   PICTURE_ODB=6_final.odb PICTURE_OUT=runs/layout_routed.png \
#   QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit scripts/layout_picture.tcl
# Units are highlighted by instance name, the SRAMs drawn as blocks and the
# clock nets' wires shown over them. The first image that a headless session
# saves comes out empty, so a throw-away one is saved first.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
puts "layout_picture: [llength [$block getInsts]] instances"
gui::fit
save_image $::env(PICTURE_OUT).warmup.png
file delete $::env(PICTURE_OUT).warmup.png

# Layers and nets
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Clock" visible true

# Units
set group 0
foreach unit {u_intake u_mapper u_engine u_readout u_apb_regs u_grid u_bank} {
    select -type Inst -name "${unit}*" -highlight $group
    incr group
}
select -type Inst -name "clk*" -highlight 7

set die [$block getDieArea]
save_image -width 430 -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $::env(PICTURE_OUT)
