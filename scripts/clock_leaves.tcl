# ============================================================================
# clock_leaves.tcl  Core clock latency by leaf driver at SS
# ============================================================================

# LEAVES_ODB     routed database
# LEAVES_SPEF    its extracted parasitics
# LEAVES_SDC     functional constraints written with the database
# PLATFORM_DIR   derived platform, for the SS libraries
# LEAVES_CSV     table written, one row per leaf driver
# LEAVES_PINS    optional table, one row per register clock pin
# LEAVES_TREE    optional table, one row per tree cell above the pins
#
# A leaf driver is the clock gate clone or tree buffer whose output net
# reaches the register's clock pin. Latency is sign-off's, midway between
# the early and the late arrival of the active edge. Distances are
# Manhattan, in um, from the centre of the driver.

source [file join [file dirname [info script]] .. flow corner_libraries.tcl]
foreach file [corner_libraries $::env(PLATFORM_DIR) SS] {
    read_liberty $file
}
read_db $::env(LEAVES_ODB)
read_spef $::env(LEAVES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEAVES_SDC)
if {[info commands ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Routed length from the wire's paths
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set last {}
    set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $starts} {
            set last {}
        } elseif {$op in $points} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return [expr {$total / $::micron}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Cells from the clk port down to a net, memoised by net
set ::paths {}
proc path_to {net} {
    set name [$net getName]
    if {[dict exists $::paths $name]} { return [dict get $::paths $name] }
    set path {}
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set input [clock_input $driver]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set path [concat [path_to [$input getNet]] [list [$driver getName]]]
        }
    }
    dict set ::paths $name $path
    return $path
}

proc slow_time {times} {
    return [expr {[lindex [dict values $times] 0] * 1e12}]
}

proc pin_time {inst pin} {
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/$pin] vertices] 0] rise 1]
    return [expr {[dict exists $times clk] ? [format %.1f [slow_time [dict get $times clk]]] : ""}]
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] x0 y0 x1 y1
        set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set groups $group $edges
}

# Distance from a point to the nearest group's outline
proc nearest_group {point} {
    lassign $point x y
    set best ""
    dict for {group edges} $::groups {
        lassign [lmap edge $edges {expr {$edge / $::micron}}] x0 y0 x1 y1
        set off [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$best eq "" || $off < [lindex $best 0]} { set best [list $off g$group] }
    }
    return [expr {$best eq "" ? [list "" ""] : $best}]
}

# ----------------------------------------------------------------------------
# Latency of every clk register pin
# ----------------------------------------------------------------------------

# An ideal clk would give every pin the same zero latency.
if {![get_property [get_clocks clk] is_propagated]} {
    utl::error FLW 193 "clock leaves: clk is ideal in $::env(LEAVES_SDC)"
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} {
    utl::error FLW 192 "clock leaves: no propagated latency of clk at a register"
}

set leaves {}
set pin_rows {}
set latest {}
dict for {pin corners} [dict get $latencies clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [driver_of $net]
    set time [slow_time $corners]
    set point [centre [$iterm getInst]]
    dict lappend leaves [$driver getName] [list $time {*}$point]
    lappend pin_rows [list [get_full_name $pin] [$driver getName] $time {*}$point]
    if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time [get_full_name $pin] $point [$driver getName]] }
}

# ----------------------------------------------------------------------------
# Leaf table
# ----------------------------------------------------------------------------

set file [open $::env(LEAVES_CSV) w]
puts $file "leaf,master,x_um,y_um,depth,root,branch,parent,parent_wire_um,input_ps,sinks,fanout,wire_um,mean_ps,min_ps,max_ps,centroid_x_um,centroid_y_um,to_centroid_um,to_box_um,spread_um,to_spare_um,spare_group,path"
set all_times {}
foreach name [lsort -dictionary [dict keys $leaves]] {
    set inst [$block findInst $name]
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    set path [path_to $net]

    # First cell below the trunk, and the deepest branch buffer of the tree builder
    set root [lindex [lsearch -all -inline -not -glob $path clk_trunk_*] 0]
    set branch [lindex [lsearch -all -inline -regexp $path {^clkbuf_[0-9]+_}] end]

    set input [clock_input $inst]
    set parent ""
    set parent_wire ""
    set input_time ""
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set above [driver_of [$input getNet]]
        if {$above ne "NULL"} { set parent [$above getName] }
        set parent_wire [format %.1f [wire_length [$input getNet]]]
        set input_time [pin_time $inst [[$input getMTerm] getName]]
    }

    set sinks [dict get $leaves $name]
    set times [lmap sink $sinks {lindex $sink 0}]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    lappend all_times {*}$times
    set count [llength $sinks]
    set centroid [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
    set box_centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set fanout [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    set location [centre $inst]
    lassign [nearest_group $location] spare_off spare_group

    puts $file [join [list $name [[$inst getMaster] getName] {*}[lmap value $location {format %.2f $value}] \
        [llength $path] $root $branch $parent $parent_wire $input_time $count $fanout [format %.1f [wire_length $net]] \
        [format %.1f [expr {[tcl::mathop::+ {*}$times] / $count}]] [format %.1f [tcl::mathfunc::min {*}$times]] \
        [format %.1f [tcl::mathfunc::max {*}$times]] {*}[lmap value $centroid {format %.2f $value}] \
        [format %.2f [distance $location $centroid]] [format %.2f [distance $location $box_centre]] [format %.1f $spread] \
        [expr {$spare_off eq "" ? "" : [format %.2f $spare_off]}] $spare_group [join $path " "]] ,]
}
close $file

if {[info exists ::env(LEAVES_PINS)] && $::env(LEAVES_PINS) ne ""} {
    set file [open $::env(LEAVES_PINS) w]
    puts $file "pin,leaf,latency_ps,x_um,y_um"
    foreach row $pin_rows {
        lassign $row pin leaf time x y
        puts $file [format "%s,%s,%.1f,%.2f,%.2f" $pin $leaf $time $x $y]
    }
    close $file
}

# ----------------------------------------------------------------------------
# Tree cells above the leaves
# ----------------------------------------------------------------------------

if {[info exists ::env(LEAVES_TREE)] && $::env(LEAVES_TREE) ne ""} {
    set cells {}
    foreach path [dict values $::paths] {
        foreach name $path { dict set cells $name 1 }
    }
    set file [open $::env(LEAVES_TREE) w]
    puts $file "cell,master,x_um,y_um,depth,parent,input_ps,output_ps,fanout,wire_um"
    foreach name [lsort -dictionary [dict keys $cells]] {
        set inst [$block findInst $name]
        set input [clock_input $inst]
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$output getNet]
        set parent [driver_of [$input getNet]]
        set fanout [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        puts $file [join [list $name [[$inst getMaster] getName] {*}[lmap value [centre $inst] {format %.2f $value}] \
            [llength [path_to $net]] [expr {$parent eq "NULL" ? "clk" : [$parent getName]}] \
            [pin_time $inst [[$input getMTerm] getName]] [pin_time $inst [[$output getMTerm] getName]] \
            $fanout [format %.1f [wire_length $net]]] ,]
    }
    close $file
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
puts [format "clk at SS: %d register pins on %d leaves, mean %.1f ps, min %.1f ps, max %.1f ps, skew %.1f ps" \
    [llength $all_times] [dict size $leaves] $mean [tcl::mathfunc::min {*}$all_times] [tcl::mathfunc::max {*}$all_times] \
    [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]]
lassign $latest time pin point leaf
puts [format "latest sink: %s at %.1f ps, (%.2f, %.2f) um, leaf %s" $pin $time {*}$point $leaf]
foreach name [lsort -dictionary [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] clk_trunk_*]] {
    puts [format "trunk %s at (%.2f, %.2f) um" $name {*}[centre [$block findInst $name]]]
}
puts "SCRIPT FINISHED"
