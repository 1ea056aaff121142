# ============================================================================
# scan_stitch.tcl  Six scan chains stitched by placed location
# ============================================================================

# Chain k runs from scan_in[k] through its flops to scan_out[k]. The flops
# are split by x into six strips of equal count (within one flop), strip k
# feeding chain k, so that the chains follow the order of their pins on
# the north edge. Inside a strip the chain snakes from north to south in
# bands of 20 rows. SDFH has only QN, so every stage inverts the shifted
# data; a pattern loaded through scan_in[k] is read at a flop with the
# polarity of its position, and at scan_out[k] with that of the chain length.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set chains 6
set band [expr {20 * 270}]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new buffer goes at a point just inside the core; detailed placement
# legalizes it.
proc place_near {inst point} {
    set core [[ord::get_db_block] getCoreArea]
    lassign $point x y
    set x [expr {min(max($x, [$core xMin] + 1000), [$core xMax] - 1000)}]
    set y [expr {min(max($y, [$core yMin] + 1000), [$core yMax] - 1000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

source $::env(SLTX_ROOT)/flow/scan_ends.tcl

# ----------------------------------------------------------------------------
# Order the flops
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 150 "scan stitch: only $count scan flops for $chains chains"
}

set flops [lsort -integer -index 1 $flops]
set start 0
for {set k 0} {$k < $chains} {incr k} {
    set size [expr {$count / $chains + ($k < $count % $chains ? 1 : 0)}]
    set strip [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    set keyed {}
    foreach flop $strip {
        lassign $flop inst x y
        set row [expr {-($y / $band)}]
        lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    set ordered [lmap entry $keyed {lindex $entry 0}]

    # Move a synchronizer's first stage off the chain's end.
    set last [expr {[llength $ordered] - 1}]
    for {set back $last} {$back > 0} {incr back -1} {
        if {![first_stage [lindex $ordered $last]]} break
        set swap [lindex $ordered $back-1]
        lset ordered $back-1 [lindex $ordered $last]
        lset ordered $last $swap
    }
    if {[first_stage [lindex $ordered $last]]} {
        utl::error FLW 151 "scan stitch: every flop of chain $k is a synchronizer's first stage"
    }
    dict set order $k $ordered
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

dict for {k ordered} $order {
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]

    # scan_in[k] through an input buffer to the first flop
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [new_net "scan_in\[$k\]"]
        $scan_in connect $port_net
    }
    set input_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$k"]
    [$input_buffer findITerm A] connect $port_net
    set previous [new_net "scan_in_buffered_$k"]
    [$input_buffer findITerm Y] connect $previous
    place_near $input_buffer [pin_centre $scan_in]

    foreach inst $ordered {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out[k]; its tie and any port buffer fall away.
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        while {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
            set driver [[lindex [$old getITerms] 0] getInst]
            set feed "NULL"
            set a [$driver findITerm A]
            if {$a ne "NULL"} { set feed [$a getNet] }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
            set old $feed
        }
    }

    set output_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$k"]
    [$output_buffer findITerm A] connect $previous
    set port_net [new_net "scan_out_chain_$k"]
    [$output_buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    place_near $output_buffer [pin_centre $scan_out]

    utl::info FLW 152 "scan stitch: chain $k holds [llength $ordered] flops"
}

# ----------------------------------------------------------------------------
# Buffers on the test inputs
# ----------------------------------------------------------------------------

# buffer_ports leaves out inputs under case analysis, so scan_en and
# test_mode get their port buffer here.
foreach name {scan_en test_mode} {
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    set port_buffer [odb::dbInst_create $block $buffer "${name}_buffer"]
    set buffered [new_net "${name}_buffered"]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$port_buffer findITerm A] connect $port_net
    [$port_buffer findITerm Y] connect $buffered
    place_near $port_buffer [pin_centre $bterm]
}

estimate_parasitics -placement

source $::env(SLTX_ROOT)/flow/setup.tcl
sltx_check_setup place
