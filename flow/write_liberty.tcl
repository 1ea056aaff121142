# ============================================================================
# write_liberty.tcl  Timing view of one mode at one corner
# ============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output. The SDC comes without set_driving_cell, which
# the model would otherwise count into every arc from the clock port.
set corner $::env(VIEW_CORNER)
set libraries [corner_libraries $::env(PLATFORM_DIR) $corner]
foreach file $libraries {
    read_liberty $file
}

read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Gated registers in shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# left the shift view without the arcs of every register behind a clock
# gate (scan_out and the front-end outputs among them), while sign-off
# times them. scan_en is therefore held at 1 on the scan flops' SE pins
# alone, as in the flow's shift hold repair.
if {$::env(VIEW_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF* && name !~ spare_*"] {
        lappend scan_enables {*}[get_pins -of_objects $cell -filter "name == SE"]
    }
    set_case_analysis 1 $scan_enables
}

set library sltx_$::env(VIEW_MODE)_$corner
write_timing_model -library_name $library -cell_name sltx $::env(VIEW_OUT)

set handle [open $::env(VIEW_OUT)]
set text [read $handle]
close $handle

# ----------------------------------------------------------------------------
# Derated port arcs
# ----------------------------------------------------------------------------

# write_timing_model sets the SDC's derates aside, so its arcs came out
# about 5% short of the port timing that sign-off measures (33 ps at the
# encoder inputs at SS). Each setup and hold value and each clock-to-output
# table is therefore measured again here with the derates in force. A path
# under set_max_delay keeps the model's value.
proc port_pins {direction} {
    set pins {}
    set iterator [[sta::top_instance] pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[sta::pin_direction $pin] ne $direction || [sta::is_clock_src $pin]
            || [sta::pin_sim_logic_value $pin] in {0 1}} continue
        lappend pins $pin
    }
    $iterator finish
    return $pins
}

proc clock_port {clock} {
    get_full_name [lindex [$clock sources] 0]
}

# Setup and hold at the inputs
set values {}
foreach pin [port_pins input] {
    set name [get_full_name $pin]
    foreach {edge option} {rise -rise_from fall -fall_from} {
        foreach {side type} {max setup min hold} {
            foreach end [find_timing_paths $option $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                if {![$end is_check] || [$end is_path_delay] || [$end target_clk] eq "NULL"} continue
                set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                set latency [$end target_clk_delay]
                set margin [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
                set margin [sta::time_sta_ui $margin]
                set key [list $name [clock_port [$end target_clk]] ${type}_rising ${edge}_constraint]
                if {![dict exists $values $key] || [dict get $values $key] < $margin} {
                    dict set values $key $margin
                }
            }
        }
    }
}

# Earliest and latest output change
# A Liberty arc holds one clock-to-output table, which a top reads for its
# hold checks as well, so the earliest change at each output is written
# into a table of its own. Both figures are taken at the SDC's load.
set outputs [port_pins output]
set handle [open $::env(VIEW_OUTPUTS) w]
puts $handle "mode,corner,port,earliest_ps,latest_ps"
foreach pin $outputs {
    set name [get_full_name $pin]
    set figures {}
    foreach side {min max} {
        set arrival ""
        foreach end [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            if {[$end is_path_delay] || [get_property $end startpoint_clock] in {NULL ""}} continue
            set arrival [format %.1f [sta::time_sta_ui [$end data_arrival_time]]]
        }
        lappend figures $arrival
    }
    if {"" in $figures} continue
    puts $handle [join [list $::env(VIEW_MODE) $corner $name {*}$figures] ,]
}
close $handle

# Clock to output at each load of the table axis
# The top sees the model's own pin capacitance on the net besides its load,
# so the load set here is the axis value less that capacitance. A later
# set_load reaches the timer only once the SPEF is read again.
set capacitance {}
foreach {match name pin_capacitance} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([0-9.]+);} $text] {
    dict set capacitance $name $pin_capacitance
}
regexp {index_1\("([^"]+)"\)} $text -> axis
set axis [lmap entry [split $axis ,] { string trim $entry }]
set arrivals {}
foreach load $axis {
    foreach pin $outputs {
        set name [get_full_name $pin]
        set_load [expr {max(0.0, $load - [dict get $capacitance $name])}] [get_ports $name]
    }
    read_spef $::env(VIEW_SPEF)
    foreach pin $outputs {
        set name [get_full_name $pin]
        foreach {edge option} {rise -rise_to fall -fall_to} {
            foreach end [find_timing_paths $option $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
                if {[$end is_path_delay]} continue
                set launch [get_property $end startpoint_clock]
                if {$launch eq "NULL" || $launch eq ""} continue
                dict lappend arrivals [list $name [clock_port $launch] rising_edge cell_$edge] \
                    [format %.5f [sta::time_sta_ui [$end data_arrival_time]]]
            }
        }
    }
}
dict for {key series} $arrivals {
    if {[llength $series] == [llength $axis]} {
        dict set values $key $series
    }
}

# Patch the model's text
set lines {}
set pin ""
set related ""
set type ""
set table ""
set patched 0
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((scalar|template_\d+)\) \{} $line -> table]} {
    } elseif {[regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
        set key [list $pin $related $type $table]
        if {[dict exists $values $key]} {
            set numbers [lmap entry [dict get $values $key] { format %.5f $entry }]
            set line "${indent}values(\"[join $numbers ,]\");"
            incr patched
        }
    }
    lappend lines $line
}
set text [join $lines \n]
puts "derated port arcs: $patched tables of [dict size $values] measured"

# Operating conditions
# write_timing_model gives only the nominal figures, so the corner's
# operating conditions are taken from the kit's sequential library.
set conditions ""
foreach file $libraries {
    if {[string match *_SEQ_RVT_* [file tail $file]]} {
        set handle [open $file]
        set kit [read $handle]
        close $handle
        regexp {operating_conditions\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $kit -> conditions body
    }
}
if {$conditions eq ""} { error "write_liberty: no operating conditions found for $corner" }
foreach key {process temperature voltage} {
    if {![regexp "$key\\s*:\\s*(\[0-9.eE+-\]+)" $body -> value($key)]} {
        error "write_liberty: $conditions gives no $key"
    }
}

# Supply pins
# The model lists VDD and VSS as plain inputs. They become pg_pin groups on
# a voltage map, so that a top reads them as the LEF's power and ground.
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set kind [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    if {![regsub $pattern $text "\n\\1pg_pin(\"$name\") \{\n\\1  pg_type : $kind;\n\\1  voltage_name : \"$name\";\n\\1\}" text]} {
        error "write_liberty: no pin $name in the model"
    }
    lappend maps "  voltage_map ($name, [expr {$type eq "POWER" ? $value(voltage) : 0.0}]);"
}

set comment "SLTX hard macro, $::env(VIEW_MODE) mode, $corner corner: $value(voltage) V, $value(temperature) C"
set group [join [list \
    "  operating_conditions ($conditions) \{" \
    "    process : $value(process);" \
    "    temperature : $value(temperature);" \
    "    voltage : $value(voltage);" \
    "  \}" \
    "  default_operating_conditions : $conditions;" \
    {*}$maps] \n]
if {![regsub {comment\s*:\s*"[^"]*";} $text "comment                        : \"$comment\";" text]
    || ![regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$group\n" text]} {
    error "write_liberty: cannot place the operating conditions in $::env(VIEW_OUT)"
}

set handle [open $::env(VIEW_OUT) w]
puts -nonewline $handle $text
close $handle
