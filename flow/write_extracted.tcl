# ============================================================================
# write_extracted.tcl  Extracted netlist and parasitics of the block
# ============================================================================

read_db $::env(VIEW_ODB)

# Netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
        if {![llength $signals]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)

# Parasitics
# The kit gives one set of extraction rules, and sign-off times every corner
# with it, so the block has one SPEF. The flow's own rules are cut to seven
# layers and give other coupling, so the kit's file is read here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $::env(VIEW_SPEF)
