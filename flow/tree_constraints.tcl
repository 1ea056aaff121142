# ============================================================================
# tree_constraints.tcl  SDC against the built tree, SRAM hold margin
# ============================================================================

# The port delays count from the tree's mean arrival, which exists only
# after the tree is built, so the committed SDC is read again from here on.
# ORFS has unset SDC_FILE by then, so the path comes under its own name.
set ::clock_tree_built 1
read_sdc $::env(SLTX_SDC)

# The SRAM has only a typical view and a 50 ps hold time on every input, so
# its inputs are repaired to 40 ps more hold than the specification's 8 ps.
# The margin lives in the flow alone; sign-off reads the SDC as committed.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
set_clock_uncertainty -setup 27 $sram_clock_pins
set_clock_uncertainty -hold  48 $sram_clock_pins

estimate_parasitics -placement
