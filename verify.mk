# ============================================================================
# verify.mk  Model, bench, own checks and continuous integration
# ============================================================================

CHECKS       := $(BUILD)/checks
SIGNOFF_JOBS ?= 6

# ----------------------------------------------------------------------------
# Model and generated vectors
# ----------------------------------------------------------------------------

.PHONY: model-check
model-check:
	$(PYTHON) -m pytest -q model/test_model.py
	$(PYTHON) model/bank_check.py
	$(PYTHON) scripts/must_fail.py --expect '^BANK CHECK FAIL' -- $(PYTHON) model/bank_check.py --bank-function d0+d1
	$(PYTHON) model/sqnr.py

# The committed vectors must equal what the model writes now.
.PHONY: cases-check
cases-check:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases > /dev/null
	diff -r -q -x bad -x 'floorplan_*' $(BUILD)/cases tests/cases
	rm -rf $(BUILD)/cases_psfch && mkdir -p $(BUILD)/cases_psfch
	$(PYTHON) model/gen_cases.py --eco1 --out $(BUILD)/cases_psfch > /dev/null
	diff -r -q $(BUILD)/cases_psfch eco/cases
	rm -rf $(BUILD)/cases_clamp && mkdir -p $(BUILD)/cases_clamp
	$(PYTHON) model/gen_cases.py --eco2 --out $(BUILD)/cases_clamp > /dev/null
	diff -r -q $(BUILD)/cases_clamp eco2/cases

# ----------------------------------------------------------------------------
# Bench, coverage and mutants
# ----------------------------------------------------------------------------

.PHONY: bench
bench:
	signoff run signoff/sltx.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function

# The readout's clamp record at its own ports, against a model of the
# slots; it must miss a value left out of the record.
.PHONY: readout-tb readout-tb-bad
readout-tb:
	READOUT_TB_OUT=$(CHECKS)/readout_tb tests/unit/readout_clamp_tb.sh $(ROOT)/rtl

readout-tb-bad:
	rm -rf $(CHECKS)/readout_bad && mkdir -p $(CHECKS)/readout_bad && cp -r rtl $(CHECKS)/readout_bad/
	patch --quiet -p1 -d $(CHECKS)/readout_bad < tests/cases/bad/readout_clamp_bad.patch
	READOUT_TB_OUT=$(CHECKS)/readout_tb_bad $(PYTHON) scripts/must_fail.py --expect '^READOUT TB FAIL in' -- \
		tests/unit/readout_clamp_tb.sh $(CHECKS)/readout_bad/rtl

# Symbol latency at the ports after malformed slots; the grant without the
# readout queue's room must miss the bound.
.PHONY: latency-tb latency-tb-bad
latency-tb:
	LATENCY_TB_OUT=$(CHECKS)/latency_tb tests/unit/latency_tb.sh $(ROOT)/rtl

latency-tb-bad:
	rm -rf $(CHECKS)/latency_bad && mkdir -p $(CHECKS)/latency_bad && cp -r rtl $(CHECKS)/latency_bad/
	patch --quiet -p1 -d $(CHECKS)/latency_bad < tests/cases/bad/latency_bad.patch
	LATENCY_TB_OUT=$(CHECKS)/latency_tb_bad $(PYTHON) scripts/must_fail.py --expect '^LATENCY TB FAIL' -- \
		tests/unit/latency_tb.sh $(CHECKS)/latency_bad/rtl

# The block at every accepted sample width against the model's vectors for
# that width; the butterfly with the fraction bits of widths above 18 wrong
# must miss at 19 and 20 and at nothing else.
WIDTH_TB_WIDTHS ?= 16 17 18 19 20

.PHONY: width-tb width-tb-bad
width-tb:
	WIDTH_TB_OUT=$(CHECKS)/width_tb WIDTH_TB_WIDTHS="$(WIDTH_TB_WIDTHS)" tests/unit/width_tb.sh $(ROOT)/rtl

width-tb-bad:
	rm -rf $(CHECKS)/width_bad && mkdir -p $(CHECKS)/width_bad && cp -r rtl $(CHECKS)/width_bad/
	patch --quiet -p1 -d $(CHECKS)/width_bad < tests/cases/bad/fraction_bad.patch
	WIDTH_TB_OUT=$(CHECKS)/width_tb_bad WIDTH_TB_WIDTHS="$(WIDTH_TB_WIDTHS)" $(PYTHON) scripts/must_fail.py \
		--expect '^WIDTH TB FAIL in 19/errors/always( 19/\S+)* 20/errors/always( 20/\S+)*$$' -- \
		tests/unit/width_tb.sh $(CHECKS)/width_bad/rtl

# The slot and error counters across core resets at the block's ports; the
# coded-bit error counter without its reset must miss.
.PHONY: counter-tb counter-tb-bad
counter-tb:
	COUNTER_TB_OUT=$(CHECKS)/counter_tb tests/unit/counter_tb.sh $(ROOT)/rtl

counter-tb-bad:
	rm -rf $(CHECKS)/counter_bad && mkdir -p $(CHECKS)/counter_bad && cp -r rtl $(CHECKS)/counter_bad/
	patch --quiet -p1 -d $(CHECKS)/counter_bad < tests/cases/bad/error_count_bad.patch
	COUNTER_TB_OUT=$(CHECKS)/counter_tb_bad $(PYTHON) scripts/must_fail.py --expect '^COUNTER TB FAIL in zero random' -- \
		tests/unit/counter_tb.sh $(CHECKS)/counter_bad/rtl

# Every copy of the core period against constraints/sltx_clocks.tcl; a
# design file still at 904 ps must miss.
.PHONY: check-period check-period-bad
check-period:
	$(PYTHON) scripts/period_check.py

check-period-bad:
	$(PYTHON) scripts/must_fail.py --expect '^MISS tests/cases/bad/period_design.json: clk period_ns is 0.904' -- \
		$(PYTHON) scripts/period_check.py --design tests/cases/bad/period_design.json

# ----------------------------------------------------------------------------
# Survivor proofs
# ----------------------------------------------------------------------------

FORMAL         ?= $(BUILD)/formal
FORMAL_MUTANTS := $(FORMAL)/mutants

# The mapper's DMRS-mask mutant is proved equivalent in two steps. The lemma
# shows that the intake holds the mask while the mapper can read it, and the
# proof assumes it and compares every mapper output with the mutant's.
.PHONY: formal-dmrs
formal-dmrs:
	rm -rf $(FORMAL_MUTANTS)
	$(PYTHON) tests/formal/mutate.py dmrs_mask --out $(FORMAL_MUTANTS)/dmrs_mask
	$(PYTHON) tests/formal/mutate.py dmrs_mask_bad --out $(FORMAL_MUTANTS)/dmrs_mask_bad
	SLTX_MUTANTS=$(FORMAL_MUTANTS) sby -f -d $(FORMAL)/dmrs_mask_lemma tests/formal/dmrs_mask.sby lemma
	SLTX_MUTANTS=$(FORMAL_MUTANTS) sby -f -d $(FORMAL)/dmrs_mask_proof tests/formal/dmrs_mask.sby proof
	SLTX_MUTANTS=$(FORMAL_MUTANTS) $(PYTHON) scripts/must_fail.py --expect 'DONE \(FAIL' -- sby -f -d $(FORMAL)/dmrs_mask_bad tests/formal/dmrs_mask.sby bad

# The bank-select mutant of bank controller 3 is proved equivalent in two
# steps. The lemma shows that the readout requests a buffer only while it
# owns it, and the proof assumes it and compares the SRAM pins.
BANK_MUTANTS := $(FORMAL)/bank_mutants

.PHONY: formal-bank
formal-bank:
	rm -rf $(BANK_MUTANTS)
	$(PYTHON) tests/formal/mutate.py bank_select --out $(BANK_MUTANTS)/bank_select
	$(PYTHON) tests/formal/mutate.py bank_select_bad --out $(BANK_MUTANTS)/bank_select_bad
	$(PYTHON) tests/formal/mutate.py early_ready --keep-name --out $(BANK_MUTANTS)/early_ready
	SLTX_MUTANTS=$(BANK_MUTANTS) sby -f -d $(FORMAL)/bank_select_lemma tests/formal/bank_select.sby lemma
	SLTX_MUTANTS=$(BANK_MUTANTS) $(PYTHON) scripts/must_fail.py --expect 'DONE \(FAIL' -- sby -f -d $(FORMAL)/bank_select_lemma_bad tests/formal/bank_select.sby lemma_bad
	SLTX_MUTANTS=$(BANK_MUTANTS) sby -f -d $(FORMAL)/bank_select_proof tests/formal/bank_select.sby proof
	SLTX_MUTANTS=$(BANK_MUTANTS) $(PYTHON) scripts/must_fail.py --expect 'DONE \(FAIL' -- sby -f -d $(FORMAL)/bank_select_bad tests/formal/bank_select.sby bad

# The block-exponent reset mutant is proved equivalent on the engine outputs
# that the unit drives, with every core reset at its minimum length.
BFP_MUTANTS := $(FORMAL)/bfp_mutants

.PHONY: formal-bfp
formal-bfp:
	rm -rf $(BFP_MUTANTS)
	$(PYTHON) tests/formal/mutate.py bfp_reset --out $(BFP_MUTANTS)/bfp_reset
	$(PYTHON) tests/formal/mutate.py bfp_reset_bad --out $(BFP_MUTANTS)/bfp_reset_bad
	SLTX_MUTANTS=$(BFP_MUTANTS) sby -f -d $(FORMAL)/bfp_reset_proof tests/formal/bfp_reset.sby proof
	SLTX_MUTANTS=$(BFP_MUTANTS) $(PYTHON) scripts/must_fail.py --expect 'DONE \(FAIL' -- sby -f -d $(FORMAL)/bfp_reset_bad tests/formal/bfp_reset.sby bad

# The mapper's live PSFCH_SHIFT mutant is proved equivalent on the outputs
# of the mapper, grid control and readout. The lemma shows that the intake
# holds the slot's PSFCH_SHIFT while the mapper can read it. The guard run
# must fail, because the mutant's guard of symbol 12 in a malformed slot
# can carry the next slot's shift, which the readout sends as zeros.
PSFCH_MUTANTS := $(FORMAL)/psfch_mutants

.PHONY: formal-psfch
formal-psfch:
	rm -rf $(PSFCH_MUTANTS)
	$(PYTHON) tests/formal/mutate.py psfch_shift --out $(PSFCH_MUTANTS)/psfch_shift
	$(PYTHON) tests/formal/mutate.py psfch_shift_bad --out $(PSFCH_MUTANTS)/psfch_shift_bad
	$(PYTHON) tests/formal/mutate.py live_shift --keep-name --out $(PSFCH_MUTANTS)/live_shift
	SLTX_MUTANTS=$(PSFCH_MUTANTS) sby -f -d $(FORMAL)/psfch_shift_lemma tests/formal/psfch_shift.sby lemma
	SLTX_MUTANTS=$(PSFCH_MUTANTS) $(PYTHON) scripts/must_fail.py --expect 'DONE \(FAIL' -- sby -f -d $(FORMAL)/psfch_shift_lemma_bad tests/formal/psfch_shift.sby lemma_bad
	SLTX_MUTANTS=$(PSFCH_MUTANTS) $(PYTHON) scripts/must_fail.py --expect 'DONE \(FAIL' -- sby -f -d $(FORMAL)/psfch_shift_guard tests/formal/psfch_shift.sby guard
	SLTX_MUTANTS=$(PSFCH_MUTANTS) sby -f -d $(FORMAL)/psfch_shift_proof tests/formal/psfch_shift.sby proof
	SLTX_MUTANTS=$(PSFCH_MUTANTS) $(PYTHON) scripts/must_fail.py --expect 'DONE \(FAIL' -- sby -f -d $(FORMAL)/psfch_shift_bad tests/formal/psfch_shift.sby bad

# The twiddle product's trimmed first stage against its release 1.2 form,
# and a copy that adds the wrong carry row, which the proof must reject.
CMUL_PROOF = yosys -q -l $(FORMAL)/$(1).log -p "read_slang tests/formal/cmul_reference.sv $(2) --top cmul_reference --top sltx_cmul; script tests/formal/cmul_trim.ys"

.PHONY: formal-cmul
formal-cmul:
	@mkdir -p $(FORMAL)
	$(call CMUL_PROOF,cmul_trim,rtl/sltx_cmul.sv)
	sed 's/rows\[ROW-2 +: 12\]/rows[ROW-1 +: 12]/' rtl/sltx_cmul.sv > $(FORMAL)/cmul_bad.sv
	! cmp -s rtl/sltx_cmul.sv $(FORMAL)/cmul_bad.sv
	$(PYTHON) scripts/must_fail.py --expect 'proof did fail' -- $(call CMUL_PROOF,cmul_trim_bad,$(FORMAL)/cmul_bad.sv)

# The readout's clamp-record mutants (group flags without their reset term,
# slot end on symbol 12 or in the read cycle, pending flag not reset or from
# the record alone) are proved equivalent on every readout output, under the
# queue's symbol order, the guard of symbol 13 and the minimum core reset.
# The clamp flag kept through a core reset must fail the same proof.
CLAMP_MUTANTS := $(FORMAL)/clamp_mutants

.PHONY: formal-clamp
formal-clamp:
	rm -rf $(CLAMP_MUTANTS)
	$(PYTHON) tests/formal/mutate.py clamp_seen --out $(CLAMP_MUTANTS)/clamp_seen
	$(PYTHON) tests/formal/mutate.py slot_end_symbol --out $(CLAMP_MUTANTS)/slot_end_symbol
	$(PYTHON) tests/formal/mutate.py slot_end_read --out $(CLAMP_MUTANTS)/slot_end_read
	$(PYTHON) tests/formal/mutate.py pending_reset --out $(CLAMP_MUTANTS)/pending_reset
	$(PYTHON) tests/formal/mutate.py pending_record --out $(CLAMP_MUTANTS)/pending_record
	$(PYTHON) tests/formal/mutate.py clamped_reset_bad --out $(CLAMP_MUTANTS)/clamped_reset_bad
	SLTX_MUTANTS=$(CLAMP_MUTANTS) sby -f -d $(FORMAL)/clamp_record_seen tests/formal/clamp_record.sby seen
	SLTX_MUTANTS=$(CLAMP_MUTANTS) sby -f -d $(FORMAL)/clamp_record_symbol tests/formal/clamp_record.sby symbol
	SLTX_MUTANTS=$(CLAMP_MUTANTS) sby -f -d $(FORMAL)/clamp_record_read tests/formal/clamp_record.sby read
	SLTX_MUTANTS=$(CLAMP_MUTANTS) sby -f -d $(FORMAL)/clamp_record_reset tests/formal/clamp_record.sby reset
	SLTX_MUTANTS=$(CLAMP_MUTANTS) sby -f -d $(FORMAL)/clamp_record_record tests/formal/clamp_record.sby record
	SLTX_MUTANTS=$(CLAMP_MUTANTS) $(PYTHON) scripts/must_fail.py --expect 'DONE \(FAIL' -- sby -f -d $(FORMAL)/clamp_record_bad tests/formal/clamp_record.sby bad

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

SCAN_DESIGN ?= $(RESULTS)/6_final.odb

.PHONY: check-x check-scan check-scan-placed check-layers check-vt check-bad check-bad-scan
check-x:
	$(PYTHON) scripts/xcheck.py --build $(CHECKS)/xcheck

check-scan:
	$(PYTHON) scripts/scan_check.py $(SCAN_DESIGN) --build $(CHECKS)/scan

# The chains are stitched again by clock leaf after the tree, so the routed
# design's chains are held to the floorplan check's chain rules too, and a
# copy with one scan input moved to another chain must fail them.
CHECK_CHAINS = openroad -python -no_init -no_splash -exit scripts/check_floorplan.py --chains-only \
	--config flow/config.mk --outline $(FLOW_DIR)/floorplan.mk --wrappers $(OBJECTS)/wrappers.txt \
	--pin-order flow/pin_order.csv

.PHONY: check-chains check-chains-bad
check-chains:
	$(CHECK_CHAINS) $(SCAN_DESIGN)

check-chains-bad:
	@mkdir -p $(CHECKS)/chains_bad
	openroad -python -no_init -no_splash -exit tests/cases/bad/chain_bad.py $(SCAN_DESIGN) $(CHECKS)/chains_bad/chain_bad.odb
	$(PYTHON) scripts/must_fail.py --expect 'check_floorplan: scan: chain 2 does not reach scan_out\[2\]' -- \
		$(CHECK_CHAINS) $(CHECKS)/chains_bad/chain_bad.odb

# Hold buffers of the routed design against release 1.1's target
# (specification, section 10.6); the check must miss against a limit of 10.
HOLD_LIMIT ?= 2700

.PHONY: check-hold-cells check-hold-cells-bad
check-hold-cells:
	HOLD_ODB=$(SCAN_DESIGN) HOLD_LIMIT=$(HOLD_LIMIT) openroad -no_init -no_splash -exit scripts/hold_classes.tcl

check-hold-cells-bad:
	HOLD_ODB=$(SCAN_DESIGN) HOLD_LIMIT=10 $(PYTHON) scripts/must_fail.py --expect '^MISS hold buffers' -- \
		openroad -no_init -no_splash -exit scripts/hold_classes.tcl

check-scan-placed: $(RESULTS)/3_place.odb
	$(PYTHON) scripts/scan_check.py $(RESULTS)/3_place.odb --build $(CHECKS)/scan_placed

check-layers:
	$(PYTHON) scripts/layer_check.py --gds $(RESULTS)/6_final.gds --lef $(BUILD)/handoff/sltx.lef

check-vt:
	$(PYTHON) scripts/vt_mix.py $(RESULTS)/6_final.odb --build $(CHECKS)/vt_mix

check-bad:
	$(PYTHON) scripts/must_fail.py --expect '^MISS unknown fe_valid' -- $(PYTHON) scripts/xcheck.py --build $(CHECKS)/xcheck_bad --drop-reset rtl/sltx_readout.sv:fe_valid
	$(PYTHON) scripts/must_fail.py --expect '^MISS GDS m8_shape.gds: 1 shapes on M8' -- $(PYTHON) scripts/layer_check.py --gds tests/cases/bad/m8_shape.gds
	$(PYTHON) scripts/must_fail.py --expect '^MISS LEF m8_shape.lef: 1 shapes of sltx M8' -- $(PYTHON) scripts/layer_check.py --lef tests/cases/bad/m8_shape.lef
	$(PYTHON) scripts/must_fail.py --expect '^MISS SLVT share 40.00%' -- $(PYTHON) scripts/vt_mix.py tests/cases/bad/vt_over.v --build $(CHECKS)/vt_mix_bad

check-bad-scan: $(RESULTS)/3_place.odb
	$(PYTHON) scripts/must_fail.py --expect '^MISS chain 0: scan_out\[0\] repeats' -- $(PYTHON) scripts/scan_check.py $(RESULTS)/3_place.odb --cross --build $(CHECKS)/scan_bad

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The flow through placement and the function checks run side by side, each
# in a make of its own. In one parallel make the function checks would take
# every free slot while the flow waits on a stage, and start it only at
# their end.
.PHONY: ci ci-flow ci-function ci-flow-run ci-function-run
ci-function: model-check cases-check check-x check-bad check-abstract-bad bench readout-tb readout-tb-bad latency-tb latency-tb-bad width-tb width-tb-bad counter-tb counter-tb-bad check-period check-period-bad

ci-flow: place check-floorplan check-floorplan-bad check-floorplan-bad-outline check-floorplan-bad-die check-bad-straps signoff-early check-scan-placed check-bad-scan check-spares-placed check-spares-bad

ci-flow-run ci-function-run:
	+$(MAKE) --no-print-directory -j 1 --output-sync=target $(@:-run=)

ci:
	$(MAKE) --no-print-directory -j 2 ci-flow-run ci-function-run
	@echo "ci: all stages passed"

# ----------------------------------------------------------------------------
# Hold between the domains in scan capture
# ----------------------------------------------------------------------------

CAPTURE_ODB  ?= $(RESULTS)/6_final.odb
CAPTURE_SPEF ?= --spef-ss $(BUILD)/signoff/full/parasitics/SS.spef --spef-ff $(BUILD)/signoff/full/parasitics/FF.spef

.PHONY: check-capture check-capture-placed check-bad-capture
check-capture:
	$(PYTHON) scripts/capture_hold.py $(CAPTURE_ODB) $(CAPTURE_SPEF) --build $(CHECKS)/capture

check-capture-placed: $(RESULTS)/3_place.odb
	$(PYTHON) scripts/capture_hold.py $(RESULTS)/3_place.odb --estimate --build $(CHECKS)/capture_placed

check-bad-capture: $(RESULTS)/3_place.odb
	$(PYTHON) scripts/must_fail.py --expect '^MISS capture_hold_apb_to_core' -- $(PYTHON) scripts/capture_hold.py $(RESULTS)/3_place.odb --estimate --extra-hold-ps 100 --build $(CHECKS)/capture_bad

# ----------------------------------------------------------------------------
# Read-back of the hand-off views
# ----------------------------------------------------------------------------

# Every model is timed in a session of its own corner, three sessions at
# once.
CHECK_VIEWS = $(PYTHON) scripts/view_check.py --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	--liberty $(VIEW_LIBS) --netlist $(HANDOFF)/sltx.v --spef $(HANDOFF)/sltx.spef \
	--pin-order $(HANDOFF)/pin_order.csv --outputs $(HANDOFF)/sltx_outputs.csv --platform $(PLATFORM_DIR) \
	--jobs 3 --threads $(VIEW_THREADS)
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode):$(corner)=$(HANDOFF)/sltx_$(mode)_$(corner).lib))

.PHONY: check-views check-views-bad check-views-bad-arc
check-views:
	cmp flow/pin_order.csv $(HANDOFF)/pin_order.csv
	$(CHECK_VIEWS) --lef $(HANDOFF)/sltx.lef --model $(VIEW_MODELS) \
		--sdc func=$(HANDOFF)/sltx_func.sdc shift=$(HANDOFF)/sltx_shift.sdc --build $(CHECKS)/views

# The read-back must miss irq in a copy of the abstract where it is renamed.
check-views-bad:
	@mkdir -p $(CHECKS)/views_bad
	sed -f tests/cases/bad/views_renamed_pin.sed $(HANDOFF)/sltx.lef > $(CHECKS)/views_bad/sltx.lef
	$(PYTHON) scripts/must_fail.py --expect '^MISS pin irq is missing from LEF' -- $(CHECK_VIEWS) \
		--lef $(CHECKS)/views_bad/sltx.lef --model func:SS=$(HANDOFF)/sltx_func_SS.lib \
		--sdc func=$(HANDOFF)/sltx_func.sdc --build $(CHECKS)/views_bad

# The read-back must miss scan_out[2] in a copy of the FF shift model whose
# clock-to-output tables are 20 ps late.
check-views-bad-arc:
	@mkdir -p $(CHECKS)/views_bad_arc
	$(PYTHON) tests/cases/bad/views_shifted_arc.py $(HANDOFF)/sltx_shift_FF.lib $(CHECKS)/views_bad_arc/sltx_shift_FF.lib
	$(PYTHON) scripts/must_fail.py --expect '^MISS shift FF: clock to output \(late\) differs on 1 ports .*worst scan_out\[2\]' -- \
		$(CHECK_VIEWS) --lef $(HANDOFF)/sltx.lef --model shift:FF=$(CHECKS)/views_bad_arc/sltx_shift_FF.lib \
		--sdc shift=$(HANDOFF)/sltx_shift.sdc --build $(CHECKS)/views_bad_arc

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

SPARE_DESIGN  ?= $(RESULTS)/6_final.odb
SPARE_CHECK    = $(PYTHON) scripts/spare_check.py --record $(RESULTS)/spares.csv
SPARES_BAD    := $(CHECKS)/spares_bad/spares_bad.odb
SPARE_PICTURE ?= runs/spares.png

.PHONY: check-spares check-spares-placed check-spares-bad spare-picture
check-spares:
	$(SPARE_CHECK) $(SPARE_DESIGN) --build $(CHECKS)/spares

# The share is judged on the routed design, once the tree and hold buffers
# are in.
check-spares-placed: $(RESULTS)/3_place.odb
	$(SPARE_CHECK) $(RESULTS)/3_place.odb --skip-share --build $(CHECKS)/spares_placed

# A copy with one spare moved by a site, one spare input on a logic net and
# one spare output loaded must miss all three.
check-spares-bad: $(RESULTS)/3_place.odb
	@mkdir -p $(CHECKS)/spares_bad
	openroad -python -no_init -no_splash -exit tests/cases/bad/spares_bad.py $(RESULTS)/3_place.odb $(SPARES_BAD)
	$(PYTHON) scripts/must_fail.py --expect '^MISS placement: spare_g03_inv_0 is at' -- \
		$(SPARE_CHECK) $(SPARES_BAD) --skip-share --build $(CHECKS)/spares_bad/moved
	$(PYTHON) scripts/must_fail.py --expect '^MISS inputs: spare_g04_and4_0/A is on net' -- \
		$(SPARE_CHECK) $(SPARES_BAD) --skip-share --build $(CHECKS)/spares_bad/input
	$(PYTHON) scripts/must_fail.py --expect '^MISS outputs: spare_g05_inv_1/Y drives' -- \
		$(SPARE_CHECK) $(SPARES_BAD) --skip-share --build $(CHECKS)/spares_bad/output

spare-picture: $(RESULTS)/6_final.gds
	PICTURE_ODB=$(RESULTS)/6_final.odb PICTURE_OUT=$(SPARE_PICTURE) QT_QPA_PLATFORM=offscreen \
		openroad -threads 4 -gui -no_init -no_splash -exit scripts/spare_picture.tcl

# ----------------------------------------------------------------------------
# Abstract against release 1.1
# ----------------------------------------------------------------------------

ABSTRACT_REFERENCE := tests/reference/sltx_release_1_1.lef

.PHONY: check-abstract check-abstract-bad
check-abstract:
	$(PYTHON) scripts/abstract_compare.py $(HANDOFF)/sltx.lef --reference $(ABSTRACT_REFERENCE) --build $(CHECKS)/abstract

# A copy of the reference with bits_data[0] one M4 track north must miss
# that pin's shape.
check-abstract-bad:
	@mkdir -p $(CHECKS)/abstract_bad
	$(PYTHON) tests/cases/bad/abstract_moved_pin.py $(ABSTRACT_REFERENCE) $(CHECKS)/abstract_bad/sltx.lef
	$(PYTHON) scripts/must_fail.py --expect '^MISS signal shapes: pin bits_data\[0\] has M4 \(0\.000 143\.856 0\.168 143\.880\) where the reference has M4 \(0\.000 143\.808 0\.168 143\.832\)' -- \
		$(PYTHON) scripts/abstract_compare.py $(CHECKS)/abstract_bad/sltx.lef --reference $(ABSTRACT_REFERENCE) --build $(CHECKS)/abstract_bad

# ----------------------------------------------------------------------------
# Whole sign-off with the own checks
# ----------------------------------------------------------------------------

# Every level is rebuilt from the RTL to GDS first, and the hand-off views
# are written before sign-off, which compares the committed ones with them.
# The capture check reads the parasitics that the sign-off run extracts.
# The own checks run even when the sign-off verdict fails, and the target
# then fails at the end.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory final || exit 1; \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target check-x check-scan check-layers check-vt check-capture \
		check-floorplan check-chains check-chains-bad check-hold-cells check-hold-cells-bad check-views check-views-bad check-views-bad-arc check-abstract check-spares formal-dmrs formal-bank formal-bfp formal-psfch formal-cmul formal-clamp \
		model-check cases-check readout-tb readout-tb-bad latency-tb latency-tb-bad width-tb width-tb-bad counter-tb counter-tb-bad check-period check-period-bad || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a sign-off run or an own check failed"; fi; \
	exit $$status
