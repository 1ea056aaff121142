# ============================================================================
# pre_cts.tcl  Clock trunk, reset entry and clock gate clones
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A cell is put at a point and left to the legalizer after the tree.
proc put {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Trunk from the clk pin down the engine channel
# ----------------------------------------------------------------------------

# clk enters at the north edge above the channel between the SRAM columns.
# A chain of tree buffers carries it down the channel to the height of the
# registers' centroid, where the tree builder starts. The first buffer sits
# at the pin, so the port's driver sees a short wire.
set column_a_east 0
set column_b_west [$block getDieArea]
set column_b_west [$column_b_west xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set column_a_east [expr {max($column_a_east, [$box xMax])}]
    } else {
        set column_b_west [expr {min($column_b_west, [$box xMin])}]
    }
}

set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
lassign [pin_centre $clk_port] pin_x pin_y

set sum_y 0.0
set sinks 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sinks
    }
}
set end_x [expr {min(max($pin_x, $column_a_east + 5 * $micron), $column_b_west - 5 * $micron)}]
set end_y [expr {$sum_y / $sinks}]

set spacing [expr {60.0 * $micron}]
set length [expr {abs($pin_x - $end_x) + abs($pin_y - $end_y)}]
set stages [expr {int(ceil($length / $spacing)) + 1}]

set loads [$clk_net getITerms]
set driven $clk_net
for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {$stages > 1 ? double($stage) / ($stages - 1) : 1.0}]
    set buffer [odb::dbInst_create $block $trunk_master "clk_trunk_$stage"]
    put $buffer [expr {$pin_x + $share * ($end_x - $pin_x)}] [expr {$pin_y + $share * ($end_y - $pin_y)}]
    [$buffer findITerm A] connect $driven
    set driven [odb::dbNet_create $block "clk_trunk_${stage}_net"]
    $driven setSigType CLOCK
    [$buffer findITerm Y] connect $driven
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
}
utl::info FLW 174 [format "cts: trunk of %d buffers from the clk pin to %.1f %.1f um" $stages \
    [expr {$end_x / double($micron)}] [expr {$end_y / double($micron)}]]

# ----------------------------------------------------------------------------
# Reset entry beside its pin
# ----------------------------------------------------------------------------

# A reset pin's bound counts from the core's mean clock arrival plus its
# input delay, which leaves about 45 ps from the pin to the synchronizers at
# SS. The port buffer and every cell that it drives move next to the pin;
# the synchronizers' later stages stay where placement put them.
foreach name {rst_n presetn} {
    set port [$block findBTerm $name]
    lassign [pin_centre $port] x y
    foreach iterm [[$port getNet] getITerms] {
        set buffer [$iterm getInst]
        put $buffer $x [expr {$y - 2 * $micron}]
        foreach output [$buffer getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set offset 0
            foreach load [[$output getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                incr offset
                put [$load getInst] [expr {$x + ($offset % 2 ? -1 : 1) * 2 * $micron}] [expr {$y - (1 + $offset) * $micron}]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Clock gates at their registers
# ----------------------------------------------------------------------------

# Each RTL clock gate is cloned for every cluster of its registers and
# placed at the cluster, so that gated and free registers hang at the same
# depth of one tree. Run 015 cloned every 24 registers into an ICGx4 and the
# tree builder then put three BUFx12f below each clone (960 in all, 6.6 mW
# of internal power). A clone now drives its registers itself: a gate's
# registers are halved until the estimated load of a part is within what an
# ICGx5 drives, and each clone is the smallest gate that drives its part in
# 40 ps at SS with a slew of 30 ps at TT (Liberty tables at 20 ps input
# slew). The wire's resistance adds to the slew at the far registers: with
# limits set for 45 ps at the gate, an ICGx5 part of 17.6 fF read 55 ps at
# sign-off (run 016b) against the limit of 60 ps. The tree builder
# leaves the clones' nets alone and builds the tree above them.
set ::gate_sizes {ICGx2_ASAP7_75t_L 7.25 ICGx3_ASAP7_75t_L 10.5 ICGx4_ASAP7_75t_L 13.75 ICGx5_ASAP7_75t_L 14.75}
set ::gate_limit 14.75
set ::register_pin_ff 0.49
set ::clock_wire_ff_um 0.14

# An SRAM clock pin takes 25 fF, so each SRAM gets a clone of its bank's
# gate of its own beside the pin. An ICGx8DC drives it in 33 ps at SS, which
# clocks the SRAM about 10 ps ahead of its bank's registers and leaves that
# much more hold at its inputs, whose hold was the thinnest in run 015.
set sram_gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]

proc sink_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register pins and a Steiner estimate of the wire from the bounding box.
proc cluster_load {points} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($micron)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
    set count [llength $points]
    set wire [expr {0.75 * sqrt($count * $width * $height) + 0.5 * ($width + $height)}]
    return [expr {$count * $::register_pin_ff + $wire * $::clock_wire_ff_um}]
}

# Halves a set of sinks across its longer side until each part is light.
proc bisect {points limit} {
    if {[llength $points] <= 1 || [cluster_load $points] <= $limit} { return [list $points] }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1] $limit] [bisect [lrange $sorted $half end] $limit]]
}

proc gate_for_load {load} {
    foreach {master limit} $::gate_sizes {
        if {$load <= $limit} { return $master }
    }
    return [lindex $::gate_sizes end-1]
}

proc clone_gate {gate name master x y sinks} {
    set block [ord::get_db_block]
    set clone [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    put $clone $x $y
    return $net
}

set ::clone_nets {}
set gate_count 0
set sram_clones 0
set masters {}
foreach gate [$block getInsts] {
    if {![string match ICGx* [[$gate getMaster] getName]]} continue
    incr gate_count
    set gate_name [$gate getName]
    set gated [[$gate findITerm GCLK] getNet]
    set points {}
    set sram_pins {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend sram_pins $iterm
        } else {
            lappend points [sink_point $iterm]
        }
    }

    foreach pin $sram_pins {
        set box [$pin getBBox]
        set name "${gate_name}_sram[incr sram_clones]"
        lappend ::clone_nets [clone_gate $gate $name [$sram_gate_master getName] \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [list $pin]]
    }

    # The gate keeps the first cluster; every other cluster gets a clone.
    set index 0
    foreach cluster [bisect $points $::gate_limit] {
        set master [gate_for_load [cluster_load $cluster]]
        dict incr masters $master
        set xs [lmap point $cluster {lindex $point 1}]
        set ys [lmap point $cluster {lindex $point 2}]
        set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        if {$index == 0} {
            $gate swapMaster [$db findMaster $master]
            put $gate $cx $cy
            lappend ::clone_nets $gated
        } else {
            lappend ::clone_nets [clone_gate $gate "${gate_name}_$index" $master $cx $cy \
                [lmap point $cluster {lindex $point 0}]]
        }
        incr index
    }
}
utl::info FLW 178 "cts: $gate_count clock gates cloned into [llength $::clone_nets] ($sram_clones beside the SRAMs), sized [dict get $masters]"

# ----------------------------------------------------------------------------
# Tree buffers
# ----------------------------------------------------------------------------

# One strong buffer on every level keeps the branches alike. The clones'
# nets get no tree of their own. Left to its characterization, the builder
# buffered a second level above the clones once their clusters grew past a
# segment of 32 units (release 2.0), so every register sat one buffer
# deeper. A fixed buffer distance of 100 um gives three buffers on every
# path of the three trees, and with the trunk's 60 um spacing the mean
# insertion at SS fell from 302.0 to 275.0 ps at the tree step (run 022).
set_cts_config -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L -distance_between_buffers 100 \
    -skip_nets [lmap net $::clone_nets {$net getName}]
