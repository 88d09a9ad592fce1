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

# Timing models, each in a session with its own corner alone
$(PART)/stamps/views: $(PART)/6_final.odb $(PART)/6_final_rcx.spef FORCE
	@$(STAMP) $@ $(PART)/6_final.odb $(PART)/6_final_rcx.spef constraints/tns_part/views.sdc \
	  constraints/tns_part/common.tcl flow/tns_part/views.tcl flow/common/libraries_corner.tcl VT="$(ASAP7_USE_VT)"

$(PART)/tns_part_%.lib: $(PART)/stamps/views
	DB=$(PART)/6_final.odb SPEF=$(PART)/6_final_rcx.spef VIEW=$* OUT=$@.tmp \
	  $(RUN) 6_view_$* $(PART)/logs/6_view_$*.log $(OPENROAD) flow/tns_part/views.tcl
	mv $@.tmp $@

# Abstract of the routed partition. The placed one, written by placement, only starts the top.
$(PART)/stamps/abstract: $(PART)/6_final.odb FORCE
	@$(STAMP) $@ $(PART)/6_final.odb flow/tns_part/views.tcl

$(PART)/tns_part.lef: $(PART)/stamps/abstract
	DB=$(PART)/6_final.odb VIEW=abstract OUT=$@.tmp \
	  $(RUN) 6_abstract $(PART)/logs/6_abstract.log $(OPENROAD) flow/tns_part/views.tcl
	mv $@.tmp $@

# The three models against each other
$(PART)/reports/views_check.txt: $(PART_VIEWS) flow/tns_part/views.tcl
	mkdir -p $(PART)/reports
	VIEW=check VIEWS="$(PART_VIEWS)" OUT=$@.tmp \
	  $(RUN) 6_views_check $(PART)/logs/6_views_check.log $(OPENROAD) flow/tns_part/views.tcl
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

$(TOP)/stamps/views: $(TOP)/6_final.odb $(TOP)/6_final_rcx.spef $(PART_VIEWS) FORCE
	@$(STAMP) $@ $(TOP)/6_final.odb $(TOP)/6_final_rcx.spef $(PART_VIEWS) constraints/tns_top/views.sdc \
	  constraints/tns_top/common.tcl flow/tns_top/views.tcl flow/common/libraries_corner.tcl VT="$(ASAP7_USE_VT)"

$(TOP)/tns_top_%.lib: $(TOP)/stamps/views
	DB=$(TOP)/6_final.odb SPEF=$(TOP)/6_final_rcx.spef PART_LIB=$(PART)/tns_part_$*.lib VIEW=$* OUT=$@.tmp \
	  $(RUN) 6_view_$* $(TOP)/logs/6_view_$*.log $(OPENROAD) flow/tns_top/views.tcl
	mv $@.tmp $@

$(TOP)/stamps/abstract: $(TOP)/6_final.odb FORCE
	@$(STAMP) $@ $(TOP)/6_final.odb flow/tns_top/views.tcl

$(TOP)/tns_top.lef: $(TOP)/stamps/abstract
	DB=$(TOP)/6_final.odb VIEW=abstract OUT=$@.tmp \
	  $(RUN) 6_abstract $(TOP)/logs/6_abstract.log $(OPENROAD) flow/tns_top/views.tcl
	mv $@.tmp $@
