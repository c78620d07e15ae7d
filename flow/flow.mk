PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD_DIR    := build
KIT_DIR      := $(BUILD_DIR)/kit
SCRIPTS      := flow/scripts
STAMP        := $(SCRIPTS)/stamp.sh

# One OpenROAD job of eight threads at a time, so stages of one level never run side by side.
# THREADS=4 serves a second job beside another level's.
THREADS       := 8
OPENROAD      := THREADS=$(THREADS) openroad -no_init -exit -threads $(THREADS)
OPENROAD_PY   := openroad -python -exit
# Python with the klayout module, for the layout pictures
PYTHON_EXE    ?= python3
export TMPDIR := /tmp

.NOTPARALLEL:
.PHONY: FORCE

# KIT COPIES
# Yosys and ABC read no compressed Liberty, so the flow keeps plain copies outside the repository.
KIT_LIB_NAMES := $(notdir $(basename $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_2*.lib.gz))) \
                 $(notdir $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_[SFT][SFT]_nldm_2*.lib)) \
                 fakeram_256x128.lib fakeregfile_128x64.lib fakeregfile_64x64.lib
KIT_LIBS      := $(addprefix $(KIT_DIR)/,$(KIT_LIB_NAMES))

$(KIT_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(KIT_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

kit: $(KIT_LIBS)

# DESIGN
# RTL_DIR can point at an export of a commit, so that a run never reads RTL that is being edited
RTL_DIR    ?= rtl
RTL_COMMON := $(sort $(wildcard $(RTL_DIR)/common/*.sv))
RTL_SLICE  := $(sort $(wildcard $(RTL_DIR)/slice/*.sv))
RTL_TOP    := $(sort $(wildcard $(RTL_DIR)/top/*.sv))

rseq_slice_RTL         := $(RTL_COMMON) $(RTL_SLICE)
rseq_slice_MACROS      := fakeram_256x128 fakeregfile_128x64
rseq_slice_HARD_BLOCKS :=
rseq_slice_SDC         := flow/sdc/rseq_slice_func.sdc
rseq_slice_SDC_SHIFT   := flow/sdc/rseq_slice_shift.sdc
rseq_slice_VIEWS       :=

rseq_top_RTL           := $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP)
rseq_top_MACROS        := fakeregfile_64x64
rseq_top_HARD_BLOCKS   := rseq_slice
rseq_top_SDC           := flow/sdc/rseq_top_func.sdc
rseq_top_SDC_SHIFT     := flow/sdc/rseq_top_shift.sdc
rseq_top_VIEWS         := $(BUILD_DIR)/rseq_slice/rseq_slice.lef $(BUILD_DIR)/rseq_slice/rseq_slice_slow.lib \
                          $(BUILD_DIR)/rseq_slice/rseq_slice_fast.lib

# SYNTHESIS
SYNTH_VT        := LVT RVT SLVT
SYNTH_PERIOD_PS := 888

# FLOORPLAN
# The slice keeps the core of 192.564 x 96.39 um that the top and its integration outline were built
# around (die 18,874 um2, under the specification's 18,900). The timeout's ticks fill it to about 54%.
rseq_slice_CORE        := 192.564 96.390
rseq_slice_UTILIZATION := 0.52
rseq_slice_ASPECT      := 2.0
rseq_slice_TOP_LAYER   := M6
rseq_top_SPINE         := 84
rseq_top_CHANNEL       := 12
rseq_top_EDGE_COLUMN   := 10 20
rseq_top_TOP_LAYER     := M7

# M6 bands kept free over the slice for the top's crossing routes: a third of every period
M6_BAND_PERIOD := 10.8
M6_BAND_HEIGHT := 3.6

# SCAN
rseq_slice_SCAN_CHAINS := clk:8
rseq_top_SCAN_CHAINS   := clk:15 reg_clk:1
SCAN_MAX_LENGTH        := 1000

# PLACEMENT
PLACE_DENSITY := 0.62

# TIMING REPAIR
# Setup repair after the tree and at global route. It can be turned off (0) for an RTL that misses
# by far more than repair can recover, where it runs for hours and gains nothing.
REPAIR_SETUP := 1

# ROUTING
# A floorplan whose channels overflow can still be taken to a routed database, to see the other
# misses, with congestion allowed (1) and fewer detailed-route passes. Congestion allowed also
# leaves out the repair at global route. Every such run is recorded with its overflow.
# Either setting can be given for one level alone (rseq_top_ROUTE_ALLOW_CONGESTION=1).
ROUTE_ALLOW_CONGESTION := 0
ROUTE_END_ITER         := 64
# The top's first pass alone took 23 minutes on 10 threads, so its route is cut off after 24 passes
rseq_top_ROUTE_END_ITER := 24

# ECO
# After its repair the ECO routes the whole level again, which took 39 minutes at the top in run 8
ECO_REPAIR          := 1

# PICTURES
# The top's routed picture leaves out M7 to M9 and their vias, which cover the whole die
rseq_slice_PICTURE_HEIGHT := 520
rseq_top_PICTURE_HEIGHT   := 660
rseq_top_PICTURE_HIDDEN   := 70,75,80,85,88,90,97,98,100

# CLOCK TREE
rseq_top_CTS_SCRIPT := $(SCRIPTS)/cts_top.tcl

# ECO
# The top's ECO reroutes every signal net, so further rounds repair on the last route's
# extraction and reroute only what they touch. Each round first takes the slice's current
# abstract. From the second round on, a round also puts repeaters on clock nets with slow sinks
# and speeds up the leaves of late port registers. Run 13 had one round and run 14 two; run 15's
# third stopped in detailed route on DRT-1231, which a round now routes through again. Run 16 is
# the third round on run 14's second, and run 17 the fourth on run 16's third.
# On the rebuild of 2026-12-27, the database after two rounds failed hold on 21 scan-input
# endpoints by up to 11.2 ps at FF in its whole run, after round 2's new clock repeaters, so the
# top keeps four rounds (runs/2026-12-27-slice-b0-four-rounds.rst).
rseq_top_ECO_POST        := $(SCRIPTS)/eco_post.tcl
# The slice mends the data slew that its ECO's reroute leaves, in a session after the ECO
rseq_slice_ECO_SLEW      := $(SCRIPTS)/eco_slew.tcl
rseq_top_ECO_POST_ROUNDS := 1 2 3 4

LEVEL_ENV = LEVEL=$(1) LEVEL_DIR=$(BUILD_DIR)/$(1) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  RTL_FILES="$($(1)_RTL)" VIEWS="$($(1)_VIEWS)" MACROS="$($(1)_MACROS)" HARD_BLOCKS="$($(1)_HARD_BLOCKS)" \
  SDC_FILE=$($(1)_SDC) SDC_SHIFT_FILE=$($(1)_SDC_SHIFT) \
  SYNTH_VT="$(SYNTH_VT)" SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
  UTILIZATION=$($(1)_UTILIZATION) ASPECT=$($(1)_ASPECT) CORE_SIZE="$($(1)_CORE)" TOP_LAYER=$($(1)_TOP_LAYER) \
  TOP_SPINE=$($(1)_SPINE) TOP_CHANNEL=$($(1)_CHANNEL) TOP_EDGE_COLUMN="$($(1)_EDGE_COLUMN)" \
  M6_BAND_PERIOD=$(M6_BAND_PERIOD) M6_BAND_HEIGHT=$(M6_BAND_HEIGHT) \
  SCAN_CHAINS="$($(1)_SCAN_CHAINS)" SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) PLACE_DENSITY=$(PLACE_DENSITY)

# STAGES
# Each stage restarts from the previous stage's database. A stamp holds the hash of the stage's
# inputs and settings, and make redoes the stage only when that hash changes.
define level_rules
L_$(1) := $(BUILD_DIR)/$(1)
$(1)_CTS_SCRIPT ?= $(SCRIPTS)/cts.tcl
$(1)_ROUTE_ALLOW_CONGESTION ?= $(ROUTE_ALLOW_CONGESTION)
$(1)_ROUTE_END_ITER ?= $(ROUTE_END_ITER)
$(1)_ECO_REPAIR ?= $(ECO_REPAIR)

$$(L_$(1))/synth.stamp: FORCE
	@STAMP_VARS='$$(call LEVEL_ENV,$(1))' $(STAMP) $$@ $$($(1)_RTL) $(SCRIPTS)/synth.tcl

$$(L_$(1))/synth.v: $$(L_$(1))/synth.stamp | $(KIT_LIBS)
	@mkdir -p $$(@D)
	$$(call LEVEL_ENV,$(1)) yosys -q -l $$(L_$(1))/synth.log -c $(SCRIPTS)/synth.tcl

$$(L_$(1))/floorplan.stamp: $$(L_$(1))/synth.v $$($(1)_VIEWS) FORCE
	@STAMP_VARS='$$(call LEVEL_ENV,$(1))' $(STAMP) $$@ $$(L_$(1))/synth.v $$($(1)_VIEWS) $$($(1)_SDC) \
	  $(SCRIPTS)/kit.tcl $(SCRIPTS)/rc.tcl $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/floorplan.py $(SCRIPTS)/scan.py

$$(L_$(1))/floorplan.odb: $$(L_$(1))/floorplan.stamp
	$$(call LEVEL_ENV,$(1)) $(OPENROAD) -log $$(L_$(1))/floorplan_init.log $(SCRIPTS)/floorplan.tcl
	$$(call LEVEL_ENV,$(1)) $(OPENROAD_PY) $(SCRIPTS)/floorplan.py $$(L_$(1))/floorplan_init.odb $$(L_$(1))/floorplan_macros.odb \
	  > $$(L_$(1))/floorplan_macros.log 2>&1
	$$(call LEVEL_ENV,$(1)) $(OPENROAD_PY) $(SCRIPTS)/scan.py swap $$(L_$(1))/floorplan_macros.odb $$@ \
	  > $$(L_$(1))/scan_swap.log 2>&1

$$(L_$(1))/pdn.stamp: $$(L_$(1))/floorplan.odb FORCE
	@STAMP_VARS='$$(call LEVEL_ENV,$(1))' $(STAMP) $$@ $$(L_$(1))/floorplan.odb $(SCRIPTS)/kit.tcl $(SCRIPTS)/rc.tcl $(SCRIPTS)/pdn.tcl

$$(L_$(1))/pdn.odb: $$(L_$(1))/pdn.stamp
	$$(call LEVEL_ENV,$(1)) $(OPENROAD) -log $$(L_$(1))/pdn.log $(SCRIPTS)/pdn.tcl

$$(L_$(1))/place_global.stamp: $$(L_$(1))/pdn.odb FORCE
	@STAMP_VARS='$$(call LEVEL_ENV,$(1))' $(STAMP) $$@ $$(L_$(1))/pdn.odb $$($(1)_SDC) \
	  $(SCRIPTS)/kit.tcl $(SCRIPTS)/rc.tcl $(SCRIPTS)/dont_use.tcl $(SCRIPTS)/place_global.tcl $(SCRIPTS)/port_registers.tcl $(SCRIPTS)/scan.py

$$(L_$(1))/place_global.odb: $$(L_$(1))/place_global.stamp
	$$(call LEVEL_ENV,$(1)) $(OPENROAD) -log $$(L_$(1))/place_global.log $(SCRIPTS)/place_global.tcl
	$$(call LEVEL_ENV,$(1)) $(OPENROAD_PY) $(SCRIPTS)/scan.py stitch $$(L_$(1))/place_initial.odb $$@ \
	  > $$(L_$(1))/scan_stitch.log 2>&1

$$(L_$(1))/placed.stamp: $$(L_$(1))/place_global.odb FORCE
	@STAMP_VARS='$$(call LEVEL_ENV,$(1))' $(STAMP) $$@ $$(L_$(1))/place_global.odb $$($(1)_SDC) \
	  $(SCRIPTS)/kit.tcl $(SCRIPTS)/rc.tcl $(SCRIPTS)/dont_use.tcl $(SCRIPTS)/place.tcl $(SCRIPTS)/port_registers.tcl

$$(L_$(1))/placed.odb: $$(L_$(1))/placed.stamp
	$$(call LEVEL_ENV,$(1)) $(OPENROAD) -log $$(L_$(1))/place.log $(SCRIPTS)/place.tcl


$$(L_$(1))/cts.stamp: $$(L_$(1))/placed.odb FORCE
	@STAMP_VARS='$$(call LEVEL_ENV,$(1)) REPAIR_SETUP=$(REPAIR_SETUP)' $(STAMP) $$@ $$(L_$(1))/placed.odb $$($(1)_SDC) \
	  $(SCRIPTS)/kit.tcl $(SCRIPTS)/rc.tcl $(SCRIPTS)/dont_use.tcl $(SCRIPTS)/clock_gates.tcl $$($(1)_CTS_SCRIPT)

$$(L_$(1))/cts.odb: $$(L_$(1))/cts.stamp
	$$(call LEVEL_ENV,$(1)) REPAIR_SETUP=$(REPAIR_SETUP) $(OPENROAD) -log $$(L_$(1))/cts.log $$($(1)_CTS_SCRIPT)

$$(L_$(1))/grt.stamp: $$(L_$(1))/cts.odb FORCE
	@STAMP_VARS='$$(call LEVEL_ENV,$(1)) REPAIR_SETUP=$(REPAIR_SETUP) ROUTE_ALLOW_CONGESTION=$$($(1)_ROUTE_ALLOW_CONGESTION)' $(STAMP) $$@ $$(L_$(1))/cts.odb $$($(1)_SDC) \
	  $(SCRIPTS)/kit.tcl $(SCRIPTS)/rc.tcl $(SCRIPTS)/dont_use.tcl $(SCRIPTS)/grt_top.tcl $(SCRIPTS)/global_route.tcl

$$(L_$(1))/grt.odb: $$(L_$(1))/grt.stamp
	$$(call LEVEL_ENV,$(1)) REPAIR_SETUP=$(REPAIR_SETUP) ROUTE_ALLOW_CONGESTION=$$($(1)_ROUTE_ALLOW_CONGESTION) \
	  $(OPENROAD) -log $$(L_$(1))/global_route.log $(SCRIPTS)/global_route.tcl

$$(L_$(1))/routed.stamp: $$(L_$(1))/grt.odb FORCE
	@STAMP_VARS='$$(call LEVEL_ENV,$(1)) ROUTE_END_ITER=$$($(1)_ROUTE_END_ITER)' $(STAMP) $$@ $$(L_$(1))/grt.odb $(SCRIPTS)/kit.tcl $(SCRIPTS)/rc.tcl $(SCRIPTS)/route.tcl

$$(L_$(1))/routed.odb: $$(L_$(1))/routed.stamp
	$$(call LEVEL_ENV,$(1)) ROUTE_END_ITER=$$($(1)_ROUTE_END_ITER) $(OPENROAD) -log $$(L_$(1))/route.log $(SCRIPTS)/route.tcl

# The last misses after routing are mended by an ECO on the routed database
$$(L_$(1))/eco.stamp: $$(L_$(1))/routed.odb FORCE
	@STAMP_VARS='$$(call LEVEL_ENV,$(1)) ROUTE_END_ITER=$$($(1)_ROUTE_END_ITER) ECO_REPAIR=$$($(1)_ECO_REPAIR)$$(if $$($(1)_ECO_POST), ECO_POST_ROUNDS=$$($(1)_ECO_POST_ROUNDS))' $(STAMP) $$@ $$(L_$(1))/routed.odb $$($(1)_SDC) \
	  $(SCRIPTS)/kit.tcl $(SCRIPTS)/rc.tcl $(SCRIPTS)/dont_use.tcl $(SCRIPTS)/clock_gates.tcl $(SCRIPTS)/clock_split.tcl $(SCRIPTS)/clock_balance.tcl $(SCRIPTS)/grt_top.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/eco.tcl $$($(1)_ECO_POST) \
	  $$(if $$($(1)_ECO_POST),$(SCRIPTS)/eco_drt.tcl $(SCRIPTS)/refresh_abstract.py) \
	  $$(if $$($(1)_ECO_SLEW),$$($(1)_ECO_SLEW) $(SCRIPTS)/eco_drt.tcl)

$$(L_$(1))/eco.odb: $$(L_$(1))/eco.stamp
	$$(call LEVEL_ENV,$(1)) ROUTE_END_ITER=$$($(1)_ROUTE_END_ITER) ECO_REPAIR=$$($(1)_ECO_REPAIR) $(OPENROAD) -log $$(L_$(1))/eco.log $(SCRIPTS)/eco.tcl
	$$(if $$($(1)_ECO_SLEW),$$(call LEVEL_ENV,$(1)) ROUTE_END_ITER=$$($(1)_ROUTE_END_ITER) $(OPENROAD) -log $$(L_$(1))/eco_slew.log $$($(1)_ECO_SLEW))
	$$(if $$($(1)_ECO_POST),mv $$@ $$(L_$(1))/eco_post0.odb)
	$$(foreach round,$$($(1)_ECO_POST_ROUNDS),$$(call LEVEL_ENV,$(1)) ROUTE_END_ITER=$$($(1)_ROUTE_END_ITER) ECO_POST_ROUND=$$(round) \
	  $(OPENROAD) -log $$(L_$(1))/eco_post$$(round).log $$($(1)_ECO_POST) &&) true
	$$(if $$($(1)_ECO_POST),cp $$(L_$(1))/eco_post$$(lastword $$($(1)_ECO_POST_ROUNDS)).odb $$@)

$$(L_$(1))/final.stamp: $$(L_$(1))/eco.odb FORCE
	@STAMP_VARS='$$(call LEVEL_ENV,$(1))' $(STAMP) $$@ $$(L_$(1))/eco.odb $$($(1)_SDC) \
	  $(SCRIPTS)/kit.tcl $(SCRIPTS)/rc.tcl $(SCRIPTS)/finish.tcl

$$(L_$(1))/final.odb: $$(L_$(1))/final.stamp
	$$(call LEVEL_ENV,$(1)) $(OPENROAD) -log $$(L_$(1))/finish.log $(SCRIPTS)/finish.tcl

# The GDS of a level holds its cells', and its hardened blocks' own GDS as instances
$$(L_$(1))/final.gds: $$(L_$(1))/final.odb $(SCRIPTS)/gds.py $$(foreach block,$$($(1)_HARD_BLOCKS),$(BUILD_DIR)/$$(block)/final.gds)
	$$(call LEVEL_ENV,$(1)) $(PYTHON_EXE) $(SCRIPTS)/gds.py $$(L_$(1))/final.def $$@ \
	  $$(foreach block,$$($(1)_HARD_BLOCKS),$(BUILD_DIR)/$$(block)/final.gds) > $$(L_$(1))/gds.log 2>&1 \
	  || { tail -20 $$(L_$(1))/gds.log; rm -f $$@; exit 1; }

$(1)-synth: $$(L_$(1))/synth.v
$(1)-floorplan: $$(L_$(1))/floorplan.odb
$(1)-pdn: $$(L_$(1))/pdn.odb
$(1)-place-global: $$(L_$(1))/place_global.odb
$(1)-place: $$(L_$(1))/placed.odb
$(1)-cts: $$(L_$(1))/cts.odb
$(1)-grt: $$(L_$(1))/grt.odb
$(1)-route: $$(L_$(1))/routed.odb
$(1)-eco: $$(L_$(1))/eco.odb
$(1)-final: $$(L_$(1))/final.odb
$(1)-gds: $$(L_$(1))/final.gds

$(1)-picture: $$(L_$(1))/placed.odb
	$$(call LEVEL_ENV,$(1)) $(PYTHON_EXE) $(SCRIPTS)/picture.py $$(L_$(1))/placed.def runs/$(1)_placed.png 800

$(1)-picture-routed: $$(L_$(1))/final.gds
	$(PYTHON_EXE) $(SCRIPTS)/picture_gds.py $$(L_$(1))/final.gds runs/$(1)_routed.png 1000 $$($(1)_PICTURE_HEIGHT) $$($(1)_PICTURE_HIDDEN)

$(1)-check-floorplan: $$(L_$(1))/placed.odb
	$$(call LEVEL_ENV,$(1)) $(OPENROAD_PY) $(SCRIPTS)/check_floorplan.py $$(L_$(1))/placed.odb

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place-global $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-gds $(1)-picture $(1)-picture-routed $(1)-check-floorplan
endef

$(eval $(call level_rules,rseq_slice))
$(eval $(call level_rules,rseq_top))

# SLICE VIEWS FOR THE TOP
# The views come from the final database once it exists, timed on its extracted parasitics.
# Until then the top is floorplanned on an abstract of the placed slice.
# The via pad at the end of a pin's wire then moves from the obstructions to the pin, and the
# router's patches of the pin nets near the edge join the pins (abstract_pins.py, from the DEF).
SLICE_FINAL       := $(BUILD_DIR)/rseq_slice/final.odb
SLICE_VIEW_SOURCE ?= $(if $(wildcard $(SLICE_FINAL)),$(SLICE_FINAL),$(BUILD_DIR)/rseq_slice/placed.odb)
SLICE_VIEW_SPEF   := $(if $(filter $(SLICE_FINAL),$(SLICE_VIEW_SOURCE)),$(BUILD_DIR)/rseq_slice/final.spef)
SLICE_VIEW_DEF    := $(if $(filter $(SLICE_FINAL),$(SLICE_VIEW_SOURCE)),$(BUILD_DIR)/rseq_slice/final.def)

$(BUILD_DIR)/rseq_slice/views.stamp: $(SLICE_VIEW_SOURCE) FORCE
	@STAMP_VARS='$(SLICE_VIEW_SOURCE)' $(STAMP) $@ $(SLICE_VIEW_SOURCE) $(SLICE_VIEW_SPEF) $(SCRIPTS)/views.tcl \
	  $(SCRIPTS)/rc.tcl $(SCRIPTS)/abstract_pins.py $(SLICE_VIEW_DEF) $(rseq_slice_SDC)

$(BUILD_DIR)/rseq_slice/rseq_slice.lef $(BUILD_DIR)/rseq_slice/rseq_slice_slow.lib $(BUILD_DIR)/rseq_slice/rseq_slice_typical.lib \
  $(BUILD_DIR)/rseq_slice/rseq_slice_fast.lib &: $(BUILD_DIR)/rseq_slice/views.stamp
	$(call LEVEL_ENV,rseq_slice) VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_SPEF=$(SLICE_VIEW_SPEF) VIEW_CORNER=slow \
	  $(OPENROAD) -log $(BUILD_DIR)/rseq_slice/views_slow.log $(SCRIPTS)/views.tcl
	$(call LEVEL_ENV,rseq_slice) VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_SPEF=$(SLICE_VIEW_SPEF) VIEW_CORNER=typical \
	  $(OPENROAD) -log $(BUILD_DIR)/rseq_slice/views_typical.log $(SCRIPTS)/views.tcl
	$(call LEVEL_ENV,rseq_slice) VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_SPEF=$(SLICE_VIEW_SPEF) VIEW_CORNER=fast \
	  $(OPENROAD) -log $(BUILD_DIR)/rseq_slice/views_fast.log $(SCRIPTS)/views.tcl
	python3 $(SCRIPTS)/abstract_pins.py $(BUILD_DIR)/rseq_slice/rseq_slice.lef $(SLICE_VIEW_DEF)

rseq_slice-views: $(BUILD_DIR)/rseq_slice/rseq_slice.lef

# FLOORPLAN CHECK
# The bad case must fail the check, so the target succeeds only when the check rejects it.
check-floorplan-bad:
	@if $(call LEVEL_ENV,rseq_slice) $(OPENROAD_PY) $(SCRIPTS)/check_floorplan.py tests/cases/floorplan_bad/rseq_slice.def; then \
	  echo "check_floorplan.py accepted the bad case"; exit 1; \
	else \
	  echo "check_floorplan.py rejected the bad case, as it must"; \
	fi

# The top's bad case edits its placed database in memory, and each edit must fail its own item
FLOORPLAN_TOP_BAD_ITEMS := "slice orientations" "channel between" "spine between" "plane pins" "VOQ macros"

rseq_top-check-floorplan-bad: $(BUILD_DIR)/rseq_top/placed.odb
	@log=$(BUILD_DIR)/rseq_top/check_floorplan_bad.log; \
	if $(call LEVEL_ENV,rseq_top) FLOORPLAN_PATCH=tests/cases/floorplan_top_bad/edit.py \
	  $(OPENROAD_PY) $(SCRIPTS)/check_floorplan.py $< > $$log 2>&1; then \
	  echo "check_floorplan.py accepted the top's bad case"; exit 1; \
	fi; \
	for item in $(FLOORPLAN_TOP_BAD_ITEMS); do \
	  grep "^FAIL  $$item" $$log || { echo "check_floorplan.py did not fail $$item in the top's bad case, see $$log"; exit 1; }; \
	done; \
	echo "check_floorplan.py rejected the top's bad case, as it must"

# CONTINUOUS INTEGRATION
# The slice through global placement, with its chains stitched, checked in both modes for
# unconstrained endpoints, names that match nothing, illegal macros and unconnected supplies.
# With scan enable held at 1, OpenSTA passes no clock edge through the clock gates and leaves
# their registers unclocked, so shift mode is held only to names that match.
CI_DB := $(BUILD_DIR)/rseq_slice/place_global.odb

ci-flow: $(CI_DB)
	$(call LEVEL_ENV,rseq_slice) CHECK_DB=$(CI_DB) \
	  $(OPENROAD) -log $(BUILD_DIR)/rseq_slice/ci_checks_func.log $(SCRIPTS)/ci_checks.tcl
	$(call LEVEL_ENV,rseq_slice) CHECK_DB=$(CI_DB) SDC_FILE=$(rseq_slice_SDC_SHIFT) CHECK_ENDPOINTS=0 \
	  $(OPENROAD) -log $(BUILD_DIR)/rseq_slice/ci_checks_shift.log $(SCRIPTS)/ci_checks.tcl

# Each bad case must fail its own check, so its target succeeds only when that check rejects it
CI_BAD_CASES := unconstrained unmatched macro supply

ci-flow-bad-unconstrained: CASE_ENV = SDC_FILE=tests/cases/ci_unconstrained/rseq_slice_func.sdc
ci-flow-bad-unmatched: CASE_ENV = SDC_FILE=tests/cases/ci_unmatched/rseq_slice_func.sdc
ci-flow-bad-macro: CASE_ENV = CHECK_PATCH=tests/cases/ci_macro/overlap.tcl
ci-flow-bad-supply: CASE_ENV = CHECK_PATCH=tests/cases/ci_supply/disconnect.tcl

$(addprefix ci-flow-bad-,$(CI_BAD_CASES)): ci-flow-bad-%: $(CI_DB)
	@log=$(BUILD_DIR)/rseq_slice/ci_bad_$*.log; \
	if $(call LEVEL_ENV,rseq_slice) CHECK_DB=$(CI_DB) $(CASE_ENV) \
	  $(OPENROAD) -log $$log $(SCRIPTS)/ci_checks.tcl > /dev/null; then \
	  echo "ci_checks.tcl accepted the $* case"; exit 1; \
	fi; \
	if ! grep "^FAIL $*:" $$log; then \
	  echo "ci_checks.tcl rejected the $* case for another reason"; exit 1; \
	fi; \
	echo "ci_checks.tcl rejected the $* case, as it must"

ci-flow-bad: $(addprefix ci-flow-bad-,$(CI_BAD_CASES))

ci-floorplan-checks: check-floorplan-bad ci-flow-bad

.PHONY: kit rseq_slice-views check-floorplan-bad rseq_top-check-floorplan-bad ci-flow ci-flow-bad ci-floorplan-checks $(addprefix ci-flow-bad-,$(CI_BAD_CASES))
