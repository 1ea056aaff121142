# ============================================================================
# eco2.mk  ECO 2 of release 2.1: clamp report and commit-done interrupt
# ============================================================================

ECO2          := $(BUILD)/eco2
ECO2_SRC      := $(ECO2)/src
ECO2_PATCHES  := eco2/rtl.patch $(wildcard eco2/model.patch eco2/tb.patch)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# Release 2.0's RTL, bench and model are copied and patched in a scratch
# folder, and only files whose content changed are written into
# build/eco2/src, so that later stages see no new dates.
.PHONY: eco2-sources
eco2-sources:
	rm -rf $(ECO2)/src.new && mkdir -p $(ECO2)/src.new $(ECO2_SRC)
	cp -r rtl tb model $(ECO2)/src.new/
	for patch in $(ECO2_PATCHES); do patch --quiet --no-backup-if-mismatch -p1 -d $(ECO2)/src.new < $$patch; done
	rsync -rc --delete $(ECO2)/src.new/ $(ECO2_SRC)/
	rm -rf $(ECO2)/src.new

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The project's own synthesis scripts, unchanged, on the patched RTL, in a
# work folder of their own. Sign-off's equivalence check compares the ECO
# design with this netlist.
eco2_key       = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ROOT)/eco2/sltx_eco2.json"))["$(1)"]))')
ECO2_RTL      := $(abspath $(call eco2_key,files))
ECO2_SYNTH    := $(ECO2)/synth
ECO2_SYNTH_V  := $(ECO2_SYNTH)/results/asap7/sltx/base/1_2_yosys.v

ECO2_SYNTH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(ECO2_SYNTH) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	SLTX_ROOT=$(ROOT) \
	SLTX_RTL="$(ECO2_RTL)" \
	SLTX_INCLUDE="" \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

$(STAMPS)/eco2_synth.sha: eco2-sources FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(ECO2_RTL) $(filter-out $(RTL),$(SYNTH_IN)); echo "$(DONT_USE)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco2_synth inputs changed"; fi

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH_V)

$(ECO2_SYNTH_V): $(STAMPS)/eco2_synth.sha | $(PLATFORM_DIR)/.derived
	rm -rf $(ECO2_SYNTH)/results $(ECO2_SYNTH)/logs $(ECO2_SYNTH)/objects $(ECO2_SYNTH)/reports
	$(ECO2_SYNTH_ORFS) do-yosys-canonicalize do-yosys

# ============================================================================
# ECO stages on release 2.0's routed database
# ============================================================================

# Each stage writes into build/eco2/db and runs again when the content of
# its scripts, or of a stage before it, changes. The start is the base
# flow's final database, which make final builds from the frozen RTL and
# scripts.
ECO2_DB       := $(ECO2)/db
ECO2_FLOW     := $(ECO2)/flow
ECO2_RESULTS  := $(ECO2_FLOW)/results/asap7/sltx/base
ECO2_BASE     ?= $(RESULTS)
ECO2_LIBS     := $(PLATFORM_DIR)/lib/NLDM

ECO2_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(ECO2_FLOW) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	SLTX_ROOT=$(ROOT) \
	SLTX_RTL="$(ECO2_RTL)" \
	SLTX_INCLUDE="" \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

ECO2_PYTHON   = ECO2_ROOT=$(ROOT) ECO2_BUILD=$(ECO2_DB) openroad -python -no_init -no_splash -exit

define eco2_stamp
$(STAMPS)/eco2_$(1).sha: $(3) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: eco2_$(1) inputs changed"; fi
endef

$(eval $(call eco2_stamp,netlist,eco2/taps.py eco2/map.py eco2/patch.v eco2/connect.py scripts/netlist.py,$(STAMPS)/final.sha))
$(eval $(call eco2_stamp,scan,eco2/scan.py,$(STAMPS)/eco2_netlist.sha))
$(eval $(call eco2_stamp,route,eco2/route.tcl,$(STAMPS)/eco2_scan.sha))

.PHONY: eco2-netlist eco2-scan eco2-route
eco2-netlist: $(ECO2_DB)/1_netlist.odb
eco2-scan: $(ECO2_DB)/2_scan.odb
eco2-route: $(ECO2_DB)/3_route.odb

# ----------------------------------------------------------------------------
# Taps, mapping, spare choice and scan links
# ----------------------------------------------------------------------------

$(ECO2_DB)/1_netlist.odb: $(STAMPS)/eco2_netlist.sha | $(ECO2_BASE)/6_final.gds
	rm -rf $(ECO2_DB) $(ECO2_FLOW) && mkdir -p $(ECO2_DB)
	$(PYTHON) eco2/taps.py $(ECO2_BASE)/6_final.v --lib-dir $(ECO2_LIBS) --out $(ECO2_DB)/taps.csv \
		> $(ECO2_DB)/1_taps.log 2>&1
	$(PYTHON) eco2/map.py --taps $(ECO2_DB)/taps.csv --lib-dir $(ECO2_LIBS) --build $(ECO2_DB) > $(ECO2_DB)/1_map.log 2>&1
	ECO2_IN=$(ECO2_BASE)/6_final.odb ECO2_OUT=$@ $(ECO2_PYTHON) eco2/connect.py > $(ECO2_DB)/1_connect.log 2>&1
	grep -q '^ECO2-DONE' $(ECO2_DB)/1_connect.log

$(ECO2_DB)/2_scan.odb: $(STAMPS)/eco2_scan.sha | $(ECO2_DB)/1_netlist.odb
	ECO2_IN=$(ECO2_DB)/1_netlist.odb ECO2_OUT=$@ $(ECO2_PYTHON) eco2/scan.py > $(ECO2_DB)/2_scan.log 2>&1
	grep -q '^ECO2-DONE' $(ECO2_DB)/2_scan.log

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(ECO2_DB)/3_route.odb: $(STAMPS)/eco2_route.sha | $(ECO2_DB)/2_scan.odb
	$(ECO2_ORFS) run RUN_SCRIPT=$(ROOT)/eco2/route.tcl RUN_LOG_NAME_STEM=eco2_3_route \
		ECO2_IN=$(ECO2_DB)/2_scan.odb ECO2_OUT=$@ ECO2_NETS=$(ECO2_DB)/changed_nets_all.txt \
		> $(ECO2_DB)/3_route.log 2>&1

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

# The routed database goes where the flow's final stage reads its routed
# one, and the flow's own final report and GDS merge write the rest. Fill
# is the base's, so the fill step only copies.
$(eval $(call eco2_stamp,final,,$(STAMPS)/eco2_route.sha))

.PHONY: eco2-final
eco2-final: $(ECO2_RESULTS)/6_final.gds

$(ECO2_RESULTS)/6_final.gds: $(STAMPS)/eco2_final.sha | $(ECO2_DB)/3_route.odb
	rm -rf $(ECO2_RESULTS) && mkdir -p $(ECO2_RESULTS)
	cp $(ECO2_DB)/3_route.odb $(ECO2_RESULTS)/5_route.odb
	cp $(ECO2_BASE)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_ORFS) do-final do-gds
