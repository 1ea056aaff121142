# ============================================================================
# route.tcl  ECO 2 routing of the changed nets
# ============================================================================

# Only the nets whose connections the change altered lose their wires and
# guides. The global router gives them guides again, and the detailed
# router routes them into the wiring that is left, which it touches only
# where a violation needs it. Filler and every cell stay where they are.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO2_IN)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

set changed 0
set wires 0
set file [open $::env(ECO2_NETS)]
while {[gets $file name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco2: net $name is missing" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
    $net clearGuides
    incr changed
}
close $file
puts "eco2: $changed nets to route, $wires of them had wires"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -congestion_report_file $::env(REPORTS_DIR)/eco2_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

detailed_route -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco2_maze.log -verbose 1

if {![design_is_routed]} { error "eco2: the design has unrouted nets" }
check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log

write_db $::env(ECO2_OUT)
