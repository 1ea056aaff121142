# ============================================================================
# view_check.tcl  Port views and port timing of the hand-off
# ============================================================================

set facts [open $::env(VIEW_FACTS) w]

proc emit {args} {
    puts $::facts [join $args \t]
}

proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

proc top_ports {} {
    set ports {}
    set iterator [[sta::top_instance] pin_iterator]
    while {[$iterator has_next]} {
        lappend ports [$iterator next]
    }
    $iterator finish
    return $ports
}

# Worst path through each port
# An input gives the latest and earliest arrival that its checks allow
# (start arrival plus setup slack, less hold slack), an output the latest
# and earliest arrival of its data. A path under set_max_delay or
# set_min_delay is marked, since a timing model does not carry it.
proc port_timing {{prefix ""}} {
    foreach pin [top_ports] {
        set name [get_full_name $pin]
        set direction [sta::pin_direction $pin]
        if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} {
            emit ${prefix}skip $name [expr {[sta::is_clock_src $pin] ? "clock" : "constant"}]
            continue
        }
        foreach side {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            } else {
                set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            }
            if {![llength $ends]} {
                emit ${prefix}none $name $side
                continue
            }
            set end [lindex $ends 0]
            set clock [expr {[$end target_clk] eq "NULL" ? "-" : [get_name [$end target_clk]]}]
            set bounded [$end is_path_delay]
            if {$direction eq "input"} {
                set start [[[$end path] start_path] arrival]
                set slack [$end slack]
                set allowed [expr {$side eq "max" ? $start + $slack : $start - $slack}]
                emit ${prefix}input $name $side [ps $allowed] $clock $bounded [get_full_name [$end pin]]
            } else {
                emit ${prefix}output $name $side [ps [$end data_arrival_time]] $clock $bounded
            }
        }
    }
}

source [file join [file dirname [info script]] .. flow corner_libraries.tcl]

# ============================================================================
# Block: extracted netlist, SPEF and stand-alone SDC at one corner
# ============================================================================

if {$::env(VIEW_STEP) eq "block"} {
    foreach file [corner_libraries $::env(VIEW_PLATFORM) $::env(VIEW_CORNER)] {
        read_liberty $file
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design sltx
    read_spef $::env(VIEW_SPEF)
    read_sdc $::env(VIEW_SDC)

    # Sign-off times the registers behind clock gates in shift, where
    # OpenSTA passes no edge through an ICG whose SE is held at 1. As for
    # the timing model, scan_en is held on the scan flops' SE pins alone.
    if {$::env(VIEW_MODE) eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set scan_enables {}
        foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF* && name !~ spare_*"] {
            lappend scan_enables {*}[get_pins -of_objects $cell -filter "name == SE"]
        }
        set_case_analysis 1 $scan_enables
    }

    # The model's arcs hold no clock uncertainty, so neither side counts it.
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    write_sdc -no_timestamp $::env(VIEW_ENVIRONMENT)

    foreach pin [top_ports] {
        emit port [get_full_name $pin] [sta::pin_direction $pin]
    }
    port_timing

    # Sign-off's driving cell
    if {$::env(VIEW_DRIVE) ne ""} {
        {*}$::env(VIEW_DRIVE) [all_inputs]
        port_timing driven_
    }
}

# ============================================================================
# Model: abstract and Liberty of the block in a top of its own
# ============================================================================

if {$::env(VIEW_STEP) eq "model"} {
    read_lef $::env(VIEW_TECH_LEF)
    read_lef $::env(VIEW_LEF)
    foreach file [corner_libraries $::env(VIEW_PLATFORM) $::env(VIEW_CORNER)] {
        if {[string match *INVBUF_RVT* $file]} { read_liberty $file }
    }
    read_liberty $::env(VIEW_LIBERTY)

    # Abstract as read
    set master [[ord::get_db] findMaster sltx]
    if {$master eq "NULL"} { error "view_check: the LEF holds no macro sltx" }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    emit size [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]
    foreach mterm [$master getMTerms] {
        emit lef [$mterm getName] [$mterm getIoType] [$mterm getSigType]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                emit shape [$mterm getName] [[$box getTechLayer] getName] \
                    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($units)} }]
            }
        }
    }

    # Liberty as read
    set cell [lindex [get_lib_cells */sltx] 0]
    if {$cell eq ""} { error "view_check: $::env(VIEW_LIBERTY) holds no cell sltx" }
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                emit liberty [get_name $member] [sta::liberty_port_direction $member] [get_name $port]
            }
            $members finish
        } else {
            emit liberty [get_name $port] [sta::liberty_port_direction $port] -
        }
    }
    $iterator finish

    read_verilog $::env(VIEW_TOP)
    link_design view_top
    read_sdc $::env(VIEW_SDC)
    port_timing
}

emit end
close $facts
