# Hand-off set for chip integration, from the final databases of the levels PART and TOP
# A level whose flow scripts changed since its run is remade first. Mark its final files old
# with make's -o to hand it off as it stands.

HANDOFF ?= build/handoff
HANDOFF_CHECKS ?= build/checks/handoff
PART_MODES := func shift capture bist
TOP_MODES := func shift capture bist tap

.PHONY: handoff handoff-set handoff-views handoff-bad-inputs

handoff: $(HANDOFF)/MANIFEST.tsv handoff-views $(PART)/reports/views_check.txt
	python3 scripts/handoff_check.py $(HANDOFF)/MANIFEST.tsv

# Views of one level. HANDOFF_LEVEL(DESIGN, BUILD, modes, extra inputs of its constraints'
# session, extra environment of that session)
define HANDOFF_LEVEL
$(1)_HANDOFF := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(3),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

$(HANDOFF)/$(1)/$(1).lef: $(2)/$(1).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(2)/$(1)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(2)/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

# Each corner in a session of its own, as sign-off extracts
$(HANDOFF)/$(1)/$(1)_%.spef: $(2)/6_final.odb scripts/handoff_extract.tcl
	mkdir -p $$(@D)
	DB=$(2)/6_final.odb CORNER=$$* SPEF=$$@.tmp \
	  $$(RUN) handoff_spef_$$* $(2)/logs/handoff_spef_$$*.log $$(OPENROAD) scripts/handoff_extract.tcl
	mv $$@.tmp $$@

# Plain SDC of each mode, as read on the final database at the slow and fast corners
$(HANDOFF)/$(1)/$(1)_%.sdc: $(2)/6_final.odb $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1)_fast.spef \
    constraints/$(1)/%.sdc constraints/$(1)/common.tcl scripts/handoff_sdc.tcl $(4)
	DESIGN=$(1) MODE=$$* DB=$(2)/6_final.odb SPEF_SLOW=$(HANDOFF)/$(1)/$(1)_slow.spef \
	  SPEF_FAST=$(HANDOFF)/$(1)/$(1)_fast.spef $(5) OUT=$$@.tmp \
	  $$(RUN) handoff_sdc_$$* $(2)/logs/handoff_sdc_$$*.log $$(OPENROAD) scripts/handoff_sdc.tcl
	mv $$@.tmp $$@
endef

$(eval $(call HANDOFF_LEVEL,tns_part,$(PART),$(PART_MODES),,))
$(eval $(call HANDOFF_LEVEL,tns_top,$(TOP),$(TOP_MODES),$$(PART)/tns_part_slow.lib $$(PART)/tns_part_fast.lib,\
  PART_LIB_SLOW=$$(PART)/tns_part_slow.lib PART_LIB_FAST=$$(PART)/tns_part_fast.lib))

$(HANDOFF)/tns_part/tns_part.gds: $(PART)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# The top's layout alone, the partition an empty cell, then the partition's own GDS merged
# into that cell. The flow's top GDS reads both files into one layout, which draws every
# standard cell and via that they share twice.
$(TOP)/6_final_alone.gds: $(TOP)/6_final.def $(PART)/tns_part.lef flow/common/stream_gds.py
	$(RUN) handoff_gds_alone $(TOP)/logs/handoff_gds_alone.log klayout -zz -rd design=tns_top \
	  -rd def_file=$(TOP)/6_final.def -rd gds_file=$@.tmp -rd lef_files="$(TOP_LEFS)" \
	  -rd cell_gds="$(CELL_GDS)" -rd allow_empty="fakeram_.*|tns_part" -r flow/common/stream_gds.py
	mv $@.tmp $@

$(HANDOFF)/tns_top/tns_top.gds: $(TOP)/6_final_alone.gds $(PART)/6_final.gds $(PART)/tns_part.lef scripts/merge_gds.py
	mkdir -p $(@D)
	$(RUN) handoff_gds $(TOP)/logs/handoff_gds.log klayout -zz -rd top_gds=$(TOP)/6_final_alone.gds \
	  -rd block_gds=$(PART)/6_final.gds -rd block=tns_part -rd block_lef=$(PART)/tns_part.lef \
	  -rd allow_empty="fakeram_.*" -rd out_gds=$@.tmp -r scripts/merge_gds.py
	mv $@.tmp $@

handoff-set: $(tns_part_HANDOFF) $(tns_top_HANDOFF)

# Rewritten on every run, since the commit and the stamps it records are not files of the set
$(HANDOFF)/MANIFEST.tsv: $(tns_part_HANDOFF) $(tns_top_HANDOFF) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --set $(HANDOFF) --part $(PART) --top $(TOP) --out $@.tmp
	mv $@.tmp $@

# Each timing model against its own level's netlist and parasitics, one corner a session. A
# model may be off by 5 ps at most, which stays inside the 8 ps hold uncertainty above it.
VIEWS_TOLERANCE_PS ?= 5
VIEWS_LOAD_FF ?= 4
PART_VIEWS_INPUTS ?= req_valid req_key[31] res_credit bist_start
PART_VIEWS_OUTPUTS ?= req_credit res_valid res_key[0] bist_done
TOP_VIEWS_INPUTS ?= in_valid in_data[0] in_data[511] out_ready
TOP_VIEWS_OUTPUTS ?= in_ready out_valid out_data[0] out_data[79]

# VIEWS_CHECK(DESIGN, BUILD, inputs, outputs, extra environment). VIEWS_MODEL_<corner> names
# another corner's model to time instead (tests/cases/handoff_swapped_corners.mk).
define VIEWS_CHECK
$(HANDOFF_CHECKS)/$(1)_%.txt: $(HANDOFF)/$(1)/$(1)_%.lib $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_%.spef \
    $(HANDOFF)/$(1)/$(1)_slow.lib $(HANDOFF)/$(1)/$(1)_fast.lib constraints/$(1)/views.sdc flow/common/views_check.tcl
	mkdir -p $$(@D)
	DESIGN=$(1) CORNER=$$* MODEL=$(HANDOFF)/$(1)/$(1)_$$(or $$(VIEWS_MODEL_$$*),$$*).lib \
	  NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_$$*.spef INPUTS="$(3)" OUTPUTS="$(4)" \
	  LOAD_FF=$$(VIEWS_LOAD_FF) TOLERANCE_PS=$$(VIEWS_TOLERANCE_PS) $(5) OUT=$$@.tmp \
	  $$(RUN) handoff_views_$$* $(2)/logs/handoff_views_$$*.log sta -no_splash -threads $$(NUM_CORES) \
	  -exit flow/common/views_check.tcl
	mv $$@.tmp $$@
endef

$(eval $(call VIEWS_CHECK,tns_part,$(PART),$(PART_VIEWS_INPUTS),$(PART_VIEWS_OUTPUTS),))
$(eval $(call VIEWS_CHECK,tns_top,$(TOP),$(TOP_VIEWS_INPUTS),$(TOP_VIEWS_OUTPUTS),\
  PART_LIB=$$(PART)/tns_part_$$*.lib))

handoff-views: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECKS)/tns_part_$(corner).txt \
  $(HANDOFF_CHECKS)/tns_top_$(corner).txt)

# Bad inputs, each of which must fail for its own reason: a damaged set, and an abstract
# narrower than the partition's layout. The models' check on swapped corners is run as
# make -f tests/cases/handoff_swapped_corners.mk -f Makefile handoff-views.
handoff-bad-inputs: $(TOP)/6_final_alone.gds $(PART)/6_final.gds
	mkdir -p $(HANDOFF_CHECKS)
	! python3 scripts/handoff_check.py tests/cases/handoff_damaged/MANIFEST.tsv > $(HANDOFF_CHECKS)/damaged.txt
	cat $(HANDOFF_CHECKS)/damaged.txt
	grep -q "FAIL tns_part/tns_part.v: empty" $(HANDOFF_CHECKS)/damaged.txt
	grep -q "FAIL tns_part/tns_part.gds: missing" $(HANDOFF_CHECKS)/damaged.txt
	! klayout -zz -rd top_gds=$(TOP)/6_final_alone.gds -rd block_gds=$(PART)/6_final.gds -rd block=tns_part \
	  -rd block_lef=tests/cases/tns_part_narrow.lef -rd allow_empty="fakeram_.*" \
	  -rd out_gds=$(HANDOFF_CHECKS)/narrow.gds -r scripts/merge_gds.py > $(HANDOFF_CHECKS)/narrow.txt
	cat $(HANDOFF_CHECKS)/narrow.txt
	grep -q "leaves its abstract" $(HANDOFF_CHECKS)/narrow.txt
