# ============================================================================
# capture_hold.tcl  Hold between the APB and core domains in scan capture
# ============================================================================

# Inputs from the environment: SLTX_ODB, SLTX_CORNER (SS or FF),
# SLTX_LIB_DIR, SLTX_SDC, and SLTX_SPEF (empty for a placement estimate).

set corner $::env(SLTX_CORNER)
set lib_dir $::env(SLTX_LIB_DIR)

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
      if {![string match *250407* $lib]} {
        read_liberty $lib
      }
    }
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(SLTX_ODB)
read_sdc $::env(SLTX_SDC)

# The bad-input run widens the hold uncertainty to stand for a skew between
# the domains that the margin cannot cover.
if {$::env(SLTX_EXTRA_HOLD_PS) > 0} {
  set_clock_uncertainty -hold [expr {8 + $::env(SLTX_EXTRA_HOLD_PS)}] [get_clocks clk]
}

if {$::env(SLTX_SPEF) ne ""} {
  read_spef $::env(SLTX_SPEF)
  puts "note: parasitics from $::env(SLTX_SPEF)"
} else {
  source $::env(SLTX_RC)
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement, so the figures are estimates"
}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

# A register belongs to the APB domain when its clock comes from the test
# clock mux. The walk goes up the clock net's drivers through buffers,
# inverters and clock gates, memoised by net.
set domain_of_net [dict create]

proc clock_domain {net} {
  global domain_of_net
  set name [$net getName]
  if {[dict exists $domain_of_net $name]} {
    return [dict get $domain_of_net $name]
  }
  set domain core
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *u_apb_clock_mux*u_select [$inst getName]]} {
      set domain apb
    } else {
      foreach input {A CLK} {
        set upstream [$inst findITerm $input]
        if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
          set domain [clock_domain [$upstream getNet]]
          break
        }
      }
    }
  }
  dict set domain_of_net $name $domain
  return $domain
}

set apb_registers {}
set core_registers {}
foreach register [all_registers -cells] {
  set inst [sta::sta_to_db_inst $register]

  # Spare flops have their clock pin on a tie net and belong to no domain.
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} {
    set clock_iterm [$inst findITerm clk]
  }
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  if {[clock_domain [$clock_iterm getNet]] eq "apb"} {
    lappend apb_registers $register
  } else {
    lappend core_registers $register
  }
}
puts "note: [llength $apb_registers] registers in the APB domain, [llength $core_registers] in the core domain"
if {[llength $apb_registers] == 0 || [llength $core_registers] == 0} {
  puts "MISS cannot run: a domain has no registers"
  exit 2
}

# ----------------------------------------------------------------------------
# Hold between the domains
# ----------------------------------------------------------------------------

foreach {name from to} [list apb_to_core $apb_registers $core_registers core_to_apb $core_registers $apb_registers] {
  set paths [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FIGURE capture_hold_${name}_${corner}_ps none"
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  puts "FIGURE capture_hold_${name}_${corner}_ps [format %.1f $slack]"
  report_checks -path_delay min -from $from -to $to -format full_clock_expanded -digits 1
}

set paths [find_timing_paths -path_delay min -group_path_count 1]
puts "FIGURE capture_hold_all_${corner}_ps [format %.1f [get_property [lindex $paths 0] slack]]"
puts "SCRIPT FINISHED"
