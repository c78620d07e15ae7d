# Cell resequencer: RTL to GDS for rseq_slice and rseq_top

SHELL := /bin/bash
JOBS  ?= 8

include flow/flow.mk
include flow/b0.mk
include flow/handoff.mk

# FUNCTION
bench:
	signoff run signoff/rseq_top.toml --only lock,design,bench --out build/signoff/bench_top

bench-slice:
	signoff run signoff/rseq_slice.toml --only lock,design,bench --out build/signoff/bench_slice

mutants:
	signoff run signoff/rseq_top.toml -j $(JOBS) --only mutants --out build/signoff/mutants_top

model:
	$(MAKE) -C model

# The bench on scratch copies of the RTL with other NUM_SOURCES defaults
BENCH_SIZES := 48 56 64 96

bench-sizes:
	for sources in $(BENCH_SIZES); do python3 tb/bench_at_size.py --sources $$sources --jobs $(JOBS) || exit 1; done

# Register ports that acknowledge too late into a core reset: reset_core must fail each of them on the
# monitor's bound, so a target succeeds only when the bench rejects its case with that message
BENCH_BAD_CASES := reg_ack_in_core_reset reg_ack_stage_late reg_ack_output_late reg_ack_core_reset_late
BENCH_BAD_FAIL  := BENCH FAIL reset_core (.*) cycle [0-9]*: reg_ack rose while the core had been in reset for

$(addprefix bench-bad-,$(BENCH_BAD_CASES)): bench-bad-%:
	@mkdir -p $(BUILD_DIR)/bench_bad; \
	log=$(BUILD_DIR)/bench_bad/$*.log; \
	if python3 tb/bench_at_size.py --sources 64 --jobs $(JOBS) --test reset_core --out $(BUILD_DIR)/bench_bad/$* \
	  $(addprefix --patch ,$(wildcard tests/cases/$*/*.patch)) > $$log 2>&1; then \
	  echo "the bench passed the $* case"; exit 1; \
	fi; \
	grep -m1 "$(BENCH_BAD_FAIL)" $(BUILD_DIR)/bench_bad/$*/run.test=reset_core.log || { echo "the bench failed the $* case for another reason, see $$log"; exit 1; }; \
	echo "the bench rejected the $* case, as it must"

bench-bad: $(addprefix bench-bad-,$(BENCH_BAD_CASES))

# Mutants of the slice's stale flags, each kept as a patch in tests/cases. The boundaries run must fail
# each of them in one of its stale-flag phases.
BENCH_STALE_CASES := mutant_stale_read_7 mutant_cell_half_zero_25 mutant_cell_stale_half_31 mutant_cell_half_load_100 \
                     mutant_cell_half_hold_103 mutant_oldest_stale_half_13 mutant_result_oldest_half_91 \
                     mutant_result_oldest_lower_94
BENCH_STALE_FAIL  := BENCH FAIL boundaries \((stale flag at every window position|young cells across a half of the tick range|blocked sources across the start of a half|parked cells stored at the start of a half)

$(addprefix bench-stale-,$(BENCH_STALE_CASES)): bench-stale-%:
	@mkdir -p $(BUILD_DIR)/bench_stale; \
	log=$(BUILD_DIR)/bench_stale/$*.log; \
	if python3 tb/bench_at_size.py --sources 48 --jobs $(JOBS) --no-assert --test boundaries --out $(BUILD_DIR)/bench_stale/$* \
	  $(addprefix --patch ,$(wildcard tests/cases/$*/*.patch)) > $$log 2>&1; then \
	  echo "the bench passed the $* case"; exit 1; \
	fi; \
	grep -m1 -E "$(BENCH_STALE_FAIL)" $(BUILD_DIR)/bench_stale/$*/run.test=boundaries.log || { echo "the bench failed the $* case for another reason, see $$log"; exit 1; }; \
	echo "the bench rejected the $* case, as it must"

bench-stale: $(addprefix bench-stale-,$(BENCH_STALE_CASES))

# UNIT BENCHES
# Each unit bench runs all of its tests under Verilator. The bad case feeds the register port the
# synchronizer's output directly, which the reset-edge test must reject.
UNIT_BENCHES    := rseq_slice_unit_tb rseq_top_unit_tb rseq_egress_unit_tb
UNIT_MODELS     := tb/icg_model.v rtl/macros/fakeregfile_64x64.v rtl/macros/fakeram_256x128.v rtl/macros/fakeregfile_128x64.v
UNIT_RTL         = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
UNIT_VERILATOR  := verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --prefix Vbench -o bench
UNIT_PASS       := ^(BENCH|UNIT) PASS
UNIT_BAD_FAIL   := register port reset input went to

# unit_build(folder, top module, RTL files)
define unit_build
rm -rf $(1) && mkdir -p $(1)
$(UNIT_VERILATOR) --Mdir $(1)/obj --top-module $(2) $(UNIT_MODELS) $(3) tb/unit/$(2).sv > $(1)/build.log 2>&1
$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(JOBS) OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0 >> $(1)/build.log 2>&1
endef

$(addprefix bench-unit-,$(UNIT_BENCHES)): bench-unit-%:
	$(call unit_build,$(BUILD_DIR)/unit/$*,$*,$(UNIT_RTL))
	$(BUILD_DIR)/unit/$*/obj/bench > $(BUILD_DIR)/unit/$*/run.log 2>&1; \
	grep -E "$(UNIT_PASS)" $(BUILD_DIR)/unit/$*/run.log || { tail -20 $(BUILD_DIR)/unit/$*/run.log; exit 1; }

bench-unit-bad:
	rm -rf $(BUILD_DIR)/unit/bad_rtl && mkdir -p $(BUILD_DIR)/unit/bad_rtl && cp -r rtl $(BUILD_DIR)/unit/bad_rtl/
	patch -s -d $(BUILD_DIR)/unit/bad_rtl -p1 < tests/cases/unit_port_reset_direct/rseq_top.patch
	$(call unit_build,$(BUILD_DIR)/unit/bad,rseq_top_unit_tb,$(addprefix $(BUILD_DIR)/unit/bad_rtl/,$(UNIT_RTL)))
	@$(BUILD_DIR)/unit/bad/obj/bench +test=register_reset_edge > $(BUILD_DIR)/unit/bad/run.log 2>&1; \
	if grep -qE "$(UNIT_PASS)" $(BUILD_DIR)/unit/bad/run.log; then \
	  echo "the unit bench passed the unit_port_reset_direct case"; exit 1; \
	fi; \
	grep -m1 "$(UNIT_BAD_FAIL)" $(BUILD_DIR)/unit/bad/run.log || { echo "the unit bench failed the bad case for another reason"; exit 1; }; \
	echo "the unit bench rejected the unit_port_reset_direct case, as it must"

bench-unit: $(addprefix bench-unit-,$(UNIT_BENCHES)) bench-unit-bad

# FOUR-STATE CHECK
# rseq_top from reset under Icarus, then each bad case, which must fail
XCHECK_BAD_CASES := xcheck_no_reset

xcheck:
	python3 tb/xcheck.py
	@for case in $(XCHECK_BAD_CASES); do \
	  mkdir -p $(BUILD_DIR)/xcheck; \
	  python3 tb/xcheck.py --case tests/cases/$$case > $(BUILD_DIR)/xcheck/$$case.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "xcheck.py gave status $$status on the $$case case, where it must find an unknown output"; exit 1; \
	  fi; \
	  grep -m1 "XCHECK FAIL" $(BUILD_DIR)/xcheck/$$case.log; \
	  echo "xcheck.py rejected the $$case case, as it must"; \
	done

# SCAN SHIFT
# Every chain of a level, then each bad case on the same database, which must fail. SCAN_STAGE picks
# the database: place_global, where the flow stitches the chains, or final, which sign-off judges.
SCAN_LEVEL                ?= rseq_slice
SCAN_STAGE                ?= place_global
SCAN_BAD_CASES_rseq_slice := scan_link_cut scan_link_skipped scan_gate_test_open
SCAN_BAD_CASES_rseq_top   := top_scan_link_cut top_scan_clock_mix top_slice_ports_crossed
SCAN_OUT                  := $(BUILD_DIR)/scan_shift/$(SCAN_STAGE)
SCAN_ARGUMENTS             = --level $(SCAN_LEVEL) --database $(BUILD_DIR)/$(SCAN_LEVEL)/$(SCAN_STAGE).odb \
                             --plan "$($(SCAN_LEVEL)_SCAN_CHAINS)" --limit $(SCAN_MAX_LENGTH)

# Only the slice's global placement is built from here. The top's slice views would otherwise come
# from the slice's full placement, so build the top first as the test target does. A routed level
# is the one that make signoff has built, and the script fails when it is missing.
SCAN_DATABASE := $(if $(filter rseq_slice:place_global,$(SCAN_LEVEL):$(SCAN_STAGE)),$(BUILD_DIR)/rseq_slice/place_global.odb)

scan-shift: $(SCAN_DATABASE) kit
	python3 tb/scan_shift.py $(SCAN_ARGUMENTS) --out $(SCAN_OUT)/$(SCAN_LEVEL)
	@for case in $(SCAN_BAD_CASES_$(SCAN_LEVEL)); do \
	  mkdir -p $(SCAN_OUT)/$$case; \
	  python3 tb/scan_shift.py $(SCAN_ARGUMENTS) --case tests/cases/$$case --out $(SCAN_OUT)/$$case \
	    > $(SCAN_OUT)/$$case/run.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "scan_shift.py gave status $$status on the $$case case, where it must find a broken chain"; exit 1; \
	  fi; \
	  grep -m1 "SCAN SHIFT FAIL" $(SCAN_OUT)/$$case/run.log; \
	  echo "scan_shift.py rejected the $$case case on $(SCAN_STAGE).odb, as it must"; \
	done

rseq_slice-scan-shift-final rseq_top-scan-shift-final: %-scan-shift-final:
	$(MAKE) scan-shift SCAN_LEVEL=$* SCAN_STAGE=final

.PHONY: rseq_slice-scan-shift-final rseq_top-scan-shift-final

# CONTINUOUS INTEGRATION
# The test command: function and coverage at both levels, mutants, the unit benches, the slice through global placement,
# early constraint checks at both levels and the floorplan checks with their bad cases.
SIGNOFF_CI := build/signoff/ci

test:
	signoff run signoff/rseq_slice.toml -j $(JOBS) --only lock,design,bench,coverage --out $(SIGNOFF_CI)/slice_bench
	signoff run signoff/rseq_top.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/top_bench
	$(MAKE) bench-unit
	$(MAKE) ci-flow
	signoff run signoff/rseq_slice.toml -j $(JOBS) --early build/rseq_slice/place_global.odb --out $(SIGNOFF_CI)/slice_early
	$(MAKE) rseq_slice-views SLICE_VIEW_SOURCE=build/rseq_slice/place_global.odb
	$(MAKE) rseq_top-synth
	signoff run signoff/rseq_top.toml -j $(JOBS) --early build/rseq_top/synth.v --out $(SIGNOFF_CI)/top_early
	$(call LEVEL_ENV,rseq_slice) $(OPENROAD_PY) $(SCRIPTS)/check_floorplan.py build/rseq_slice/place_global.odb
	$(MAKE) ci-floorplan-checks

ci:
	.ci/run

# OWN CHECKS ON ROUTED LEVELS
# B0 violations (10 ps hold uncertainty, 100 ps data transition) against 3% of a level's instances,
# and the bad case, in which 200 ps of hold uncertainty must exceed the bar
B0_LEVEL ?= rseq_slice
B0_ENV = $(call LEVEL_ENV,$(B0_LEVEL)) SIGNOFF_MODE=func B0_DB=$(BUILD_DIR)/$(B0_LEVEL)/final.odb \
  B0_SPEF_SLOW=$(BUILD_DIR)/$(B0_LEVEL)/final.spef B0_SPEF_FAST=$(BUILD_DIR)/$(B0_LEVEL)/final.spef

b0-count: $(BUILD_DIR)/$(B0_LEVEL)/final.odb
	$(B0_ENV) $(OPENROAD) -log $(BUILD_DIR)/$(B0_LEVEL)/b0_count.log $(SCRIPTS)/b0_count.tcl
	@if $(B0_ENV) B0_HOLD_UNCERTAINTY=200 $(OPENROAD) -log $(BUILD_DIR)/$(B0_LEVEL)/b0_count_bad.log \
	  $(SCRIPTS)/b0_count.tcl > /dev/null; then \
	  echo "b0_count.tcl accepted 200 ps of hold uncertainty"; exit 1; \
	fi; \
	grep -q "^FAIL b0:" $(BUILD_DIR)/$(B0_LEVEL)/b0_count_bad.log || { echo "b0_count.tcl failed the bad case for another reason"; exit 1; }

# The whole sign-off runs that make signoff writes, which the own checks below read. Defined ahead
# of them, since a prerequisite is expanded where its rule stands.
SIGNOFF_OUT := $(BUILD_DIR)/signoff

# Flat timing across the hierarchy: both levels' netlists and each corner's SPEF from their whole
# sign-off runs, the slice's SPEF read under each copy. Each mode and corner gets a session of its
# own, as in sign-off.
FLAT_SLICE_RUN ?= $(SIGNOFF_OUT)/slice
FLAT_TOP_RUN   ?= $(SIGNOFF_OUT)/top
FLAT_DIR       := $(BUILD_DIR)/flat_sta
FLAT_ENV = KIT_DIR=$(KIT_DIR) FLAT_TOP_V=$(FLAT_TOP_RUN)/layout/final.v FLAT_SLICE_V=$(FLAT_SLICE_RUN)/layout/final.v

flat-sta:
	@mkdir -p $(FLAT_DIR); \
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    tag=$$([ $$corner = slow ] && echo SS || echo FF); \
	    $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=flow/sdc/rseq_top_$$mode.sdc \
	      FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$$tag.spef FLAT_SLICE_SPEF=$(FLAT_SLICE_RUN)/parasitics/$$tag.spef \
	      sta -no_init -exit -threads $(THREADS) $(SCRIPTS)/flat_sta.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h "^FLAT\|^parasitics:" $(FLAT_DIR)/$${mode}_$$corner.log; \
	    tail -n 1 $(FLAT_DIR)/$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# The bad case reads a slice SPEF that keeps its header, name map and first net only, so nearly
# every wire of the copies is missing, which must stop the check before any slack is judged
FLAT_BAD_SPEF := $(FLAT_DIR)/bad_slice_unannotated.spef

$(FLAT_BAD_SPEF): $(FLAT_SLICE_RUN)/parasitics/FF.spef tests/cases/flat_slice_unannotated/first_net.awk
	@mkdir -p $(@D)
	awk -f tests/cases/flat_slice_unannotated/first_net.awk $< > $@

flat-sta-bad: $(FLAT_BAD_SPEF)
	@log=$(FLAT_DIR)/bad_slice_unannotated.log; \
	if $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=fast FLAT_SDC=flow/sdc/rseq_top_func.sdc \
	  FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/FF.spef FLAT_SLICE_SPEF=$(FLAT_BAD_SPEF) \
	  sta -no_init -exit -threads $(THREADS) $(SCRIPTS)/flat_sta.tcl > $$log 2>&1; then \
	  echo "flat_sta.tcl accepted slice copies without parasitics"; exit 1; \
	fi; \
	grep "^FAIL flat func fast: drivers without parasitics" $$log || { echo "flat_sta.tcl failed the bad case for another reason, see $$log"; exit 1; }; \
	echo "flat_sta.tcl rejected slice copies without parasitics, as it must"

# Targets that the sign-off command does not measure, on a level's final database: SLVT share,
# hold-buffer share, clock transition at SS, insertion at the port registers, and the drop of each
# rail summed over both levels' whole sign-off runs. In the bad case every cell is swapped to SLVT.
LEVEL_CHECK  ?= rseq_slice
TARGETS_DB   ?= $(BUILD_DIR)/$(LEVEL_CHECK)/final.odb
TARGETS_SPEF ?= $(BUILD_DIR)/$(LEVEL_CHECK)/final.spef
TARGETS_SLICE_REPORT ?= $(SIGNOFF_OUT)/slice/report.json
TARGETS_TOP_REPORT   ?= $(SIGNOFF_OUT)/top/report.json
TARGETS_ENV = $(call LEVEL_ENV,$(LEVEL_CHECK)) SIGNOFF_MODE=func TARGETS_DB=$(TARGETS_DB) TARGETS_SPEF=$(TARGETS_SPEF) \
  TARGETS_SLICE_REPORT=$(TARGETS_SLICE_REPORT) TARGETS_TOP_REPORT=$(TARGETS_TOP_REPORT)

targets: $(TARGETS_DB)
	$(TARGETS_ENV) $(OPENROAD) -log $(BUILD_DIR)/$(LEVEL_CHECK)/targets.log $(SCRIPTS)/targets.tcl

rseq_slice-targets rseq_top-targets: %-targets:
	$(MAKE) targets LEVEL_CHECK=$*

# Each bad case must fail its own item: every cell swapped to SLVT, every cell taken for a hold
# buffer, the clock tree on the weakest buffer, and drops of 0.5% at the slice and 2.6% at the top
# in reports that name the final databases now built
TARGETS_BAD_CASES := slvt_swap hold_all clock_weak ir_over
TARGETS_IR_OVER   := $(BUILD_DIR)/targets_ir_over

targets-bad-slvt_swap: CASE_ENV = TARGETS_PATCH=tests/cases/targets_slvt_swap/swap.tcl
targets-bad-slvt_swap: CASE_FAIL = slvt_share: 100.0%
targets-bad-hold_all: CASE_ENV = TARGETS_HOLD_NAMES=.
targets-bad-hold_all: CASE_FAIL = hold_buffer_share:
targets-bad-clock_weak: CASE_ENV = TARGETS_PATCH=tests/cases/targets_clock_weak/swap.tcl
targets-bad-clock_weak: CASE_FAIL = clock_targets: [1-9][0-9]* of
targets-bad-ir_over: CASE_ENV = TARGETS_SLICE_REPORT=$(TARGETS_IR_OVER)/rseq_slice.json TARGETS_TOP_REPORT=$(TARGETS_IR_OVER)/rseq_top.json
targets-bad-ir_over: CASE_FAIL = ir_summed: VDD drops
targets-bad-ir_over: $(TARGETS_IR_OVER)/rseq_slice.json $(TARGETS_IR_OVER)/rseq_top.json

$(TARGETS_IR_OVER)/%.json: tests/cases/targets_ir_over/%.json FORCE
	@mkdir -p $(@D)
	sed "s/@FINAL_SHA256@/$$(sha256sum $(BUILD_DIR)/$*/final.odb | cut -d' ' -f1)/" $< > $@

$(addprefix targets-bad-,$(TARGETS_BAD_CASES)): targets-bad-%: $(TARGETS_DB)
	@log=$(BUILD_DIR)/$(LEVEL_CHECK)/targets_bad_$*.log; \
	if $(TARGETS_ENV) $(CASE_ENV) $(OPENROAD) -log $$log $(SCRIPTS)/targets.tcl > /dev/null; then \
	  echo "targets.tcl accepted the $* case"; exit 1; \
	fi; \
	grep "^FAIL  $(CASE_FAIL)" $$log || { echo "targets.tcl failed the $* case for another reason"; exit 1; }; \
	echo "targets.tcl rejected the $* case, as it must"

targets-bad: $(addprefix targets-bad-,$(TARGETS_BAD_CASES))

.PHONY: b0-count flat-sta flat-sta-bad targets rseq_slice-targets rseq_top-targets targets-bad $(addprefix targets-bad-,$(TARGETS_BAD_CASES))

# SIGN-OFF
# Every level is built to GDS in order, the slice's routed views before the top, and then judged.
# Each check runs even when one before it fails, and the target fails if any did.
SIGNOFF_OWN_CHECKS := rseq_slice-check-floorplan check-floorplan-bad rseq_top-check-floorplan rseq_top-check-floorplan-bad \
  rseq_slice-targets rseq_top-targets targets-bad \
  flat-sta flat-sta-bad xcheck b0-sdc-check b0-sdc-check-bad \
  rseq_slice-b0-disturbance rseq_slice-b0-disturbance-bad rseq_top-b0-disturbance rseq_top-b0-disturbance-bad \
  rseq_slice-scan-shift-final rseq_top-scan-shift-final

signoff:
	$(MAKE) rseq_slice-gds
	$(MAKE) rseq_slice-views SLICE_VIEW_SOURCE=$(SLICE_FINAL)
	$(MAKE) rseq_top-gds SLICE_VIEW_SOURCE=$(SLICE_FINAL)
	status=0; \
	$(MAKE) rseq_slice-b0 rseq_slice-b0-views || status=1; \
	$(MAKE) rseq_top-b0 || status=1; \
	signoff run signoff/rseq_slice.toml -j $(JOBS) --out $(SIGNOFF_OUT)/slice || status=1; \
	signoff run signoff/rseq_top.toml -j $(JOBS) --out $(SIGNOFF_OUT)/top || status=1; \
	signoff run signoff/rseq_slice_b0.toml -j $(JOBS) --out $(SIGNOFF_OUT)/slice_b0 || status=1; \
	signoff run signoff/rseq_top_b0.toml -j $(JOBS) --out $(SIGNOFF_OUT)/top_b0 || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

.PHONY: bench bench-slice bench-unit bench-unit-bad $(addprefix bench-unit-,$(UNIT_BENCHES)) mutants model bench-sizes bench-bad $(addprefix bench-bad-,$(BENCH_BAD_CASES)) bench-stale $(addprefix bench-stale-,$(BENCH_STALE_CASES)) xcheck scan-shift test ci signoff
