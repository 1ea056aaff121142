# ============================================================================
# clock_report.tcl  Latency by branch, port-register offsets, clock slew
# ============================================================================

# Registers by the clock gate or mux above them; the rest are ungated.
proc sltx_branches {} {
    set block [ord::get_db_block]
    set branch {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match ICG* $master] && ![string match *clock_mux* [$inst getName]]} continue
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set pending [list [$output getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set sink [$iterm getInst]
                if {[is_register [$sink getMaster]]} {
                    dict set branch [string map {\\ {}} [$sink getName]] [$inst getName]
                } elseif {[is_clock_buffer [$sink getMaster]]} {
                    foreach next [$sink getITerms] {
                        if {[$next isOutputSignal] && [$next getNet] ne "NULL"} { lappend pending [$next getNet] }
                    }
                }
            }
        }
    }
    return $branch
}

proc sltx_port_registers {} {
    set registers {}
    set inputs [get_ports -filter "direction == input"]
    set data_inputs {}
    foreach port $inputs {
        if {[get_name $port] ni {clk pclk test_mode scan_en}} { lappend data_inputs $port }
    }
    foreach pin [get_fanout -from $data_inputs -flat -endpoints_only] {
        if {[$pin is_top_level_port]} continue
        dict set registers [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
        if {[$pin is_top_level_port]} continue
        dict set registers [get_full_name [$pin instance]] 1
    }
    return [dict keys $registers]
}

proc sltx_clock_report {path} {
    set file [open $path w]
    set branch [sltx_branches]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set ports [sltx_port_registers]

    # Latency of each branch against its clock's mean, at each corner
    dict for {clock pins} $latencies {
        set groups {}
        dict for {pin corners} $pins {
            set name [get_full_name [$pin instance]]
            set group [expr {[dict exists $branch $name] ? [dict get $branch $name] : "ungated"}]
            dict for {corner time} $corners {
                dict lappend groups [list $corner $group] $time
                dict lappend groups [list $corner all] $time
            }
        }
        puts $file "clock $clock: latency in ps by branch (registers, mean, min, max, mean minus the clock's mean)"
        foreach key [lsort [dict keys $groups]] {
            lassign $key corner group
            set times [dict get $groups $key]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set all_times [dict get $groups [list $corner all]]
            set all_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
            puts $file [format "  %-8s %-24s %6d %7.1f %7.1f %7.1f %+7.1f" $corner $group [llength $times] \
                [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] \
                [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [expr {($mean - $all_mean) * 1e12}]]
        }

        # Port registers against the mean
        set worst {}
        dict for {pin corners} $pins {
            set name [get_full_name [$pin instance]]
            if {$name ni $ports} continue
            dict for {corner time} $corners {
                set all_times [dict get $groups [list $corner all]]
                set off [expr {abs($time - [tcl::mathop::+ {*}$all_times] / [llength $all_times]) * 1e12}]
                if {![dict exists $worst $corner] || $off > [lindex [dict get $worst $corner] 0]} {
                    dict set worst $corner [list $off $name]
                }
            }
        }
        dict for {corner entry} $worst {
            puts $file [format "  %-8s port register furthest from the mean: %.1f ps (%s)" $corner {*}$entry]
        }
    }

    # Slew at the register clock pins, and at the inputs of tree buffers and gates
    set tree_pins {}
    foreach inst [get_cells -hierarchical -filter "ref_name =~ BUFx12*"] {
        lappend tree_pins {*}[get_pins -of_objects $inst -filter "direction == input"]
    }
    foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        lappend tree_pins {*}[get_pins -of_objects $inst -filter "name == CLK"]
    }
    foreach kind {registers tree} pins [list [all_registers -clock_pins] $tree_pins] {
        set worst_slew 0.0
        set worst_pin ""
        foreach pin $pins {
            set slew [get_property $pin slew_max]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
        }
        puts $file [format "worst clock slew at the %s over the loaded corners: %.1f ps at %s" $kind $worst_slew $worst_pin]
    }
    set buffers {}
    foreach inst [get_cells -hierarchical -filter "ref_name =~ BUFx12*"] {
        dict incr buffers [get_property $inst ref_name]
    }
    puts $file "tree buffers: $buffers"
    close $file

    set file [open $path r]
    puts [read $file]
    close $file
}
