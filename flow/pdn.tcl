# ============================================================================
# pdn.tcl  Power grid of SLTX on M1 to M7
# ============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Feed lines
# ----------------------------------------------------------------------------

# The chip's M7 grid lands on VDD lines at x = 20i + 5 um and VSS lines at
# x = 20i + 15 um from the die origin. The grid's M7 straps run on every
# such line inside the core. pdngen counts the offset from the core edge
# to the first strap's centre.
set m7_width 0.544
set core_left [expr {[$core xMin] / double($micron)}]
set first_line [expr {5.0 + 10.0 * ceil(($core_left + $m7_width / 2.0 - 5.0) / 10.0)}]
set first_net [expr {fmod($first_line - 5.0, 20.0) < 1.0 ? "POWER" : "GROUND"}]
set m7_offset [expr {$first_line - $core_left}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M6 straps stay under 10% of the M6 tracks and M7 straps under 20% of
# the M7 tracks. flow/check_grid.tcl counts both over the core.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {10.0 - $m7_width}] -pitch 20.0 \
    -offset $m7_offset -starts_with $first_net

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 array puts cuts 34 nm apart, where the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 rails across the macro; the core grid's M5
# straps cross them and take them down by V4.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
    -orient {R0 MY MX R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}
