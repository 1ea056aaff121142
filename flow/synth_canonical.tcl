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
# Bits constant once loaded
# ----------------------------------------------------------------------------

# Bit 0 of the walker's high_index (always loaded odd) and bit 3 of the
# framer's last_symbol (loaded with 9 or 12) have no reset. Yosys takes such
# a register's undefined start value as the constant that it loads and
# removes it, with the lane index bits derived from it, so these RTL
# registers lose their partners in the netlist and sign-off's rtl proof
# stays incomplete. An init value opposite to the loaded constant keeps
# them. The layout database carries no init value.
setattr -set init 4'bxxx0 {*$sltx.u_mapper/w:high_index}
setattr -set init 4'b0xxx {*$sltx.u_intake.u_bit_framer/w:last_symbol}

# ----------------------------------------------------------------------------
# Units for the cell count
# ----------------------------------------------------------------------------

# scripts/unit_cells.py sets SLTX_UNIT_CELLS, so that the units below the
# top stay modules and synthesis reports cells for each. The flow itself
# synthesizes the block flat.
if {[info exists ::env(SLTX_UNIT_CELLS)]} {
    setattr -mod -set keep_hierarchy 1 {*$sltx.u_*} {*$sltx.u_*.*} %d
}
