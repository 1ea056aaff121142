# ============================================================================
# synth_canonical.tcl  Elaborated design made ready for synthesis
# ============================================================================

source $::env(SLTX_ROOT)/flow/synth_wrappers.tcl

# ----------------------------------------------------------------------------
# Register arrays
# ----------------------------------------------------------------------------

# Register arrays are mapped to flops word by word here, so that every flop
# keeps the name of its RTL register (fifo[5][17]). Left as memories, Yosys
# moves the read address registers of the PSFCH tables and the entry stores
# behind the read logic under made-up names, and widens the readout FIFO and
# the mapper arrays into words that the RTL does not have.
memory_collect
memory_map

# ----------------------------------------------------------------------------
# Units for the cell count
# ----------------------------------------------------------------------------

# scripts/unit_cells.py sets SLTX_UNIT_CELLS, so that the units below the
# top stay modules and synthesis reports cells for each. The flow itself
# synthesizes the block flat.
if {[info exists ::env(SLTX_UNIT_CELLS)]} {
    setattr -mod -set keep_hierarchy 1 {*$sltx.u_*} {*$sltx.u_*.*} %d
}
