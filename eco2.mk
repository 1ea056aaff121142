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

$(eval $(call eco2_stamp,netlist,eco2/taps.py eco2/map.py eco2/patch.v eco2/clamp.v eco2/connect.py scripts/netlist.py,$(STAMPS)/final.sha))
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

# ============================================================================
# Hand-off views of ECO 2
# ============================================================================

# The same view scripts as release 2.0's, on the ECO's final database, in
# files named after the ECO level, with the spare list after the change,
# the chain order and the mask list beside them.
ECO2_HANDOFF   := $(ECO2)/handoff
ECO2_VIEW_ODB  := $(ECO2_RESULTS)/6_final.odb
ECO2_VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO2_HANDOFF)/sltx_eco2_$(mode)_$(corner).lib))
ECO2_VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(ECO2_HANDOFF)/sltx_eco2_$(mode).sdc)
ECO2_RELEASED  := $(ECO2_HANDOFF)/sltx_eco2.lef $(ECO2_VIEW_LIBS) $(ECO2_VIEW_SDCS) $(ECO2_HANDOFF)/sltx_eco2_spares.csv \
                  $(ECO2_HANDOFF)/sltx_eco2_chains.csv $(ECO2_HANDOFF)/sltx_eco2_masks.csv
ECO2_VIEW_FILES := $(ECO2_RELEASED) $(ECO2_HANDOFF)/sltx_eco2_outputs.csv $(ECO2_HANDOFF)/sltx_eco2.v \
                  $(ECO2_HANDOFF)/sltx_eco2.spef $(ECO2_HANDOFF)/sltx_eco2.gds $(ECO2_HANDOFF)/pin_order.csv

.PHONY: eco2-handoff
eco2-handoff: $(ECO2_VIEW_FILES)

$(ECO2_HANDOFF)/sltx_eco2.lef: $(ECO2_RESULTS)/6_final.gds flow/write_abstract.tcl
	@mkdir -p $(ECO2_HANDOFF)/logs
	VIEW_ODB=$(ECO2_VIEW_ODB) VIEW_OUT=$@ \
		$(VIEW_OPENROAD) -no_init -exit flow/write_abstract.tcl > $(ECO2_HANDOFF)/logs/abstract.log 2>&1

$(ECO2_HANDOFF)/sltx_eco2.v $(ECO2_HANDOFF)/sltx_eco2.spef &: $(ECO2_RESULTS)/6_final.gds flow/write_extracted.tcl
	@mkdir -p $(ECO2_HANDOFF)/logs
	VIEW_ODB=$(ECO2_VIEW_ODB) VIEW_NETLIST=$(ECO2_HANDOFF)/sltx_eco2.v VIEW_SPEF=$(ECO2_HANDOFF)/sltx_eco2.spef \
		VIEW_RCX_RULES=$(VIEW_RCX) \
		$(VIEW_OPENROAD) -no_init -exit flow/write_extracted.tcl > $(ECO2_HANDOFF)/logs/extracted.log 2>&1

$(ECO2_HANDOFF)/sltx_eco2_%.sdc: constraints/sltx_%.sdc $(ECO2_HANDOFF)/sltx_eco2.spef flow/write_sdc.tcl flow/corner_libraries.tcl
	VIEW_SDC=$< VIEW_ODB=$(ECO2_VIEW_ODB) VIEW_SPEF=$(ECO2_HANDOFF)/sltx_eco2.spef PLATFORM_DIR=$(PLATFORM_DIR) VIEW_OUT=$@ \
		$(VIEW_OPENROAD) -no_init -exit flow/write_sdc.tcl > $(ECO2_HANDOFF)/logs/sdc_$*.log 2>&1

$(ECO2_HANDOFF)/views/sltx_%.sdc: constraints/sltx_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

define eco2_liberty_view
$(ECO2_HANDOFF)/sltx_eco2_$(1)_$(2).lib $(ECO2_HANDOFF)/views/outputs_$(1)_$(2).csv &: $(ECO2_HANDOFF)/sltx_eco2.spef \
		$(ECO2_HANDOFF)/views/sltx_$(1).sdc flow/write_liberty.tcl flow/corner_libraries.tcl
	@mkdir -p $(ECO2_HANDOFF)/logs
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(ECO2_HANDOFF)/views/sltx_$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		VIEW_ODB=$(ECO2_VIEW_ODB) VIEW_SPEF=$(ECO2_HANDOFF)/sltx_eco2.spef VIEW_OUT=$(ECO2_HANDOFF)/sltx_eco2_$(1)_$(2).lib \
		VIEW_OUTPUTS=$(ECO2_HANDOFF)/views/outputs_$(1)_$(2).csv \
		$(VIEW_OPENROAD) -exit flow/write_liberty.tcl > $(ECO2_HANDOFF)/logs/liberty_$(1)_$(2).log 2>&1
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco2_liberty_view,$(mode),$(corner)))))

ECO2_VIEW_OUTPUT_PARTS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO2_HANDOFF)/views/outputs_$(mode)_$(corner).csv))

$(ECO2_HANDOFF)/sltx_eco2_outputs.csv: $(ECO2_VIEW_OUTPUT_PARTS)
	awk 'FNR > 1 || NR == 1' $^ > $@

$(ECO2_HANDOFF)/sltx_eco2.gds: $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(ECO2_HANDOFF)
	cp $< $@

$(ECO2_HANDOFF)/pin_order.csv: flow/pin_order.csv
	@mkdir -p $(ECO2_HANDOFF)
	cp $< $@

# Spares after the change: each used one is marked with what it became.
$(ECO2_HANDOFF)/sltx_eco2_spares.csv: $(ECO2_RESULTS)/6_final.gds scripts/spare_list.py
	@mkdir -p $(ECO2_HANDOFF)
	openroad -python -no_init -no_splash -exit scripts/spare_list.py $(ECO2_VIEW_ODB) $@ --used $(ECO2_DB)/choice.csv

# Chain order after the cuts and the balance, as eco2/scan.py wrote it
$(ECO2_HANDOFF)/sltx_eco2_chains.csv: $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(ECO2_HANDOFF)
	cp $(ECO2_DB)/chains.csv $@

# Masks that differ from release 2.0's GDS; the check fails on any layer
# below M1 and on any change inside a cell.
$(ECO2_HANDOFF)/sltx_eco2_masks.csv: $(ECO2_RESULTS)/6_final.gds scripts/mask_compare.py
	@mkdir -p $(ECO2_HANDOFF)
	$(PYTHON) scripts/mask_compare.py --base $(ECO2_BASE)/6_final.gds --eco $(ECO2_RESULTS)/6_final.gds --out $@

# make eco2-release-views renews the committed views of ECO 2.
.PHONY: eco2-release-views
eco2-release-views: $(ECO2_RELEASED)
	@mkdir -p $(RELEASED)/eco2
	cp $^ $(RELEASED)/eco2/

# ============================================================================
# Sign-off and own checks of ECO 2
# ============================================================================

.PHONY: eco2-signoff-run eco2-function eco2-bench
eco2-signoff-run: $(ECO2_RESULTS)/6_final.gds $(ECO2_SYNTH_V)
	signoff run signoff/sltx_eco2.toml -j $(NUM_CORES) -D flow=$(FLOW_DIR) -D eco2=$(ECO2) \
		--out $(BUILD)/signoff/eco2 $(SIGNOFF_RECORD)

eco2-function: eco2-sources
	signoff run signoff/sltx_eco2.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/eco2.function

# CI runs the ECO level's bench alone; coverage and mutants of the patched
# RTL run in make signoff.
eco2-bench: eco2-sources
	signoff run signoff/sltx_eco2.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/eco2.bench

# The readout's clamp record at its own ports, against a model of the
# slots; it must miss a value left out of the record.
.PHONY: eco2-readout-tb eco2-readout-tb-bad
eco2-readout-tb: eco2-sources
	READOUT_TB_OUT=$(ECO2)/readout_tb eco2/readout_tb.sh $(ECO2_SRC)/rtl

eco2-readout-tb-bad: eco2-sources
	rm -rf $(ECO2)/readout_bad && mkdir -p $(ECO2)/readout_bad && cp -r $(ECO2_SRC)/rtl $(ECO2)/readout_bad/
	patch --quiet -p1 -d $(ECO2)/readout_bad < eco2/readout_bad.patch
	READOUT_TB_OUT=$(ECO2)/readout_tb_bad $(PYTHON) scripts/must_fail.py --expect '^READOUT TB FAIL in' -- \
		eco2/readout_tb.sh $(ECO2)/readout_bad/rtl

ECO2_CHECKS    := $(CHECKS)/eco2
ECO2_CHECK_ODB := $(ECO2_RESULTS)/6_final.odb

.PHONY: eco2-check-x eco2-check-scan eco2-check-chains eco2-check-hold-cells eco2-check-layers eco2-check-vt \
	eco2-check-capture eco2-check-views eco2-check-abstract eco2-check-spares eco2-check-masks eco2-check-base \
	eco2-checks
eco2-check-x: eco2-sources
	$(PYTHON) scripts/xcheck.py --build $(ECO2_CHECKS)/xcheck --rtl $(ECO2_RTL)

eco2-check-scan:
	$(PYTHON) scripts/scan_check.py $(ECO2_CHECK_ODB) --build $(ECO2_CHECKS)/scan

eco2-check-chains:
	$(CHECK_CHAINS) $(ECO2_CHECK_ODB)

eco2-check-hold-cells:
	HOLD_ODB=$(ECO2_CHECK_ODB) HOLD_LIMIT=$(HOLD_LIMIT) openroad -no_init -no_splash -exit scripts/hold_classes.tcl

eco2-check-layers:
	$(PYTHON) scripts/layer_check.py --gds $(ECO2_RESULTS)/6_final.gds --lef $(ECO2_HANDOFF)/sltx_eco2.lef

eco2-check-vt:
	$(PYTHON) scripts/vt_mix.py $(ECO2_CHECK_ODB) --build $(ECO2_CHECKS)/vt_mix

eco2-check-capture:
	$(PYTHON) scripts/capture_hold.py $(ECO2_CHECK_ODB) --spef-ss $(BUILD)/signoff/eco2/parasitics/SS.spef \
		--spef-ff $(BUILD)/signoff/eco2/parasitics/FF.spef --build $(ECO2_CHECKS)/capture

ECO2_VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode):$(corner)=$(ECO2_HANDOFF)/sltx_eco2_$(mode)_$(corner).lib))

eco2-check-views:
	cmp flow/pin_order.csv $(ECO2_HANDOFF)/pin_order.csv
	$(PYTHON) scripts/view_check.py --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		--liberty $(ECO2_VIEW_LIBS) --netlist $(ECO2_HANDOFF)/sltx_eco2.v --spef $(ECO2_HANDOFF)/sltx_eco2.spef \
		--pin-order $(ECO2_HANDOFF)/pin_order.csv --outputs $(ECO2_HANDOFF)/sltx_eco2_outputs.csv --platform $(PLATFORM_DIR) \
		--jobs 3 --threads $(VIEW_THREADS) --lef $(ECO2_HANDOFF)/sltx_eco2.lef --model $(ECO2_VIEW_MODELS) \
		--sdc func=$(ECO2_HANDOFF)/sltx_eco2_func.sdc shift=$(ECO2_HANDOFF)/sltx_eco2_shift.sdc --build $(ECO2_CHECKS)/views

eco2-check-abstract:
	$(PYTHON) scripts/abstract_compare.py $(ECO2_HANDOFF)/sltx_eco2.lef --reference $(ABSTRACT_REFERENCE) \
		--build $(ECO2_CHECKS)/abstract

# The record is the base's, so every spare, used or free, is held to the
# place that release 2.0 gave it.
ECO2_SPARE_CHECK = $(PYTHON) scripts/spare_check.py --record $(ECO2_BASE)/spares.csv --used $(ECO2_DB)/choice.csv
ECO2_SPARES_BAD := $(ECO2_CHECKS)/spares_bad/spares_eco_bad.odb

.PHONY: eco2-check-spares-connected eco2-check-spares-bad
eco2-check-spares:
	$(ECO2_SPARE_CHECK) $(ECO2_CHECK_ODB) --build $(ECO2_CHECKS)/spares

eco2-check-spares-connected: $(ECO2_DB)/2_scan.odb
	$(ECO2_SPARE_CHECK) $(ECO2_DB)/2_scan.odb --build $(ECO2_CHECKS)/spares_connected

# A copy with one used input back on its tie net and one free input on a
# logic net must miss both.
eco2-check-spares-bad: $(ECO2_DB)/2_scan.odb
	@mkdir -p $(ECO2_CHECKS)/spares_bad
	openroad -python -no_init -no_splash -exit tests/cases/bad/spares_eco_bad.py $(ECO2_DB)/2_scan.odb \
		$(ECO2_DB)/choice.csv $(ECO2_SPARES_BAD)
	$(PYTHON) scripts/must_fail.py --expect '^MISS used: spare_g49_flop_1/SE is on the tie net spare_g49_lo0' -- \
		$(ECO2_SPARE_CHECK) $(ECO2_SPARES_BAD) --build $(ECO2_CHECKS)/spares_bad/tied
	$(PYTHON) scripts/must_fail.py --expect '^MISS inputs: spare_g60_and4_0/A is on net' -- \
		$(ECO2_SPARE_CHECK) $(ECO2_SPARES_BAD) --build $(ECO2_CHECKS)/spares_bad/loaded

# The mask list is written with the hand-off; the check runs it again and
# must find no base layer, cell or instance changed.
eco2-check-masks:
	$(PYTHON) scripts/mask_compare.py --base $(ECO2_BASE)/6_final.gds --eco $(ECO2_RESULTS)/6_final.gds \
		--out $(ECO2_CHECKS)/masks.csv

# The base against itself lists no layer. Copies of it with an Active shape
# in the top, an instance moved by a site and a shape moved inside a cell
# must fail, and one with an extra M2 shape must pass with M2 listed. CI,
# which routes no block, runs the same cases on a small layout of the
# kit's cells (tests/cases/bad/masks_small.py).
ECO2_MASKS_BASE ?= $(ECO2_BASE)/6_final.gds
ECO2_MASKS_BAD  ?= $(ECO2_CHECKS)/masks_bad
MASK_COMPARE     = $(PYTHON) scripts/mask_compare.py --base $(ECO2_MASKS_BASE)

.PHONY: eco2-check-masks-bad eco2-check-masks-small
eco2-check-masks-bad:
	@mkdir -p $(ECO2_MASKS_BAD)
	$(MASK_COMPARE) --eco $(ECO2_MASKS_BASE) --out $(ECO2_MASKS_BAD)/self.csv
	test $$(wc -l < $(ECO2_MASKS_BAD)/self.csv) -eq 1
	$(PYTHON) tests/cases/bad/masks_bad.py $(ECO2_MASKS_BASE) $(ECO2_MASKS_BAD)
	$(PYTHON) scripts/must_fail.py --expect '^MISS base layer Active drawing \(11/0\) differs in the top' -- \
		$(MASK_COMPARE) --eco $(ECO2_MASKS_BAD)/below_m1.gds --out $(ECO2_MASKS_BAD)/below_m1.csv
	$(PYTHON) scripts/must_fail.py --expect '^MISS instance of \S+ moved from' -- \
		$(MASK_COMPARE) --eco $(ECO2_MASKS_BAD)/moved_instance.gds --out $(ECO2_MASKS_BAD)/moved_instance.csv
	$(PYTHON) scripts/must_fail.py --expect '^MISS structure \S+ differs: Active drawing \(11/0\)' -- \
		$(MASK_COMPARE) --eco $(ECO2_MASKS_BAD)/cell_shape.gds --out $(ECO2_MASKS_BAD)/cell_shape.csv
	$(MASK_COMPARE) --eco $(ECO2_MASKS_BAD)/m2_shape.gds --out $(ECO2_MASKS_BAD)/m2_shape.csv
	test $$(wc -l < $(ECO2_MASKS_BAD)/m2_shape.csv) -eq 2 && grep -q '^20,0,M2 drawing,routing,' $(ECO2_MASKS_BAD)/m2_shape.csv

eco2-check-masks-small: $(PLATFORM_DIR)/.derived
	@mkdir -p $(ECO2_CHECKS)/masks_small
	$(PYTHON) tests/cases/bad/masks_small.py $(ECO2_CHECKS)/masks_small/sltx.gds \
		$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
	$(MAKE) --no-print-directory eco2-check-masks-bad ECO2_MASKS_BASE=$(ECO2_CHECKS)/masks_small/sltx.gds \
		ECO2_MASKS_BAD=$(ECO2_CHECKS)/masks_small/bad

# The rebuilt base must hold release 2.0's cells, places and GDS content
# (run 019's digest, tests/reference/sltx_release_2_0.digest), and a copy
# with one instance moved must differ.
eco2-check-base:
	@mkdir -p $(ECO2_CHECKS)
	$(PYTHON) scripts/base_digest.py --def $(ECO2_BASE)/6_final.def --gds $(ECO2_BASE)/6_final.gds \
		--out $(ECO2_CHECKS)/base.digest --compare tests/reference/sltx_release_2_0.digest

eco2-check-base-bad: eco2-check-masks-bad eco2-check-base
	$(PYTHON) scripts/must_fail.py --expect '^MISS gds.instances.sha256 differs' -- \
		$(PYTHON) scripts/base_digest.py --gds $(ECO2_CHECKS)/masks_bad/moved_instance.gds \
		--out $(ECO2_MASKS_BAD)/moved_instance.digest --compare $(ECO2_CHECKS)/base.digest

eco2-checks: eco2-check-names eco2-check-x eco2-check-scan eco2-check-chains eco2-check-hold-cells eco2-check-layers eco2-check-vt \
	eco2-check-capture eco2-check-views eco2-check-abstract eco2-check-spares eco2-check-masks eco2-check-base

# ----------------------------------------------------------------------------
# Patched model and vectors
# ----------------------------------------------------------------------------

# The patched model's own tests must pass, and its vectors must equal the
# committed ones of ECO 2.
.PHONY: eco2-model-check eco2-cases-check
eco2-model-check: eco2-sources
	$(PYTHON) -m pytest -q $(ECO2_SRC)/model/test_model.py


# The crossing list of signoff/sltx_eco2.toml names the spare flop that
# holds status word bit 50; it must be the one that eco2/connect.py chose,
# and a copy that names another spare must fail.
ECO2_TOML ?= signoff/sltx_eco2.toml

.PHONY: eco2-check-names eco2-check-names-bad
eco2-check-names: $(ECO2_DB)/2_scan.odb
	spare=$$(awk -F, '$$1 == "send_clamped" { print $$3 }' $(ECO2_DB)/flops.csv); \
	grep -q "\"u_apb_regs.status_send\", \"$$spare\"\]" $(ECO2_TOML) || \
	{ echo "MISS $(ECO2_TOML) does not list $$spare, which holds status word bit 50"; exit 1; }

eco2-check-names-bad: $(ECO2_DB)/2_scan.odb
	@mkdir -p $(ECO2_CHECKS)
	sed 's/"u_apb_regs.status_send", "spare_g[0-9]*_flop_[01]"/"u_apb_regs.status_send", "spare_g99_flop_0"/' \
		signoff/sltx_eco2.toml > $(ECO2_CHECKS)/names_bad.toml
	$(PYTHON) scripts/must_fail.py --expect '^MISS .* does not list spare_g' -- \
		$(MAKE) --no-print-directory eco2-check-names ECO2_TOML=$(ECO2_CHECKS)/names_bad.toml

# CI holds the ECO level's constraints to its limits on the synthesized
# netlist, since CI places no ECO.
.PHONY: eco2-signoff-early
eco2-signoff-early: $(ECO2_SYNTH_V)
	signoff run signoff/sltx_eco2.toml -j $(NUM_CORES) -D eco2=$(ECO2) --out $(BUILD)/signoff/eco2.early \
		--early $(ECO2_SYNTH_V)

ECO2_PICTURE ?= runs/eco2_spares.png

.PHONY: eco2-picture
eco2-picture: $(ECO2_RESULTS)/6_final.gds
	PICTURE_ODB=$(ECO2_RESULTS)/6_final.odb PICTURE_CHOICE=$(ECO2_DB)/choice.csv PICTURE_OUT=$(ECO2_PICTURE) \
		QT_QPA_PLATFORM=offscreen openroad -threads 4 -gui -no_init -no_splash -exit scripts/eco2_picture.tcl

# The patched model must write release 2.0's and ECO 1's vectors unchanged
# and ECO 2's as committed; a vector file that differs fails the diff.
eco2-cases-check: eco2-sources
	rm -rf $(ECO2)/cases $(ECO2)/cases_20 $(ECO2)/cases_eco1
	mkdir -p $(ECO2)/cases $(ECO2)/cases_20 $(ECO2)/cases_eco1
	$(PYTHON) $(ECO2_SRC)/model/gen_cases.py --eco2 --out $(ECO2)/cases > /dev/null
	diff -r -q $(ECO2)/cases eco2/cases
	$(PYTHON) $(ECO2_SRC)/model/gen_cases.py --out $(ECO2)/cases_20 > /dev/null
	diff -r -q -x bad -x 'floorplan_*' $(ECO2)/cases_20 tests/cases
	$(PYTHON) $(ECO2_SRC)/model/gen_cases.py --eco1 --out $(ECO2)/cases_eco1 > /dev/null
	diff -r -q $(ECO2)/cases_eco1 eco/cases
