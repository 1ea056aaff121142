# ============================================================================
# tapcell.tcl  Taps and end caps outside the blocked gaps
# ============================================================================

source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# The narrow gaps beside the SRAMs are blocked for placement, so their row
# pieces and the taps and end caps on them are taken out again; otherwise
# those cells would stand on blocked sites.
set block [ord::get_db_block]
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend blocked [$blockage getBBox] }
}

proc overlap {box area} {
    set width [expr {min([$box xMax], [$area xMax]) - max([$box xMin], [$area xMin])}]
    set height [expr {min([$box yMax], [$area yMax]) - max([$box yMin], [$area yMin])}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

set removed_cells 0
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    foreach area $blocked {
        if {[overlap [$inst getBBox] $area] > 0} {
            odb::dbInst_destroy $inst
            incr removed_cells
            break
        }
    }
}

set removed_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0.0
    foreach area $blocked { set covered [expr {$covered + [overlap $box $area]}] }
    if {$covered >= double([$box dx]) * [$box dy]} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
utl::info FLW 117 "taps: $removed_rows rows and $removed_cells taps and end caps removed from blocked gaps"
