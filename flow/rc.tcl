# ============================================================================
# rc.tcl  Layer and wire parasitics for estimation
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Layer capacitance fitted to sign-off's extraction of run 011 (69,623
# routed nets, least squares on the length per layer). The platform's
# figures come from other designs and read the clock nets 40% heavier at
# global route, which made gated branches late and hid hold misses.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.1628
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.1499
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.1425
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 0.1666
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.1388
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.1612

# Placement estimates use one figure a net class: the mean extracted
# capacitance per micron of run 011, and the resistance of M3 for signals
# and M5 for the tree, which is routed on M4 and above.
set_wire_rc -signal -resistance 3.63251E-02 -capacitance 0.1534
set_wire_rc -clock  -resistance 1.93005E-02 -capacitance 0.1401
