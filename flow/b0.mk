# B0 REVISION
# B0 is an ECO on each level's routed A0 database, which the A0 flow above still builds unchanged.
# The A0 database is named only inside the stamp, so make never rebuilds A0 for B0: a new A0
# database changes the stamp and B0 runs again on it.
B0_SDC_SCRIPT := $(SCRIPTS)/b0_sdc.py

rseq_slice_B0_VIEWS :=
rseq_top_B0_VIEWS   := $(BUILD_DIR)/rseq_slice/b0/rseq_slice.lef $(BUILD_DIR)/rseq_slice/b0/rseq_slice_slow.lib \
                       $(BUILD_DIR)/rseq_slice/b0/rseq_slice_fast.lib

# HARDENED BLOCKS
# A level with hardened blocks first takes their B0 abstracts in place of A0's and routes the nets
# at changed pin shapes again globally (round 0). The first round routes them in detail.
rseq_slice_B0_ABSTRACTS :=
rseq_top_B0_ABSTRACTS   := $(BUILD_DIR)/rseq_slice/b0/rseq_slice.lef

# REPAIR SETTINGS
# The slice's margins (97 ps slew target, 5% slew margin, 10 ps hold margin, hold flavours) took
# about 3,960 changes at the top before its setup repair, against 2,059 allowed (3% of 68,641).
# The top repairs close to the limits instead, and leaves hold to buffers: its hold misses come
# from the frozen tree's skew, and 1,039 slower flavours on its hold paths left the worst as it was.
# The top also routes again the data nets of cells within a micron of a changed cell (see b0_eco.tcl),
# which cost its egress ready paths about 17 ps of setup once routed, so it repairs setup to 15 ps
# before the route. Its four nets of about 200 um past a slice keep A0's cells and take wires of
# three widths (see b0_eco.tcl).
# The slice also routes again the data nets of cells within a micron of a changed cell: on the
# rebuilt A0 slice of 2026-12-26 its first route kept 2,401 markers between kept wires and new
# cells through 64 passes, and the whole reroute that followed cost 57 ps of setup and left 5 pins
# over 100 ps.
rseq_slice_B0_SETTINGS := B0_OPEN_REACH=1.0
rseq_top_B0_SETTINGS   := B0_SLEW_TARGET=99 B0_SLEW_MARGIN=1 B0_HOLD_MARGIN=3 B0_HOLD_FLAVOURS=0 \
                         B0_OPEN_REACH=1.0 B0_HOP_SPAN=150 B0_HOP_WIDTH=3 B0_SETUP_MARGIN=15

# ROUNDS
# Each of the top's detailed routes takes about 25 minutes and 21 GB. On run 17 its first round
# changed 1,274 instances against 2,145 and left 115 data pins over 100 ps on the routed
# extraction; a second round there added 89 buffers, resized 7 cells and moved 2, and left 18
# pins over 100 ps before its route. The top therefore runs two rounds. The flavour step then
# mends on the routed extraction what it can without new cells.
# The rebuilt slice's second round (5ebf3cf) repaired the 63 pins that its first round's route
# left, but its own new nets came out of the detailed route with detours: a BUFx4 that
# repair_design put beside its driver reached loads 31 to 36 um west through 156 um of wire
# around the crowded south-west of the slice, at 211.5 ps. A third round repaired those on the
# second round's routed extraction and left 2 pins over (157.6 ps), loads of a BUFx6f of its own
# whose 65 um net was routed over 118 um; each round left fewer (63, 8, 2 pins once routed), so
# the slice runs four.
rseq_slice_B0_ROUNDS := 4
rseq_top_B0_ROUNDS   := 2

# SDC
# The B0 constraints are A0's with the B0 hold uncertainty and data transition, generated and committed
B0_SDC_FILES := $(foreach level,rseq_slice rseq_top,$(foreach mode,func shift,flow/sdc/$(level)_b0_$(mode).sdc))

b0-sdc:
	for level in rseq_slice rseq_top; do for mode in func shift; do \
	  python3 $(B0_SDC_SCRIPT) flow/sdc/$${level}_$${mode}.sdc flow/sdc/$${level}_b0_$${mode}.sdc || exit 1; \
	done; done

# The committed B0 constraints must equal the generator's output and carry the B0 figures, which
# the sign-off limits cannot hold. In the bad case A0's constraints are checked and must fail.
b0-sdc-check:
	python3 $(B0_SDC_SCRIPT) --check $(B0_SDC_FILES)
	@mkdir -p $(BUILD_DIR)/b0_sdc
	for level in rseq_slice rseq_top; do for mode in func shift; do \
	  python3 $(B0_SDC_SCRIPT) flow/sdc/$${level}_$${mode}.sdc $(BUILD_DIR)/b0_sdc/$${level}_b0_$${mode}.sdc > /dev/null || exit 1; \
	  cmp flow/sdc/$${level}_b0_$${mode}.sdc $(BUILD_DIR)/b0_sdc/$${level}_b0_$${mode}.sdc || exit 1; \
	done; done

b0-sdc-check-bad:
	@if python3 $(B0_SDC_SCRIPT) --check flow/sdc/rseq_slice_func.sdc > $(BUILD_DIR)/b0_sdc_bad.log 2>&1; then \
	  echo "b0_sdc.py accepted A0's constraints"; exit 1; \
	fi; \
	grep "^FAIL b0_sdc:" $(BUILD_DIR)/b0_sdc_bad.log; \
	echo "b0_sdc.py rejected A0's constraints, as it must"

# Round N starts from round N-1's database and its routed SPEF
define b0_round
$$(B0_$(1))/eco_$(2).odb: $$(B0_$(1))/eco_$(3).odb
	$$(B0_ENV_$(1)) B0_ROUND=$(2) B0_START_DB=$$(B0_$(1))/eco_$(3).odb B0_START_SPEF=$$(B0_$(1))/eco_$(3).spef \
	  $(OPENROAD) -log $$(B0_$(1))/eco_$(2).log $(SCRIPTS)/b0_eco.tcl
endef

define b0_rules
B0_$(1)       := $(BUILD_DIR)/$(1)/b0
$(1)_B0_START ?= $(BUILD_DIR)/$(1)
$(1)_B0_SDC   := flow/sdc/$(1)_b0_func.sdc
B0_ENV_$(1)    = $$(call LEVEL_ENV,$(1)) LEVEL_DIR=$$(B0_$(1)) SDC_FILE=$$($(1)_B0_SDC) \
  SDC_SHIFT_FILE=flow/sdc/$(1)_b0_shift.sdc VIEWS="$$($(1)_B0_VIEWS)" ROUTE_END_ITER=$$($(1)_ROUTE_END_ITER)$$(if \
  $$($(1)_B0_SETTINGS), $$($(1)_B0_SETTINGS))

$$(B0_$(1))/eco.stamp: $$($(1)_B0_VIEWS) FORCE
	@STAMP_VARS='$$(B0_ENV_$(1)) B0_START=$$($(1)_B0_START)' $(STAMP) $$@ \
	  $$($(1)_B0_START)/final.odb $$($(1)_B0_START)/final.spef $$($(1)_B0_VIEWS) $$($(1)_B0_SDC) \
	  $(SCRIPTS)/kit.tcl $(SCRIPTS)/rc.tcl $(SCRIPTS)/dont_use.tcl $(SCRIPTS)/b0_procs.tcl $(SCRIPTS)/b0_eco.tcl \
	  $(SCRIPTS)/eco_drt.tcl $(SCRIPTS)/extract.tcl $$(if $$($(1)_B0_ABSTRACTS),$(SCRIPTS)/b0_abstract.py $(SCRIPTS)/b0_abstract.tcl)

$$(B0_$(1))/eco_0.odb: $$(B0_$(1))/eco.stamp
	$(OPENROAD_PY) $(SCRIPTS)/b0_abstract.py $$($(1)_B0_START)/final.odb $$(B0_$(1))/eco_0_abstract.odb \
	  $$(B0_$(1))/eco_0_nets.txt $$($(1)_B0_ABSTRACTS) > $$(B0_$(1))/eco_0_abstract.log 2>&1 \
	  || { grep "^b0_abstract\|Error" $$(B0_$(1))/eco_0_abstract.log; exit 1; }
	$$(B0_ENV_$(1)) B0_ABSTRACT_DB=$$(B0_$(1))/eco_0_abstract.odb B0_ABSTRACT_NETS=$$(B0_$(1))/eco_0_nets.txt \
	  $(OPENROAD) -log $$(B0_$(1))/eco_0.log $(SCRIPTS)/b0_abstract.tcl

# The first round starts from A0's database, or from round 0's where the level holds hardened
# blocks, with A0's parasitics in either case. Each later round repairs what the round before
# it left once routed, on its extraction.
$(1)_B0_FIRST_DB = $$(if $$($(1)_B0_ABSTRACTS),$$(B0_$(1))/eco_0.odb,$$($(1)_B0_START)/final.odb)
$(1)_B0_LAST     = $$(B0_$(1))/eco_$$($(1)_B0_ROUNDS)

$$(B0_$(1))/eco_1.odb: $$(B0_$(1))/eco.stamp $$(if $$($(1)_B0_ABSTRACTS),$$(B0_$(1))/eco_0.odb)
	$$(B0_ENV_$(1)) B0_ROUND=1 B0_START_DB=$$($(1)_B0_FIRST_DB) B0_START_SPEF=$$($(1)_B0_START)/final.spef \
	  $(OPENROAD) -log $$(B0_$(1))/eco_1.log $(SCRIPTS)/b0_eco.tcl

$$(foreach round,$$(wordlist 2,$$($(1)_B0_ROUNDS),1 2 3 4 5 6),$$(eval $$(call b0_round,$(1),$$(round),$$(shell expr $$(round) - 1))))

$$(B0_$(1))/flavours.stamp: $$($(1)_B0_LAST).odb FORCE
	@STAMP_VARS='$$(B0_ENV_$(1))' $(STAMP) $$@ $$($(1)_B0_LAST).odb $$($(1)_B0_LAST).spef $$($(1)_B0_SDC) \
	  $(SCRIPTS)/kit.tcl $(SCRIPTS)/rc.tcl $(SCRIPTS)/dont_use.tcl $(SCRIPTS)/b0_procs.tcl $(SCRIPTS)/b0_flavours.tcl

$$(B0_$(1))/eco.odb: $$(B0_$(1))/flavours.stamp
	$$(B0_ENV_$(1)) B0_LAST_DB=$$($(1)_B0_LAST).odb B0_LAST_SPEF=$$($(1)_B0_LAST).spef B0_OUTPUT_DB=$$@ \
	  $(OPENROAD) -log $$(B0_$(1))/flavours.log $(SCRIPTS)/b0_flavours.tcl

$$(B0_$(1))/final.stamp: $$(B0_$(1))/eco.odb FORCE
	@STAMP_VARS='$$(B0_ENV_$(1))' $(STAMP) $$@ $$(B0_$(1))/eco.odb $$($(1)_B0_SDC) \
	  $(SCRIPTS)/kit.tcl $(SCRIPTS)/rc.tcl $(SCRIPTS)/finish.tcl

$$(B0_$(1))/final.odb: $$(B0_$(1))/final.stamp
	$$(B0_ENV_$(1)) $(OPENROAD) -log $$(B0_$(1))/finish.log $(SCRIPTS)/finish.tcl

$$(B0_$(1))/final.gds: $$(B0_$(1))/final.odb $(SCRIPTS)/gds.py \
  $$(foreach block,$$($(1)_HARD_BLOCKS),$(BUILD_DIR)/$$(block)/b0/final.gds)
	$$(B0_ENV_$(1)) $(PYTHON_EXE) $(SCRIPTS)/gds.py $$(B0_$(1))/final.def $$@ \
	  $$(foreach block,$$($(1)_HARD_BLOCKS),$(BUILD_DIR)/$$(block)/b0/final.gds) > $$(B0_$(1))/gds.log 2>&1 \
	  || { tail -20 $$(B0_$(1))/gds.log; rm -f $$@; exit 1; }

# DISTURBANCE
# Added, resized and moved instances of B0 against 3% of the A0 level's. In the bad case every 25th
# cell of the B0 database is moved one site in memory, so the count must fail.
$(1)-b0-disturbance: $$(B0_$(1))/final.odb
	$(OPENROAD_PY) $(SCRIPTS)/b0_disturbance.py $$($(1)_B0_START)/final.odb $$(B0_$(1))/final.odb \
	  > $$(B0_$(1))/disturbance.log 2>&1; status=$$$$?; grep "^b0_disturbance\|^PASS\|^FAIL" $$(B0_$(1))/disturbance.log; exit $$$$status

$(1)-b0-disturbance-bad: $$(B0_$(1))/final.odb
	@log=$$(B0_$(1))/disturbance_bad.log; \
	if B0_PATCH=tests/cases/b0_disturbance_moved/move.py $(OPENROAD_PY) $(SCRIPTS)/b0_disturbance.py \
	  $$($(1)_B0_START)/final.odb $$(B0_$(1))/final.odb > $$$$log 2>&1; then \
	  echo "b0_disturbance.py accepted the moved case"; exit 1; \
	fi; \
	grep "^FAIL b0_disturbance: .* disturbed, over" $$$$log || { echo "b0_disturbance.py failed the moved case for another reason"; exit 1; }; \
	echo "b0_disturbance.py rejected the moved case, as it must"

$(1)-b0-eco: $$(B0_$(1))/eco.odb
$(1)-b0: $$(B0_$(1))/final.gds

.PHONY: $(1)-b0-eco $(1)-b0 $(1)-b0-disturbance $(1)-b0-disturbance-bad
endef

$(eval $(call b0_rules,rseq_slice))
$(eval $(call b0_rules,rseq_top))

# SLICE VIEWS FOR THE B0 TOP
# Written from the B0 slice's final database and SPEF, one session a corner, as for A0
B0_SLICE := $(BUILD_DIR)/rseq_slice/b0

$(B0_SLICE)/views.stamp: $(B0_SLICE)/final.odb FORCE
	@STAMP_VARS='$(B0_ENV_rseq_slice)' $(STAMP) $@ $(B0_SLICE)/final.odb $(B0_SLICE)/final.spef $(SCRIPTS)/views.tcl \
	  $(SCRIPTS)/rc.tcl $(SCRIPTS)/abstract_pins.py $(B0_SLICE)/final.def $(rseq_slice_B0_SDC)

$(B0_SLICE)/rseq_slice.lef $(B0_SLICE)/rseq_slice_slow.lib $(B0_SLICE)/rseq_slice_typical.lib \
  $(B0_SLICE)/rseq_slice_fast.lib &: $(B0_SLICE)/views.stamp
	for corner in slow typical fast; do \
	  $(B0_ENV_rseq_slice) VIEW_SOURCE=$(B0_SLICE)/final.odb VIEW_SPEF=$(B0_SLICE)/final.spef VIEW_CORNER=$$corner \
	    $(OPENROAD) -log $(B0_SLICE)/views_$$corner.log $(SCRIPTS)/views.tcl || exit 1; \
	done
	python3 $(SCRIPTS)/abstract_pins.py $(B0_SLICE)/rseq_slice.lef $(B0_SLICE)/final.def

rseq_slice-b0-views: $(B0_SLICE)/rseq_slice.lef

b0: rseq_slice-b0 rseq_slice-b0-views rseq_top-b0

.PHONY: b0-sdc b0-sdc-check b0-sdc-check-bad rseq_slice-b0-views b0
