# ============================================================================
# write_sdc.tcl  Stand-alone constraints of one mode
# ============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]

# Corners and parasitics
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach file [corner_libraries $::env(PLATFORM_DIR) $corner] {
        read_liberty -corner $corner $file
    }
}

read_db $::env(VIEW_ODB)
foreach corner {SS TT FF} {
    read_spef -corner $corner $::env(VIEW_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Reference pins
# at_mean_arrival picks the register whose arrival lies nearest the mean at
# every corner loaded, so the pin chosen here suits SS, TT and FF alike.
set file [open $::env(VIEW_SDC)]
set lines [split [string trimright [read $file] \n] \n]
close $file

set clocks [lsort -unique [regexp -all -inline -- {at_mean_arrival\s+[^\s\]]+} [join $lines \n]]]
set references {}
foreach call $clocks {
    set clock [lindex $call 1]
    set words [at_mean_arrival $clock]
    set pin [lindex $words [lsearch -exact $words -reference_pin]+1]
    if {$pin eq ""} { error "write_sdc: at_mean_arrival $clock gave no reference pin: is the tree built?" }
    dict set references $clock [get_full_name $pin]
    puts "reference $clock [get_full_name $pin]"
}

# Rewrite
set banner_end [lsearch -regexp [lrange $lines 1 end] {^# =+$}]
if {$banner_end < 0} { error "write_sdc: $::env(VIEW_SDC) has no ruled banner" }
incr banner_end 2

set output [lrange $lines 0 $banner_end-1]
lappend output "" \
    "# Hand-off copy, written by flow/write_sdc.tcl from the final database." \
    "# The port delays count from the mean clock arrival of the block's" \
    "# registers, which the design's own file takes from a helper of the" \
    "# sign-off installation. Each is given here as the clock pin of the" \
    "# register nearest that mean at SS, TT and FF, so that the file stands" \
    "# alone with the extracted netlist and SPEF. Clocks are propagated" \
    "# because a reference pin needs the built tree."

# The design's file finds the core period in constraints/sltx_clocks.tcl,
# which the copy states as a value.
set file [open [file join $::env(SLTX_ROOT) constraints sltx_clocks.tcl]]
if {![regexp -line {^set sltx_clk_period ([0-9.]+)$} [read $file] -> period]} {
    error "write_sdc: constraints/sltx_clocks.tcl sets no sltx_clk_period"
}
close $file

set skipping 0
foreach line [lrange $lines $banner_end end] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        continue
    }
    if {[regexp {^set sltx_clocks } $line]} {
        while {[llength $output] && [string match "#*" [lindex $output end]]} {
            set output [lrange $output 0 end-1]
        }
        set skipping 1
        continue
    }
    if {$skipping} {
        if {[regexp {^source \$sltx_clocks\s*$} $line]} {
            lappend output "set sltx_clk_period $period"
            set skipping 0
        }
        continue
    }
    if {[regexp {^(\s*set\s+\S+\s+)\[at_mean_arrival\s+([^\s\]]+)\]\s*$} $line -> head clock]} {
        lappend output "set_propagated_clock \[get_clocks $clock\]"
        lappend output "${head}\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|^\s*source\s} $line]} {
        error "write_sdc: cannot make this line stand alone: $line"
    }
    lappend output $line
}

set text [regsub -all {\n{3,}} [join $output \n] \n\n]
set file [open $::env(VIEW_OUT) w]
puts $file $text
close $file
