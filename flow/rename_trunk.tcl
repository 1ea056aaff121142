# ============================================================================
# rename_trunk.tcl  Trunk net names apart from their buffers
# ============================================================================

# The clock trunk's buffers and the nets they drive were created with the
# same names, which a Verilog netlist cannot hold (a cell and a wire may not
# share a name). The nets are renamed on the routed database before the final
# stage; a second run finds nothing to rename.
read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^clk_trunk_[0-9]+$} $name] && [$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}

utl::info FLW 180 "final: $renamed trunk nets renamed"
if {$renamed > 0} {
  write_db $::env(ROUTE_ODB)
}
