# ============================================================================
# pre_cts.tcl  Clock trunk, reset entry and SRAM clock pins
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
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sinks
    }
}
set end_x [expr {min(max($pin_x, $column_a_east + 5 * $micron), $column_b_west - 5 * $micron)}]
set end_y [expr {$sum_y / $sinks}]

set spacing [expr {40.0 * $micron}]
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
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers beside them. The SRAM clock pins are taken off
# their nets here, and flow/post_cts.tcl hangs each on a leaf of its bank's
# register tree.
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 170 "cts: [$inst getName]/clk is on no net"
    }
    dict set ::sram_clock_nets [$inst getName] [$net getName]
    $pin disconnect
}
utl::info FLW 171 "cts: [dict size $::sram_clock_nets] SRAM clock pins held off the tree"

# ----------------------------------------------------------------------------
# Clock gates at their registers
# ----------------------------------------------------------------------------

# Each RTL clock gate clocked up to 2,661 registers through a tree of its
# own below an ICGx1, and the tree builder balanced the free registers
# against those trees with a chain of 12 delay buffers. Run 011 put 396 ps
# of insertion on that structure, and hold at FF, where gated and free
# branches meet, came out 20 ps below the flow's estimate. Each gate is
# now cloned once for every cluster of its registers and placed at the
# cluster, so that gated and free registers hang at the same depth of one
# tree.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set gate_cluster 24

proc sink_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a set of sinks across its longer side until each part is small.
proc bisect {points size} {
    if {[llength $points] <= $size} { return [list $points] }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1] $size] [bisect [lrange $sorted $half end] $size]]
}

set gate_count 0
set clone_count 0
foreach gate [$block getInsts] {
    if {![string match ICGx* [[$gate getMaster] getName]]} continue
    incr gate_count
    set gate_name [$gate getName]
    set gated [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} { lappend points [sink_point $iterm] }
    }
    set clusters [bisect $points $gate_cluster]

    # The gate keeps the first cluster; every other cluster gets a clone.
    $gate swapMaster $gate_master
    set index 0
    foreach cluster $clusters {
        set xs [lmap point $cluster {lindex $point 1}]
        set ys [lmap point $cluster {lindex $point 2}]
        set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        if {$index == 0} {
            put $gate $cx $cy
        } else {
            set clone [odb::dbInst_create $block $gate_master "${gate_name}_$index"]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_$index"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach point $cluster {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            put $clone $cx $cy
            incr clone_count
        }
        incr index
    }
}
utl::info FLW 178 "cts: $gate_count clock gates cloned into [expr {$gate_count + $clone_count}], one for each cluster of up to $gate_cluster registers"

# SRAM clock pins follow the gate clone nearest to them.
dict for {name net_name} $::sram_clock_nets {
    set inst [$block findInst $name]
    set box [[$inst findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best $net_name
    set best_distance ""
    foreach net [$block getNets] {
        set candidate [$net getName]
        if {$candidate ne $net_name && ![string match "${net_name}_*" $candidate]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set dbox [[$iterm getInst] getBBox]
            set distance [expr {abs(([$dbox xMin] + [$dbox xMax]) / 2 - $x) + abs(([$dbox yMin] + [$dbox yMax]) / 2 - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    dict set ::sram_clock_nets $name $best
}

# ----------------------------------------------------------------------------
# Tree buffers
# ----------------------------------------------------------------------------

# One strong buffer on every level keeps the branches alike.
set_cts_config -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L
