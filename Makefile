# ============================================================================
# Makefile  Build of the SLTX block
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := place

ROOT          := $(CURDIR)

# SDC copies outside constraints/ find the period file through SLTX_ROOT.
export SLTX_ROOT := $(ROOT)
BUILD         := $(ROOT)/build
PYTHON        ?= python3
FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: FORCE
.DELETE_ON_ERROR:

# ============================================================================
# Physical flow
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

design_key     = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["$(1)"]))')
RTL           ?= $(call design_key,files)
RTL_INCLUDE   ?= $(call design_key,inc)

FLOW_DIR      ?= $(BUILD)/flow
STAMPS        := $(FLOW_DIR)/stamps
RESULTS       := $(FLOW_DIR)/results/asap7/sltx/base
REPORTS       := $(FLOW_DIR)/reports/asap7/sltx/base
LOGS          := $(FLOW_DIR)/logs/asap7/sltx/base
OBJECTS       := $(FLOW_DIR)/objects/asap7/sltx/base
KIT           := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR  := $(BUILD)/platform/asap7_m7
NUM_CORES     ?= 8

# The platform's config.mk overwrites DONT_USE_CELLS, so the list is given
# on make's command line. It keeps the platform's own entries: the weak
# fractional drives (*xp*, *x1p*), which are slow at this clock and hurt the
# slew limits; the scan flops (SDF*), which flow/scan_swap.tcl puts in; and
# the clock gates (ICG*), which come from the RTL's wrappers and are cloned
# and sized by flow/pre_cts.tcl. DFFHQx4 has no scan twin. The kit's RVT
# delay cells (HB1xp67 to HB4xp67) are freed for hold repair alone by
# flow/hold_repair.tcl, so no other repair uses them as buffers.
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The goals of one flow call must run in order. Under a parallel make the
# call would take free job slots and start them side by side, so that
# synthesis reads the canonical RTLIL before it is written, and -j 1 stops
# that. The flow's tools take NUM_CORES threads of their own.
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	SLTX_ROOT=$(ROOT) \
	SLTX_RTL="$(abspath $(RTL))" \
	SLTX_INCLUDE="$(abspath $(RTL_INCLUDE))" \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, never on a
# date. Each stamp holds the hash of its inputs and of the stamp before it,
# and is rewritten only when that hash changes.
define stamp
$(STAMPS)/$(1).sha: $(3) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) $(3); echo "$(4)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

PLATFORM_IN   := flow/derive_platform.py $(KIT)/lef/asap7_tech_1x_201209.lef \
                 $(KIT)/openRoad/make_tracks.tcl $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules
SYNTH_IN      := $(RTL) flow/config.mk flow/synth_wrappers.tcl flow/synth_canonical.tcl constraints/sltx_func.sdc constraints/sltx_clocks.tcl
FLOORPLAN_IN  := flow/floorplan.py flow/pins.tcl flow/pin_order.csv flow/macros.tcl \
                 flow/tapcell.tcl flow/pdn.tcl flow/check_grid.tcl flow/scan_swap.tcl flow/setup.tcl flow/rc.tcl
PLACE_IN      := flow/post_gpl.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_ends.tcl flow/place_repair.tcl flow/place_checks.tcl
CTS_IN        := flow/pre_cts.tcl flow/post_cts.tcl flow/tree_constraints.tcl flow/clock_report.tcl \
                 flow/scan_restitch.tcl flow/scan_ends.tcl flow/hold_repair.tcl \
                 flow/shift_hold.tcl constraints/sltx_shift.sdc
GRT_IN        := flow/pre_grt.tcl flow/post_grt.tcl flow/hold_repair.tcl
ROUTE_IN      :=
FINAL_IN      := flow/rename_trunk.tcl flow/eco_clock.tcl flow/eco_timing.tcl

$(eval $(call stamp,platform,$(PLATFORM_IN),,))
$(eval $(call stamp,synth,$(SYNTH_IN),$(STAMPS)/platform.sha,$(DONT_USE)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_IN),$(STAMPS)/synth.sha,))
$(eval $(call stamp,place,$(PLACE_IN),$(STAMPS)/floorplan.sha,))
$(eval $(call stamp,cts,$(CTS_IN),$(STAMPS)/place.sha,))
$(eval $(call stamp,grt,$(GRT_IN),$(STAMPS)/cts.sha,))
$(eval $(call stamp,route,$(ROUTE_IN),$(STAMPS)/grt.sha,))
$(eval $(call stamp,final,$(FINAL_IN),$(STAMPS)/route.sha,))

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

.PHONY: platform
platform: $(PLATFORM_DIR)/.derived

$(PLATFORM_DIR)/.derived: $(STAMPS)/platform.sha
	$(PYTHON) flow/derive_platform.py $(KIT) $(PLATFORM_DIR)
	touch $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha | $(PLATFORM_DIR)/.derived
	@test -n "$(strip $(RTL))" || { echo "synth: design.json lists no RTL files"; exit 1; }
	rm -f $(RESULTS)/1_* $(FLOW_DIR)/floorplan.mk
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	openroad -python -no_init -no_splash -exit flow/floorplan.py $(RESULTS)/1_synth.odb flow/config.mk $(FLOW_DIR)/floorplan.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# OpenSTA only warns when an SDC name matches nothing (STA-0349 to 0366,
# 0138), and every stage reads the SDC, so the stage logs are searched.
UNMATCHED     := \[WARNING STA-[0-9]{4}\] .*'.*' .*not found\.$$

.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha | $(RESULTS)/1_synth.odb
	rm -f $(RESULTS)/2_* $(RESULTS)/3_*
	$(ORFS) do-floorplan
	@! grep -H -E "$(UNMATCHED)" $(LOGS)/2_*.log || { echo "floorplan: an SDC name matches nothing"; exit 1; }

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

.PHONY: place
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha | $(RESULTS)/2_floorplan.odb
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	@! grep -H -E "$(UNMATCHED)" $(LOGS)/3_*.log || { echo "place: an SDC name matches nothing"; exit 1; }

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

.PHONY: cts
cts: $(RESULTS)/4_cts.odb

# The tree step writes 4_1_cts.odb; a session of its own then repairs hold
# in shift (flow/shift_hold.tcl) and writes 4_cts.odb.
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha | $(RESULTS)/3_place.odb
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-4_1_cts
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	@test -s $@ || { echo "cts: shift hold repair wrote no $@"; exit 1; }
	@! grep -H -E "$(UNMATCHED)" $(LOGS)/4_*.log || { echo "cts: an SDC name matches nothing"; exit 1; }

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

.PHONY: grt
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha | $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-grt

.PHONY: route
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha | $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_4_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_routed.odb

# ----------------------------------------------------------------------------
# Final database, netlist, parasitics and GDS
# ----------------------------------------------------------------------------

.PHONY: final
final: $(RESULTS)/6_final.gds

# The final stage starts from the routed database as the route stage left
# it, renames the trunk nets, swaps the clock tree's threshold flavours
# until the registers' arrivals at SS lie within the spread aim
# (flow/eco_clock.tcl), and swaps threshold flavours where the flow's own
# extraction reads a path short of the closure's aims (flow/eco_timing.tcl);
# all three edit 5_route.odb in place.
$(RESULTS)/6_final.gds: $(STAMPS)/final.sha | $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_*
	test -f $(RESULTS)/5_4_routed.odb || cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_routed.odb
	cp $(RESULTS)/5_4_routed.odb $(RESULTS)/5_route.odb
	ROUTE_ODB=$(RESULTS)/5_route.odb openroad -no_init -no_splash -exit flow/rename_trunk.tcl
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_eco_clock
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_timing
	$(ORFS) do-final
	$(ORFS) do-gds

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects $(STAMPS) $(FLOW_DIR)/floorplan.mk

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN = openroad -python -no_init -no_splash -exit scripts/check_floorplan.py \
	--config flow/config.mk --outline $(FLOW_DIR)/floorplan.mk --wrappers $(OBJECTS)/wrappers.txt

.PHONY: check-floorplan
check-floorplan: $(RESULTS)/3_place.odb
	$(CHECK_FLOORPLAN) --pin-order flow/pin_order.csv $(RESULTS)/3_place.odb

# The check must find misses (exit 1) in a pin order whose west halves are
# swapped; an unreadable input (exit 2) does not count.
.PHONY: check-floorplan-bad
check-floorplan-bad: $(RESULTS)/3_place.odb
	@status=0; $(CHECK_FLOORPLAN) --pin-order tests/cases/floorplan_bad_pin_order.csv \
		$(RESULTS)/3_place.odb || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-bad: exit $$status, where the wrong pin order must fail the check"; exit 1; fi; \
	echo "check-floorplan-bad: the wrong pin order fails the check, as it must"

# The outline check must miss when the synthesized cells and macros fill
# more than 50% of the frozen core (an area 10% too large).
.PHONY: check-floorplan-bad-outline
check-floorplan-bad-outline: $(RESULTS)/3_place.odb
	$(PYTHON) scripts/must_fail.py --expect 'check_floorplan: outline: synthesized cells and macros fill' -- \
		openroad -python -no_init -no_splash -exit scripts/check_floorplan.py \
		--config flow/config.mk --outline tests/cases/floorplan_bad_outline.mk --wrappers $(OBJECTS)/wrappers.txt \
		--pin-order flow/pin_order.csv $(RESULTS)/3_place.odb

# The outline check must miss on a placed design whose die is two sites
# wider than the frozen one.
.PHONY: check-floorplan-bad-die
check-floorplan-bad-die: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/cases
	openroad -python -no_init -no_splash -exit tests/cases/floorplan_bad_die.py $(RESULTS)/3_place.odb $(BUILD)/cases/floorplan_bad_die.odb
	$(PYTHON) scripts/must_fail.py --expect 'check_floorplan: outline: die is .*not the frozen' -- \
		$(CHECK_FLOORPLAN) --pin-order flow/pin_order.csv $(BUILD)/cases/floorplan_bad_die.odb

# The strap-share check of the floorplan stage (flow/check_grid.tcl) must
# stop on a grid with dense M6 straps.
.PHONY: check-bad-straps
check-bad-straps: $(RESULTS)/2_floorplan.odb
	STRAP_BAD_ODB=$(RESULTS)/2_floorplan.odb $(PYTHON) scripts/must_fail.py --expect 'FLW-0135.*grid: M6 straps take' -- \
		openroad -no_init -no_splash -exit scripts/strap_bad.tcl

# ----------------------------------------------------------------------------
# Sign-off inputs
# ----------------------------------------------------------------------------

.PHONY: power-sources
power-sources: $(RESULTS)/2_floorplan.odb
	openroad -python -no_init -no_splash -exit flow/power_sources.py $(RESULTS)/2_floorplan.odb signoff/sltx.toml

.PHONY: signoff-early
signoff-early: $(RESULTS)/3_place.odb
	signoff run signoff/sltx.toml -j $(NUM_CORES) --out $(BUILD)/signoff/sltx.early.place --early $(RESULTS)/3_place.odb

# make signoff-run SIGNOFF_RECORD=--record writes the run's figures to
# runs/signoff.csv.
SIGNOFF_RECORD ?=

.PHONY: signoff-run
signoff-run: $(RESULTS)/6_final.gds
	signoff run signoff/sltx.toml -j $(NUM_CORES) -D flow=$(FLOW_DIR) --out $(BUILD)/signoff/full $(SIGNOFF_RECORD)

# ============================================================================
# Hand-off views
# ============================================================================

HANDOFF       := $(BUILD)/handoff
VIEW_ODB      := $(RESULTS)/6_final.odb
VIEW_MODES    := func shift
VIEW_CORNERS  := SS TT FF
VIEW_LIBS     := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/sltx_$(mode)_$(corner).lib))
VIEW_SDCS     := $(foreach mode,$(VIEW_MODES),$(HANDOFF)/sltx_$(mode).sdc)
VIEW_FILES    := $(HANDOFF)/sltx.lef $(VIEW_LIBS) $(HANDOFF)/sltx_outputs.csv $(VIEW_SDCS) $(HANDOFF)/sltx.v \
                 $(HANDOFF)/sltx.spef $(HANDOFF)/sltx.gds $(HANDOFF)/pin_order.csv $(HANDOFF)/sltx_spares.csv
VIEW_RCX      := $(KIT)/rcx_patterns.rules
RELEASED      := views

# Every hand-off session runs on a fixed thread count, so that sign-off can
# write the six timing models side by side (HANDOFF_JOBS x VIEW_THREADS).
VIEW_THREADS  ?= 2
HANDOFF_JOBS  ?= 6
VIEW_OPENROAD := openroad -threads $(VIEW_THREADS) -no_splash

.PHONY: handoff
handoff: $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

$(HANDOFF)/sltx.lef: $(RESULTS)/6_final.gds flow/write_abstract.tcl
	@mkdir -p $(HANDOFF)/logs
	VIEW_ODB=$(VIEW_ODB) VIEW_OUT=$@ \
		$(VIEW_OPENROAD) -no_init -exit flow/write_abstract.tcl > $(HANDOFF)/logs/abstract.log 2>&1

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

# The kit gives one set of extraction rules and sign-off times SS, TT and FF
# with it, so one SPEF serves every corner.
$(HANDOFF)/sltx.v $(HANDOFF)/sltx.spef &: $(RESULTS)/6_final.gds flow/write_extracted.tcl
	@mkdir -p $(HANDOFF)/logs
	VIEW_ODB=$(VIEW_ODB) VIEW_NETLIST=$(HANDOFF)/sltx.v VIEW_SPEF=$(HANDOFF)/sltx.spef VIEW_RCX_RULES=$(VIEW_RCX) \
		$(VIEW_OPENROAD) -no_init -exit flow/write_extracted.tcl > $(HANDOFF)/logs/extracted.log 2>&1

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

$(HANDOFF)/sltx_%.sdc: constraints/sltx_%.sdc $(HANDOFF)/sltx.spef flow/write_sdc.tcl flow/corner_libraries.tcl
	VIEW_SDC=$< VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(HANDOFF)/sltx.spef PLATFORM_DIR=$(PLATFORM_DIR) VIEW_OUT=$@ \
		$(VIEW_OPENROAD) -no_init -exit flow/write_sdc.tcl > $(HANDOFF)/logs/sdc_$*.log 2>&1

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# The timing views are written from the SDC without set_driving_cell, each
# mode and corner in a session of its own.
$(HANDOFF)/views/sltx_%.sdc: constraints/sltx_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

define liberty_view
$(HANDOFF)/sltx_$(1)_$(2).lib $(HANDOFF)/views/outputs_$(1)_$(2).csv &: $(HANDOFF)/sltx.spef $(HANDOFF)/views/sltx_$(1).sdc \
		flow/write_liberty.tcl flow/corner_libraries.tcl
	@mkdir -p $(HANDOFF)/logs
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(HANDOFF)/views/sltx_$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(HANDOFF)/sltx.spef VIEW_OUT=$(HANDOFF)/sltx_$(1)_$(2).lib \
		VIEW_OUTPUTS=$(HANDOFF)/views/outputs_$(1)_$(2).csv \
		$(VIEW_OPENROAD) -exit flow/write_liberty.tcl > $(HANDOFF)/logs/liberty_$(1)_$(2).log 2>&1
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

# The earliest output change of every mode and corner, beside the latest,
# for the top's hold checks at the block's outputs.
VIEW_OUTPUT_PARTS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/views/outputs_$(mode)_$(corner).csv))

$(HANDOFF)/sltx_outputs.csv: $(VIEW_OUTPUT_PARTS)
	awk 'FNR > 1 || NR == 1' $^ > $@

# ----------------------------------------------------------------------------
# Layout and pin order
# ----------------------------------------------------------------------------

$(HANDOFF)/sltx.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/sltx_spares.csv: $(RESULTS)/6_final.gds scripts/spare_list.py
	@mkdir -p $(HANDOFF)
	openroad -python -no_init -no_splash -exit scripts/spare_list.py $(VIEW_ODB) $@

$(HANDOFF)/pin_order.csv: flow/pin_order.csv
	@mkdir -p $(HANDOFF)
	cp $< $@

# ----------------------------------------------------------------------------
# Released views
# ----------------------------------------------------------------------------

# The abstract, the timing models, the constraints and the spare list are
# committed in views/, and sign-off compares them with the ones just built.
# The GDS, netlist and SPEF are built, never committed. make release-views
# renews the committed ones.
.PHONY: release-views
release-views: $(HANDOFF)/sltx.lef $(VIEW_LIBS) $(VIEW_SDCS) $(HANDOFF)/sltx_spares.csv
	@mkdir -p $(RELEASED)
	cp $^ $(RELEASED)/

# ============================================================================
# Verification
# ============================================================================

include verify.mk
