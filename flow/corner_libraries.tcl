# ============================================================================
# corner_libraries.tcl  Liberty files of one corner for the views
# ============================================================================

# The kit holds a second SIMPLE RVT file at FF (dated 250407) beside the
# 211120 one. Sign-off reads the older one, so the newer is skipped to
# keep the views on the same cell timing.
proc corner_libraries {platform corner} {
    set libraries $platform/lib/NLDM
    set files {}
    foreach file [lsort [glob $libraries/asap7sc7p5t_*VT_${corner}_nldm_2*.lib*]] {
        if {[string match *_250407.* [file tail $file]]} {
            continue
        }
        lappend files $file
    }
    lappend files $libraries/fakeram_256x64.lib
    return $files
}
