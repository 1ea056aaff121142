# ============================================================================
# tree_constraints.tcl  SDC against the built tree
# ============================================================================

# The port delays count from the tree's mean arrival, which exists only
# after the tree is built, so the committed SDC is read again from here on.
# ORFS has unset SDC_FILE by then, so the path comes under its own name.
# The wires of the SRAM clock buffers and the cut test clock chain are
# estimated before the SDC is read, since the port delays count from the
# mean clock arrival at that moment.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SLTX_SDC)

# The SRAM inputs carry no margin of their own. Run 011 repaired them to
# 40 ps above the SDC's uncertainty, and sign-off then read a median hold
# slack of 72 ps on them at FF, with 2,349 hold buffers in their fan-in.

estimate_parasitics -placement
