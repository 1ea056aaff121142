# ============================================================================
# pins.tcl  Pin placement from the committed pin order
# ============================================================================

# Segments as fractions of the edge, from the north corner on the west edge
# and from the west corner on the north edge. The encoder and front end
# share the west edge by halves; APB sits over the north-west corner, and
# clk enters above the channel between the SRAM columns.
set segments {
    encoder   {0.02 0.49}
    front_end {0.51 0.98}
    apb       {0.02 0.34}
    test      {0.36 0.48}
    core      {0.60 0.66}
}
set layers {west M4 north M5}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# Read the pin order
# ----------------------------------------------------------------------------

set order {}
set file [open $::env(SLTX_PIN_ORDER) r]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || $line eq "edge,segment,pin"} continue
    lassign [split $line ,] edge segment pin
    if {![dict exists $segments $segment]} {
        utl::error FLW 101 "pin order: unknown segment '$segment' for $pin"
    }
    if {[$block findBTerm $pin] eq "NULL"} {
        utl::error FLW 102 "pin order: $pin is no port of [$block getName]"
    }
    dict lappend order $edge,$segment $pin
}
close $file

set listed [concat {*}[dict values $order]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $listed [$bterm getName]] < 0} {
        utl::error FLW 103 "pin order: port [$bterm getName] is not listed"
    }
}

# ----------------------------------------------------------------------------
# Place each segment evenly on its layer's tracks
# ----------------------------------------------------------------------------

dict for {key pins} $order {
    lassign [split $key ,] edge segment
    lassign [dict get $segments $segment] start end
    set layer [dict get $layers $edge]
    set grid [$block findTrackGrid [$tech findLayer $layer]]

    if {$edge eq "west"} {
        set length [expr {[$die yMax] - [$die yMin]}]
        set tracks [$grid getGridY]
    } else {
        set length [expr {[$die xMax] - [$die xMin]}]
        set tracks [$grid getGridX]
    }
    set count [llength $pins]
    set step [expr {($end - $start) * $length / $count}]

    set index 0
    foreach pin $pins {
        set along [expr {$start * $length + ($index + 0.5) * $step}]
        if {$edge eq "west"} {
            set along [expr {[$die yMax] - $along}]
        }
        set nearest [lindex $tracks 0]
        foreach track $tracks {
            if {abs($track - $along) < abs($nearest - $along)} { set nearest $track }
        }
        if {$edge eq "west"} {
            set location [list [expr {[$die xMin] / double($micron)}] [expr {$nearest / double($micron)}]]
            set size {0.168 0.024}
        } else {
            set location [list [expr {$nearest / double($micron)}] [expr {[$die yMax] / double($micron)}]]
            set size {0.024 0.168}
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}
