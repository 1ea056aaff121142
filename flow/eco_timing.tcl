# ============================================================================
# eco_timing.tcl  Threshold-voltage ECO on the routed database
# ============================================================================

# The flow's global-route estimate read some paths far from sign-off's
# extraction once the gate clones drove their registers directly: the tree's
# upper nets and the clones' nets came out up to 20 ps late on one branch
# and not the other, so a setup path read +37.6 ps in the flow and +14.9 ps
# at sign-off (run 016e), and a hold path +28.2 ps against +7.9 ps (run
# 016f). No margin of the flow reaches such paths. This stage times the
# routed design on the flow's own extraction, which read within 2 ps of
# sign-off in run 013, and swaps cells between threshold flavours of the
# same footprint, so that neither placement nor routing changes: faster
# flavours where setup at SS is short of its aim, slower ones where hold at
# FF is short of its aim.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set route_odb [file join $::env(RESULTS_DIR) 5_route.odb]
read_db $route_odb

# ----------------------------------------------------------------------------
# Extraction and constraints
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 5_4_eco.spef]
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(SLTX_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# The targets are the closure's aims (15 ps setup at SS, 10 ps hold at FF)
# plus the 2 ps by which the flow's own extraction read away from
# sign-off's in run 013.
set setup_target 17
set hold_target 12
set report [file join $::env(REPORTS_DIR) 5_4_eco_timing.rpt]
set file [open $report w]
puts $file [format "before: setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $file

# ----------------------------------------------------------------------------
# Swaps along the worst paths
# ----------------------------------------------------------------------------

# Cells along the worst path of each endpoint short of its aim are swapped
# one flavour at a time, the launching register included and the capturing
# one left alone: towards SLVT for setup, towards RVT for hold. A swap is
# kept only where it raises the endpoint's slack and leaves the other check
# at the cell's outputs at its target. The extracted parasitics stay on the
# nets, since no net changes.
proc next_flavour {master side} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} { return "" }
    set order [expr {$side eq "max" ? {R L SL} : {SL L R}}]
    set index [lsearch $order $flavour]
    if {$index < 0 || $index == [llength $order] - 1} { return "" }
    return "${stem}[lindex $order [expr {$index + 1}]]"
}

proc worst_at_outputs {cell side} {
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

proc swap_paths {side target other_target} {
    set other [expr {$side eq "max" ? "min" : "max"}]
    set swapped 0
    for {set pass 0} {$pass < 6} {incr pass} {
        # Names first: a path object does not outlive a change of the design.
        set jobs {}
        foreach path [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -slack_max $target] {
            set end_pin [get_property $path endpoint]
            set end_cell [get_full_name [get_cells -of_objects $end_pin]]
            set cells {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                set cell [get_full_name [get_cells -of_objects $pin]]
                if {$cell ne $end_cell && $cell ni $cells} { lappend cells $cell }
            }
            lappend jobs [list [get_full_name $end_pin] $cells]
        }
        set before $swapped
        foreach job $jobs {
            lassign $job end_name cells
            set end_pin [sta::find_pin $end_name]
            foreach name $cells {
                set slack [get_property $end_pin slack_$side]
                if {$slack >= $target} break
                set cell [sta::find_instance $name]
                set master [get_property $cell ref_name]
                set next [next_flavour $master $side]
                if {$next eq "" || ![llength [get_lib_cells -quiet */$next]]} continue
                replace_cell $cell [lindex [get_lib_cells */$next] 0]
                set other_slack [worst_at_outputs $cell $other]
                if {[get_property $end_pin slack_$side] <= $slack || ($other_slack ne "" && $other_slack < $other_target)} {
                    replace_cell $cell [lindex [get_lib_cells */$master] 0]
                } else {
                    incr swapped
                }
            }
        }
        if {$swapped == $before} break
    }
    return $swapped
}

set faster [swap_paths max $setup_target $hold_target]
set slower [swap_paths min $hold_target $setup_target]
utl::info FLW 190 "eco: $faster swaps towards SLVT for setup, $slower towards RVT for hold"

set file [open $report a]
puts $file [format "after: setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $file
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report

# ----------------------------------------------------------------------------
# Swaps onto the routed database
# ----------------------------------------------------------------------------

# The extraction reorders the nets' wires in this session's database, and a
# database written from it lost seven M2 shapes in the GDS (run 017, LVS).
# The swaps are therefore made on a fresh copy of the routed database,
# which is written in its place.
set routed [odb::dbDatabase_create]
odb::read_db $routed $route_odb
set routed_block [[$routed getChip] getBlock]
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
    set copy [$routed_block findInst [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[[$copy getMaster] getName] eq $master} continue
    $copy swapMaster [$routed findMaster $master]
    incr changed
}
odb::write_db $routed $route_odb
utl::info FLW 191 "eco: $changed cells swapped in the routed database"
