# ============================================================================
# scan_swap.tcl  Replacement of every flop by its scan twin
# ============================================================================

# OpenROAD's scan_replace crashes on ASAP7, so the swap is done here on the
# database. Each DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive
# and Vt. Both have only QN, so the function of every flop is unchanged;
# the chains built by flow/scan_stitch.tcl invert at every stage instead.
# The reset synchronizers' flops stay as they are: they must reach reset
# without a clock, and no scan flop has an asynchronous reset.

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------

set synchronizers {}
set file [open $::env(OBJECTS_DIR)/wrappers.txt r]
while {[gets $file line] >= 0} {
    lassign $line wrapper path
    if {$wrapper eq "sltx_reset_sync"} { lappend synchronizers $path }
}
close $file
if {![llength $synchronizers]} {
    utl::error FLW 120 "scan swap: the design has no sltx_reset_sync"
}

# The database escapes the brackets of generate blocks, and the paths
# from synthesis don't.
proc in_synchronizer {name synchronizers} {
    set name [string map {\\ ""} $name]
    foreach path $synchronizers {
        if {[string first "$path." $name] == 0} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 121 "scan swap: scan_en drives nothing"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell]} continue
    set name [$inst getName]

    if {[in_synchronizer $name $synchronizers]} {
        incr kept
        continue
    }
    if {[regexp {^ICGx} $cell]} continue
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $cell -> edge drive vt]} {
        utl::error FLW 122 "scan swap: $name ($cell) has no scan twin"
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable

    # SI holds the flop's own output until the chains are stitched after
    # global placement, so that placement sees no scan wiring.
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan_out]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    incr swapped
}

utl::info FLW 123 "scan swap: $swapped flops replaced by scan flops, $kept reset synchronizer flops kept"

source $::env(SLTX_ROOT)/flow/setup.tcl
sltx_check_setup floorplan
