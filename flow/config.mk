# ============================================================================
# config.mk  OpenROAD flow settings of SLTX
# ============================================================================

# SLTX_ROOT, SLTX_RTL, SLTX_INCLUDE and PLATFORM_DIR come from the project
# Makefile, which reads the file list from design.json.

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

export SLTX_ROOT

export DESIGN_NAME          = sltx
export DESIGN_NICKNAME      = sltx
export PLATFORM             = asap7

export VERILOG_FILES        = $(SLTX_RTL)
export VERILOG_INCLUDE_DIRS = $(SLTX_INCLUDE)
export SDC_FILE             = $(SLTX_ROOT)/constraints/sltx_func.sdc
export SLTX_SDC             = $(SDC_FILE)

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export NUM_CORES           ?= 8
export OR_SEED              = 17
export SKIP_REPORT_METRICS  = 1

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The first Vt named gives the flops, taps and clock buffers.
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(SLTX_ROOT)/flow/rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The RTL's concurrent assertions need the slang front end.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = $(SLTX_ROOT)/flow/synth_canonical.tcl

# The stock adder map (FAx1, HAxp5) and ABC inside synth give slow
# arithmetic at this clock; the flow's own ABC pass maps for delay.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
# The delay target is the core period of constraints/sltx_clocks.tcl.
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -n 's/^set sltx_clk_period \([0-9.]*\)$$/\1/p' $(SLTX_ROOT)/constraints/sltx_clocks.tcl)

# Register arrays are flops before synthesis starts (flow/synth_canonical.tcl).
# The only memories left are the twiddle tables (six of 256 x 14 or 15
# bits), which map to logic.
export SYNTH_MEMORY_MAX_BITS  = 16384

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline frozen with the RTL at 48% of the core for the synthesized cells
# and the eight SRAMs. flow/floorplan.py reports the figure for each new
# netlist, and scripts/check_floorplan.py holds the die to these values.
export DIE_AREA              = 0 0 140.184 196.290
export CORE_AREA             = 1.080 1.080 139.104 195.210

export FOOTPRINT_TCL         = $(SLTX_ROOT)/flow/pins.tcl
export SLTX_PIN_ORDER        = $(SLTX_ROOT)/flow/pin_order.csv
export POST_FLOORPLAN_TCL    = $(SLTX_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(SLTX_ROOT)/flow/macros.tcl
export TAPCELL_TCL           = $(SLTX_ROOT)/flow/tapcell.tcl
export PDN_TCL               = $(SLTX_ROOT)/flow/pdn.tcl
export POST_PDN_TCL          = $(SLTX_ROOT)/flow/check_grid.tcl

# Rows stop 1 um short of the SRAMs; flow/macros.tcl keeps the strip
# beside their pins free for hold buffers.
export MACRO_ROWS_HALO_X     = 1
export MACRO_ROWS_HALO_Y     = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62

# Slew is repaired to 15% inside the SDC's 320 ps. Run 014 left three pins
# of a 51 um net at 345 ps in sign-off's extraction, whose vias the flow's
# estimate leaves out.
export SLEW_MARGIN           = 15
export POST_GLOBAL_PLACE_TCL = $(SLTX_ROOT)/flow/post_gpl.tcl
export PRE_DETAIL_PLACE_TCL  = $(SLTX_ROOT)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(SLTX_ROOT)/flow/place_checks.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so the SDC is read again after it and
# timing is repaired there rather than inside the tree step.
export PRE_CTS_TCL            = $(SLTX_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLTX_ROOT)/flow/post_cts.tcl
# With layer capacitance fitted to sign-off's extraction (flow/rc.tcl) and
# the clock gates at their registers, the flow's slack at global route
# follows sign-off's. Each margin is the closure's aim (15 ps setup at SS,
# 10 ps hold at FF) plus the largest shortfall measured on routed runs of
# the current flow, that is how far sign-off's worst slack of the class
# landed below the flow's margin, rounded up. Setup: 5.1 ps (run 016e),
# 0.6 ps (016b). Hold, paths other than the shift paths below: 8.2 ps
# (016e), 3.7 ps (016b), 8.3 ps per path over the 200 worst in run 014.
export SETUP_SLACK_MARGIN     = 21
export HOLD_SLACK_MARGIN      = 19

# Shift paths from a flop to the next on the same clock leaf have both clock
# pins on one net, so the error of the flow's clock estimate largely cancels.
# Sign-off's worst such path landed 2.0 ps below their margin in runs 016b
# and 016e; over the 200 worst, the estimate after the tree read up to
# 6.7 ps above sign-off on single paths (mean 0.7 ps). Their margin is the
# aim plus that shortfall plus 2 ps, and the rest keeps the main margin
# (flow/hold_repair.tcl).
export SCAN_HOLD_SLACK_MARGIN = 14

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(SLTX_ROOT)/flow/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLTX_ROOT)/flow/post_grt.tcl

# The ASAP7 technology LEF states no antenna rule and the kit has no diode
# cell, so antenna repair has nothing to mend. Its check alone took over
# eight minutes on the global routes.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
