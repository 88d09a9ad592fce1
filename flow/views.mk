# Partition views for the top, extraction of the final databases, and flat timing of the chip

VIEW_CORNERS := slow typical fast
PART_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(PART)/tns_part_$(corner).lib)
FLAT_MODES ?= func shift capture bist tap
FLAT_CORNERS ?= slow fast

.PHONY: views-part flat-timing

views-part: $(PART_VIEWS) $(PART)/tns_part.lef $(PART)/reports/views_check.txt

# Extracted parasitics and netlist of each final database
$(PART)/stamps/extract: $(PART)/6_final.odb FORCE
	@$(STAMP) $@ $(PART)/6_final.odb flow/common/extract.tcl $(SETUP_TCL)

$(PART)/6_final.v $(PART)/6_final_rcx.spef &: $(PART)/stamps/extract
	DB=$(PART)/6_final.odb NETLIST=$(PART)/6_final.v SPEF=$(PART)/6_final_rcx.spef \
	  $(RUN) 6_extract $(PART)/logs/6_extract.log $(OPENROAD) flow/common/extract.tcl

$(TOP)/stamps/extract: $(TOP)/6_final.odb FORCE
	@$(STAMP) $@ $(TOP)/6_final.odb flow/common/extract.tcl $(SETUP_TCL)

$(TOP)/6_final.v $(TOP)/6_final_rcx.spef &: $(TOP)/stamps/extract
	DB=$(TOP)/6_final.odb NETLIST=$(TOP)/6_final.v SPEF=$(TOP)/6_final_rcx.spef \
	  $(RUN) 6_extract $(TOP)/logs/6_extract.log $(OPENROAD) flow/common/extract.tcl

# Timing models, each in a session with its own corner alone, and the abstract of the routed
# level (flow/common/views.tcl). LEVEL_VIEWS(DESIGN, BUILD, extra inputs, extra environment).
# The partition's placed abstract, written by placement, only starts the top.
define LEVEL_VIEWS
$(2)/stamps/views: $(2)/6_final.odb $(2)/6_final_rcx.spef $(3) FORCE
	@$$(STAMP) $$@ $(2)/6_final.odb $(2)/6_final_rcx.spef $(3) constraints/$(1)/views.sdc \
	  constraints/$(1)/common.tcl flow/common/views.tcl flow/common/libraries_corner.tcl VT="$$(ASAP7_USE_VT)"

$(2)/$(1)_%.lib: $(2)/stamps/views
	DESIGN=$(1) DB=$(2)/6_final.odb SPEF=$(2)/6_final_rcx.spef $(4) VIEW=$$* OUT=$$@.tmp \
	  $$(RUN) 6_view_$$* $(2)/logs/6_view_$$*.log $$(OPENROAD) flow/common/views.tcl
	mv $$@.tmp $$@

$(2)/stamps/abstract: $(2)/6_final.odb FORCE
	@$$(STAMP) $$@ $(2)/6_final.odb flow/common/views.tcl flow/common/abstract.tcl flow/common/abstract_m6.py

$(2)/$(1).lef: $(2)/stamps/abstract
	DESIGN=$(1) DB=$(2)/6_final.odb VIEW=abstract OUT=$$@.tmp \
	  $$(RUN) 6_abstract $(2)/logs/6_abstract.log $$(OPENROAD) flow/common/views.tcl
	mv $$@.tmp $$@
endef

$(eval $(call LEVEL_VIEWS,tns_part,$(PART),,))

# The three models against each other
$(PART)/reports/views_check.txt: $(PART_VIEWS) flow/tns_part/views_check.tcl
	mkdir -p $(PART)/reports
	VIEWS="$(PART_VIEWS)" OUT=$@.tmp \
	  $(RUN) 6_views_check $(PART)/logs/6_views_check.log $(OPENROAD) flow/tns_part/views_check.tcl
	mv $@.tmp $@

# Flat timing: the top's and the partition's netlists and parasitics, every mode at every corner
flat-timing: $(TOP)/6_final.v $(TOP)/6_final_rcx.spef $(PART)/6_final.v $(PART)/6_final_rcx.spef
	MODES="$(FLAT_MODES)" CORNERS="$(FLAT_CORNERS)" THREADS=$(NUM_CORES) \
	  scripts/flat_timing.sh $(TOP)/flat $^

# Views of the top for chip integration: a timing model for each corner, each in its own
# session with the partition's model of that corner, and the abstract
TOP_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(TOP)/tns_top_$(corner).lib)

.PHONY: views-top
views-top: $(TOP_VIEWS) $(TOP)/tns_top.lef

# with the partition's model of the same corner
$(eval $(call LEVEL_VIEWS,tns_top,$(TOP),$$(PART_VIEWS),PART_LIB=$(PART)/tns_part_$$*.lib))
