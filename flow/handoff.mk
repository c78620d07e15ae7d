# HAND-OFF
# The views of both revisions of both levels, collected from databases that already exist. Each
# source folder holds a level's final.gds, final.v, final_pg.v and final.spef, and the slice's
# folders its LEF and Liberty too. Any of them can point at another build's folder.
HANDOFF_DIR       := $(BUILD_DIR)/handoff
HANDOFF_SLICE_A0  ?= $(BUILD_DIR)/rseq_slice
HANDOFF_SLICE_B0  ?= $(BUILD_DIR)/rseq_slice/b0
HANDOFF_TOP_A0    ?= $(BUILD_DIR)/rseq_top
HANDOFF_TOP_B0    ?= $(BUILD_DIR)/rseq_top/b0
HANDOFF_PARTS     ?= a0/rseq_slice a0/rseq_top b0/rseq_slice b0/rseq_top
HANDOFF_CHECK     := $(SCRIPTS)/handoff_check.py
CORNERS           := slow typical fast

handoff_source_rseq_slice = $(HANDOFF_SLICE_$(1))
handoff_source_rseq_top   = $(HANDOFF_TOP_$(1))
handoff_sdc_a0            = flow/sdc/$(1)_$(2).sdc
handoff_sdc_b0            = flow/sdc/$(1)_b0_$(2).sdc

# TOP VIEWS
# The top's abstract and its Liberty at each corner, one OpenROAD session a corner, timed on the
# top's SPEF with the slices' Liberty of the same revision and corner. They are written here and
# never into the source folder, which may belong to another build.
define handoff_top_views
TOP_VIEWS_$(2) := $(BUILD_DIR)/top_views/$(1)
TOP_VIEWS_ENV_$(2) = $$(call LEVEL_ENV,rseq_top) SIGNOFF_MODE=func VIEW_DIR=$$(TOP_VIEWS_$(2)) \
  VIEW_SOURCE=$$(HANDOFF_TOP_$(2))/final.odb VIEW_SPEF=$$(HANDOFF_TOP_$(2))/final.spef \
  SLICE_VIEWS=$$(HANDOFF_SLICE_$(2)) SDC_FILE=$$(call handoff_sdc_$(1),rseq_top,func)

$$(TOP_VIEWS_$(2))/views.stamp: FORCE
	@STAMP_VARS='$$(TOP_VIEWS_ENV_$(2))' $(STAMP) $$@ $$(HANDOFF_TOP_$(2))/final.odb $$(HANDOFF_TOP_$(2))/final.spef \
	  $$(foreach corner,$(CORNERS),$$(HANDOFF_SLICE_$(2))/rseq_slice_$$(corner).lib) \
	  $$(call handoff_sdc_$(1),rseq_top,func) $(SCRIPTS)/views_top.tcl $(SCRIPTS)/rc.tcl

$$(TOP_VIEWS_$(2))/rseq_top.lef $$(foreach corner,$(CORNERS),$$(TOP_VIEWS_$(2))/rseq_top_$$(corner).lib) &: \
  $$(TOP_VIEWS_$(2))/views.stamp | $(KIT_LIBS)
	for corner in $(CORNERS); do \
	  $$(TOP_VIEWS_ENV_$(2)) VIEW_CORNER=$$$$corner \
	    $(OPENROAD) -log $$(TOP_VIEWS_$(2))/views_$$$$corner.log $(SCRIPTS)/views_top.tcl || exit 1; \
	done

rseq_top-views-$(1): $$(TOP_VIEWS_$(2))/rseq_top.lef

.PHONY: rseq_top-views-$(1)
endef

$(eval $(call handoff_top_views,a0,A0))
$(eval $(call handoff_top_views,b0,B0))

handoff_views_rseq_slice = $(HANDOFF_SLICE_$(1))
handoff_views_rseq_top   = $(TOP_VIEWS_$(1))

# COLLECTION
# One SPEF serves every corner, since the kit has one set of extraction rules: the typical and
# fast files are links to the slow one. The SDC of each mode is the revision's own.
define handoff_collect
HANDOFF_OUT_$(1)_$(3) := $(HANDOFF_DIR)/$(1)/$(3)

handoff-collect-$(1)-$(3): $(if $(filter rseq_top,$(3)),$$(TOP_VIEWS_$(2))/rseq_top.lef)
	rm -rf $$(HANDOFF_OUT_$(1)_$(3))
	mkdir -p $$(HANDOFF_OUT_$(1)_$(3))
	cp $$(call handoff_source_$(3),$(2))/final.gds $$(HANDOFF_OUT_$(1)_$(3))/$(3).gds
	cp $$(call handoff_source_$(3),$(2))/final.v $$(HANDOFF_OUT_$(1)_$(3))/$(3).v
	cp $$(call handoff_source_$(3),$(2))/final_pg.v $$(HANDOFF_OUT_$(1)_$(3))/$(3)_pg.v
	cp $$(call handoff_source_$(3),$(2))/final.spef $$(HANDOFF_OUT_$(1)_$(3))/$(3)_slow.spef
	ln -s $(3)_slow.spef $$(HANDOFF_OUT_$(1)_$(3))/$(3)_typical.spef
	ln -s $(3)_slow.spef $$(HANDOFF_OUT_$(1)_$(3))/$(3)_fast.spef
	cp $$(call handoff_views_$(3),$(2))/$(3).lef $$(HANDOFF_OUT_$(1)_$(3))/
	for corner in $(CORNERS); do \
	  cp $$(call handoff_views_$(3),$(2))/$(3)_$$$$corner.lib $$(HANDOFF_OUT_$(1)_$(3))/ || exit 1; \
	done
	for mode in func shift; do \
	  cp $$(call handoff_sdc_$(1),$(3),$$$$mode) $$(HANDOFF_OUT_$(1)_$(3))/$(3)_$$$$mode.sdc || exit 1; \
	done

.PHONY: handoff-collect-$(1)-$(3)
endef

$(foreach level,rseq_slice rseq_top,$(eval $(call handoff_collect,a0,A0,$(level))))
$(foreach level,rseq_slice rseq_top,$(eval $(call handoff_collect,b0,B0,$(level))))

handoff-collect:
	for part in $(HANDOFF_PARTS); do $(MAKE) handoff-collect-$${part/\//-} || exit 1; done
	$(MAKE) handoff-check

# Both revisions of both levels from this checkout, then the collection
handoff:
	$(MAKE) rseq_slice-gds
	$(MAKE) rseq_slice-views SLICE_VIEW_SOURCE=$(SLICE_FINAL)
	$(MAKE) rseq_top-gds SLICE_VIEW_SOURCE=$(SLICE_FINAL)
	$(MAKE) rseq_slice-b0 rseq_slice-b0-views
	$(MAKE) rseq_top-b0
	$(MAKE) handoff-collect

# CHECK
# Every file present and not empty, each view naming its level, the Liberty's corner by its
# header and by its clock-to-output against the other corners, and the SDC of its revision
handoff-check:
	python3 $(HANDOFF_CHECK) $(HANDOFF_DIR) $(HANDOFF_PARTS)

# Each bad case changes one file of the collected A0 slice, in a folder of links to the rest,
# and must fail its own item. slow_as_fast is the slow Liberty relabelled as the fast one, the
# view that several corners in one session would give.
HANDOFF_BAD_CASES := missing empty wrong_cell slow_as_fast
HANDOFF_BAD       := $(BUILD_DIR)/handoff_bad
HANDOFF_GOOD      := $(HANDOFF_DIR)/a0/rseq_slice

handoff-check-bad-missing: CASE_EDIT = rm $$folder/rseq_slice_fast.spef
handoff-check-bad-missing: CASE_FAIL = rseq_slice_fast.spef: missing
handoff-check-bad-empty: CASE_EDIT = rm $$folder/rseq_slice.v && touch $$folder/rseq_slice.v
handoff-check-bad-empty: CASE_FAIL = rseq_slice.v: empty
handoff-check-bad-wrong_cell: CASE_EDIT = rm $$folder/rseq_slice.lef && \
  sed 's/rseq_slice/rseq_top/' $(HANDOFF_GOOD)/rseq_slice.lef > $$folder/rseq_slice.lef
handoff-check-bad-wrong_cell: CASE_FAIL = rseq_slice.lef: no MACRO rseq_slice
handoff-check-bad-slow_as_fast: CASE_EDIT = rm $$folder/rseq_slice_fast.lib && \
  sed -f tests/cases/handoff_slow_as_fast/relabel.sed $(HANDOFF_GOOD)/rseq_slice_slow.lib > $$folder/rseq_slice_fast.lib
handoff-check-bad-slow_as_fast: CASE_FAIL = rseq_slice_fast.lib: clock-to-output

$(addprefix handoff-check-bad-,$(HANDOFF_BAD_CASES)): handoff-check-bad-%:
	@folder=$(HANDOFF_BAD)/$*/a0/rseq_slice; \
	rm -rf $(HANDOFF_BAD)/$*; mkdir -p $$folder; \
	for file in $(HANDOFF_GOOD)/*; do ln -s $$(realpath $$file) $$folder/$$(basename $$file); done; \
	$(CASE_EDIT); \
	log=$(HANDOFF_BAD)/$*.log; \
	if python3 $(HANDOFF_CHECK) $(HANDOFF_BAD)/$* a0/rseq_slice > $$log 2>&1; then \
	  echo "handoff_check.py accepted the $* case"; exit 1; \
	fi; \
	grep "^FAIL handoff: .*$(CASE_FAIL)" $$log || { echo "handoff_check.py failed the $* case for another reason, see $$log"; exit 1; }; \
	echo "handoff_check.py rejected the $* case, as it must"

handoff-check-bad: $(addprefix handoff-check-bad-,$(HANDOFF_BAD_CASES))

.PHONY: handoff handoff-collect handoff-check handoff-check-bad $(addprefix handoff-check-bad-,$(HANDOFF_BAD_CASES))
