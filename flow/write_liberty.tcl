# ============================================================================
# write_liberty.tcl  Timing view of one mode at one corner
# ============================================================================

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output. The SDC comes without set_driving_cell, which
# the model would otherwise count into every arc from the clock port.
set corner $::env(VIEW_CORNER)
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach file [lsort [glob $libraries/asap7sc7p5t_*VT_${corner}_nldm_2*.lib*]] {
    read_liberty $file
}
read_liberty $libraries/fakeram_256x64.lib

read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name sltx_$::env(VIEW_MODE)_$corner -cell_name sltx $::env(VIEW_OUT)
