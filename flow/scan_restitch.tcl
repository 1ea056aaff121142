# ============================================================================
# scan_restitch.tcl  Scan chains stitched again by clock leaf
# ============================================================================

# The chains stitched after placement follow location alone, so in run 015
# 4,225 of 7,304 shift paths ran from a flop on one clock leaf (a gate clone
# or a leaf buffer) to a flop on another, and took 1.12 hold buffers each
# against 0.57 within a leaf. Once the tree is built, the flops are ordered
# by the leaf net that clocks them and by placement within a leaf. Leaves
# are dealt to the chains west to east in equal counts of flops, so a leaf
# is split between two chains at most at the five chain boundaries, and
# chain 0 starts with the APB domain. The ports, the scan_in and scan_out
# buffers and the end rule of flow/scan_stitch.tcl stay as they are.

set block [ord::get_db_block]
set chains 6

source $::env(SLTX_ROOT)/flow/scan_ends.tcl

proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Visits a set of {item x y} from a start point, always to the nearest.
proc nearest_tour {items start} {
    set tour {}
    set here $start
    while {[llength $items]} {
        set best 0
        set best_distance ""
        set index 0
        foreach item $items {
            set d [distance $here [lrange $item 1 2]]
            if {$best_distance eq "" || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend tour $item
        set here [lrange $item 1 2]
    }
    return $tour
}

# Inside a leaf the chain runs from the flops farthest from the leaf's
# driver to the nearest, in bands of 4 um with a nearest-neighbour tour in
# each band. The far flops are clocked last, so a shift path then never
# runs against the wire delay of its own leaf net, which the flow's estimate
# reads smaller than sign-off's extraction: in run 016b the flow read shift
# paths within a leaf up to 5.4 ps above sign-off.
proc leaf_order {flops here} {
    set block [ord::get_db_block]
    set inst [lindex $flops 0 0]
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq ""} { return [nearest_tour $flops $here] }
    set origin [inst_point $driver]
    set band [expr {4 * [$block getDbUnitsPerMicron]}]
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {[distance $origin [lrange $flop 1 2]] / $band}] $flop
    }
    set ordered {}
    foreach key [lsort -integer -decreasing [dict keys $bands]] {
        set tour [nearest_tour [dict get $bands $key] $here]
        set here [lrange [lindex $tour end] 1 2]
        lappend ordered {*}$tour
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Flops by clock leaf
# ----------------------------------------------------------------------------

# A leaf belongs to the APB domain when the test clock mux lies above it.
proc apb_leaf {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} { return 0 }
        if {[string match *clock_mux* [$driver getName]]} { return 1 }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

set leaves {}
set count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] [list $inst {*}[inst_point $inst]]
    incr count
}

set apb {}
set core {}
dict for {name flops} $leaves {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set entry [list $name [expr {[tcl::mathfunc::min {*}$xs]}] [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    if {[apb_leaf [$block findNet $name]]} {
        lappend apb $entry
    } else {
        lappend core $entry
    }
}

# ----------------------------------------------------------------------------
# Leaves dealt to the chains
# ----------------------------------------------------------------------------

# The APB leaves come first and the core leaves follow by their west edge.
# A leaf that crosses a chain boundary is cut by x.
set sequence {}
foreach entry [concat $apb [lsort -integer -index 1 $core]] {
    set name [lindex $entry 0]
    lappend sequence [list $name [lsort -integer -index 1 [dict get $leaves $name]]]
}

set parts {}
set chain 0
set filled 0
foreach entry $sequence {
    lassign $entry name flops
    while {[llength $flops]} {
        set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
        set room [expr {$size - $filled}]
        set taken [lrange $flops 0 $room-1]
        set flops [lrange $flops $room end]
        dict lappend parts $chain [list $name $taken]
        incr filled [llength $taken]
        if {$filled == $size} {
            incr chain
            set filled 0
        }
    }
}

# ----------------------------------------------------------------------------
# Order inside each chain
# ----------------------------------------------------------------------------

# Leaves in a chain follow a nearest-neighbour tour from the scan_in pin,
# APB leaves ahead of the rest in chain 0, and the flops of a leaf a tour
# from where the last leaf ended.
set order {}
set crossings 0
for {set k 0} {$k < $chains} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    set box [[lindex [$port getBPins] 0] getBBox]
    set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

    set first {}
    set rest {}
    foreach part [dict get $parts $k] {
        lassign $part name flops
        set xs [lmap flop $flops {lindex $flop 1}]
        set ys [lmap flop $flops {lindex $flop 2}]
        set item [list $flops [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
        if {[apb_leaf [$block findNet $name]]} {
            lappend first $item
        } else {
            lappend rest $item
        }
    }
    set tour [nearest_tour $first $here]
    if {[llength $tour]} { set here [lrange [lindex $tour end] 1 2] }
    set tour [concat $tour [nearest_tour $rest $here]]

    set ordered {}
    foreach item $tour {
        set flops [leaf_order [lindex $item 0] $here]
        set here [lrange [lindex $flops end] 1 2]
        lappend ordered {*}[lmap flop $flops {lindex $flop 0}]
    }
    incr crossings [expr {[llength $tour] - 1}]

    # Move a synchronizer's first stage off the chain's end.
    set last [expr {[llength $ordered] - 1}]
    for {set back $last} {$back > 0} {incr back -1} {
        if {![first_stage [lindex $ordered $last]]} break
        set swap [lindex $ordered $back-1]
        lset ordered $back-1 [lindex $ordered $last]
        lset ordered $last $swap
    }
    if {[first_stage [lindex $ordered $last]]} {
        utl::error FLW 181 "scan restitch: every flop of chain $k is a synchronizer's first stage"
    }
    dict set order $k $ordered
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Where placement buffered a flop's output, the next scan input takes the
# buffered copy nearest to it, whose buffer adds the delay that the shift
# path would otherwise get from a hold cell.
proc scan_source {net target} {
    set best $net
    set best_distance [distance [inst_point [net_driver $net]] $target]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]]} continue
        set d [distance [inst_point $inst] $target]
        if {$best eq $net || $d < $best_distance} {
            set best $output
            set best_distance $d
        }
    }
    return $best
}

set buffered 0
dict for {k ordered} $order {
    set previous [[[$block findInst "scan_in_buffer_$k"] findITerm Y] getNet]
    set hops_across 0
    set previous_leaf ""
    foreach inst $ordered {
        set si [$inst findITerm SI]
        $si disconnect
        if {$previous_leaf ne ""} {
            set source [scan_source $previous [inst_point $inst]]
            if {$source ne $previous} { incr buffered }
            set previous $source
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr hops_across }
        set previous_leaf $leaf
    }
    set output [[$block findInst "scan_out_buffer_$k"] findITerm A]
    $output disconnect
    $output connect $previous
    utl::info FLW 182 "scan restitch: chain $k holds [llength $ordered] flops, $hops_across shift paths between leaves"
}

utl::info FLW 183 "scan restitch: [dict size $leaves] clock leaves, $crossings leaf changes over $chains chains, $buffered scan inputs on a buffered output"
