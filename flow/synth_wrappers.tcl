# ============================================================================
# synth_wrappers.tcl  Instance paths of the wrapper modules
# ============================================================================

# Flattening loses the module names, and the scan and floorplan scripts
# find the reset synchronizers, clock gates and SRAMs by their wrapper. A
# flattened copy of the elaborated design gives each wrapper's instance path.
design -save elaborated
yosys proc
flatten -scopename

set out [open $::env(OBJECTS_DIR)/wrappers.txt w]
foreach scope [tee -q -s result.string select -list t:\$scopeinfo] {
    regexp {^([^/]+)/(.*)$} $scope -> module cell
    set type [string trimleft [rtlil::get_attr -string $module $cell module] \\]
    regsub {^\$paramod\\} $type {} type
    regsub {[\\$].*$} $type {} type
    if {$type in {sltx_reset_sync sltx_sync_bit sltx_clock_gate sltx_clock_mux sltx_sram}} {
        puts $out "$type $cell"
    }
}
close $out

design -load elaborated
