# ============================================================================
# hold_repair.tcl  Hold repair with the kit's delay cells
# ============================================================================

# The don't-use list bars every *xp* cell, and with it the kit's delay cells,
# so run 015 repaired hold with BUFx2 alone (about 15 ps at FF each, one to
# eight on a path). The RVT delay cells are freed for hold repair only: the
# resizer picks the cell with the most delay per area, HB4xp67 (44 ps at FF,
# 87 ps at SS), so that one cell serves where several buffers stood. Where
# the setup slack leaves no room for it, a second pass uses the smaller
# ones. Each delay cell is then set to the smallest size that keeps the hold
# margin on its loads, which gives the least input capacitance for the delay
# that the path needs. RVT has the least leakage and the most delay.

# Shift paths between two flops on one clock leaf are repaired to their own
# margin (SCAN_HOLD_SLACK_MARGIN). Both clock pins sit on one net, so the
# error of the flow's clock estimate largely cancels, and the gap to
# sign-off measured on these paths is smaller than the one that the main
# margin covers (flow/config.mk).
proc sltx_same_leaf_scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SI] getNet]
        set source ""
        while {$net ne "NULL" && $source eq ""} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            set master [[$driver getMaster] getName]
            if {[string match SDF* $master]} {
                set source $driver
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set net [[$driver findITerm A] getNet]
            } else {
                break
            }
        }
        if {$source ne "" && [[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
            lappend flops [sta::find_instance [string map {\\ {}} [$inst getName]]]
        }
    }
    return $flops
}

proc sltx_repair_hold {margin scan_margin} {
    set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
    set large_cells [get_lib_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
    set setup_margin $::env(SETUP_SLACK_MARGIN)

    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match HB* [[$inst getMaster] getName]]} { dict set before [$inst getName] 1 }
    }
    set scan_flops [sltx_same_leaf_scan_flops]
    utl::info FLW 186 "hold: [llength $scan_flops] shift paths within a clock leaf, repaired to $scan_margin ps"

    # The rest to the main margin first, then the shift paths to theirs
    unset_dont_use $delay_cells
    if {[llength $scan_flops]} { set_disable_timing -from CLK -to SI $scan_flops }
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
    set_dont_use $large_cells
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
    if {[llength $scan_flops]} { unset_disable_timing -from CLK -to SI $scan_flops }
    repair_timing -hold -hold_margin $scan_margin -setup_margin $setup_margin -verbose
    unset_dont_use $large_cells

    set scan_pins {}
    foreach cell $scan_flops { dict set scan_pins "[get_full_name $cell]/SI" 1 }
    sltx_size_delay_cells $margin $scan_margin $scan_pins $before
    set_dont_use $delay_cells
}

# Smallest delay cell that keeps every load of the cell at its margin,
# judged in this session's mode, so cells from an earlier session stay.
# A cell whose paths all end on shift paths within a leaf keeps the
# shift-path margin.
proc sltx_size_delay_cells {margin scan_margin scan_pins before} {
    set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    set block [ord::get_db_block]
    set resized 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set rank [lsearch $sizes $master]
        if {$rank <= 0 || [dict exists $before [$inst getName]]} continue
        incr cells
        set name [string map {\\ {}} [$inst getName]]
        set ends [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]
        set need $scan_margin
        foreach end $ends {
            if {![dict exists $scan_pins [get_full_name $end]]} { set need $margin }
        }
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
        set kept $master
        foreach smaller [lrange $sizes 0 $rank-1] {
            replace_cell [get_cells $name] [lindex [get_lib_cells $smaller] 0]
            set worst ""
            foreach pin $loads {
                set slack [get_property $pin slack_min]
                if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
            }
            if {$worst ne "" && $worst >= $need} {
                set kept $smaller
                break
            }
        }
        if {$kept eq $master} {
            replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
        } else {
            incr resized
        }
    }
    utl::info FLW 185 "hold: $resized of $cells delay cells set to a smaller size"
}
