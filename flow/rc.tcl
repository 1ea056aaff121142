# ============================================================================
# rc.tcl  Layer and wire parasitics for estimation
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, near M2. The tree is
# routed on M4 and above, so clock wires take M5's figures.
set_wire_rc -clock -layer M5
