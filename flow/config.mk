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
export SYNTH_CANONICALIZE_TCL = $(SLTX_ROOT)/flow/synth_wrappers.tcl

# The stock adder map (FAx1, HAxp5) and ABC inside synth give slow
# arithmetic at this clock; the flow's own ABC pass maps for delay.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 904

# The twiddle ROM (512 x 29, three read ports) and the sequence tables are
# constant tables that map to logic; no register array comes near this.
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
export POST_GLOBAL_PLACE_TCL = $(SLTX_ROOT)/flow/scan_stitch.tcl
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
# Sign-off read func hold at FF 15 ps below the flow's figure in run 008
# (+9.9 ps in the flow at global route, -5.5 ps at sign-off), so the flow
# repairs hold to 25 ps.
export HOLD_SLACK_MARGIN      = 25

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
