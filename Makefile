# Heliotrope-TNS implementation flow, partition and top, through global placement
#
# A stage reruns when the content of its inputs or settings changes: each stage has a stamp
# (sha256 of its inputs) that flow/stamp.sh rewrites only on a change.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
ASAP7_USE_VT ?= LVT RVT SLVT
ABC_AREA ?= 0
SYNTH_HIERARCHICAL ?= 0
EXTRA_VERILOG_FILES ?=

PROJECT := $(CURDIR)
PART := build/tns_part
TOP := build/tns_top
PART_SDC ?= constraints/tns_part/flow.sdc
PART_REPORT_SDC ?= constraints/tns_part/func.sdc
TOP_SDC ?= constraints/tns_top/flow.sdc

OPENROAD := openroad -threads $(NUM_CORES) -no_init -exit
STAMP := flow/stamp.sh
RUN := flow/run_stage.sh

# The platform sets its own list, so the flop without a scan twin is added here
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# Yosys's ABC can hang with a long TMPDIR
export TMPDIR := /tmp
export FLOW_HOME PROJECT NUM_CORES ASAP7_USE_VT

SETUP_TCL := flow/common/libraries.tcl flow/common/design_setup.tcl
SDC_SHARED := $(wildcard constraints/tns_part/common.tcl)
TOP_SDC_SHARED := $(wildcard constraints/tns_top/common.tcl)
PART_RTL = $(sort $(wildcard rtl/part/*.v rtl/common/*.v)) $(EXTRA_VERILOG_FILES)
TOP_RTL = $(sort $(wildcard rtl/top/*.v rtl/common/*.v))

.DELETE_ON_ERROR:
.PHONY: FORCE synth-part floorplan-part place-part synth-top floorplan-top place-top \
        check-floorplan check-place chains-part scan-sim-part xprop-rtl vt-share-part \
        ci-flow ci clean-part clean-top cts-part route-part eco-part reroute-part eco3-part eco4-part ecoF-part fold-part vt-part eco-top final-part

synth-part: $(PART)/1_synth.v
floorplan-part: $(PART)/2_floorplan.odb
place-part: $(PART)/3_place.odb $(PART)/reports/timing_func.txt runs/tns_part_placed.png
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb

ci-flow: place-part check-floorplan check-place vt-share-part xprop-rtl synth-top

# Every check of a landing; the README names this target
ci:
	scripts/ci.sh

check-floorplan: $(PART)/3_place.odb
	openroad -python scripts/check_floorplan.py --db $(PART)/3_place.odb \
	  --settings flow/tns_part/settings.tcl --report $(PART)/reports/check_floorplan.txt \
	  --abstract $(PART)/tns_part.lef \
	  $(if $(wildcard $(TOP)/3_place.odb),--top-db $(TOP)/3_place.odb)

# Partition synthesis. The flow's synthesis stops at the netlist: its own database step
# would read a copy of the SDC away from the file it sources.
PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/tns_part/config.mk WORK_HOME=$(PROJECT)/$(PART)/orfs \
  SDC_FILE=$(PROJECT)/$(PART_SDC) NUM_CORES=$(NUM_CORES) ABC_AREA=$(ABC_AREA) \
  SYNTH_HIERARCHICAL=$(SYNTH_HIERARCHICAL) ASAP7_USE_VT="$(ASAP7_USE_VT)" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" EXTRA_VERILOG_FILES="$(abspath $(EXTRA_VERILOG_FILES))"
PART_RESULTS = $(PART)/orfs/results/asap7/tns_part/base

$(PART)/stamps/synth: FORCE
	@$(STAMP) $@ $(PART_RTL) $(PART_SDC) $(SDC_SHARED) flow/tns_part/config.mk flow/synth_report.py \
	  VT="$(ASAP7_USE_VT)" ABC_AREA=$(ABC_AREA) HIER=$(SYNTH_HIERARCHICAL) DONT_USE="$(DONT_USE_CELLS)"

$(PART)/1_synth.v: $(PART)/stamps/synth
	rm -rf $(PART)/orfs
	$(RUN) 1_synth $(PART)/logs/1_synth.log $(PART_ORFS) $(PROJECT)/$(PART_RESULTS)/1_2_yosys.v
	cp $(PART_RESULTS)/1_2_yosys.v $@.tmp
	mkdir -p $(PART)/reports
	cp $(PART)/orfs/reports/asap7/tns_part/base/synth_stat.txt $(PART)/reports/synth_stat.txt
	python3 flow/synth_report.py $(PART)/reports/synth_stat.txt $(PART)/reports/synth_cells.txt
	mv $@.tmp $@

# Partition floorplan: scan flops, outline, macros, taps, grid and pins
$(PART)/stamps/floorplan: $(PART)/1_synth.v FORCE
	@$(STAMP) $@ $(PART)/1_synth.v flow/tns_part/settings.tcl flow/tns_part/floorplan.tcl \
	  flow/tns_part/pdn.tcl flow/tns_part/pins.tcl $(SETUP_TCL) flow/common/scan_swap.tcl

$(PART)/2_floorplan.odb: $(PART)/stamps/floorplan
	BUILD_DIR=$(PART) $(RUN) 2_floorplan $(PART)/logs/2_floorplan.log \
	  $(OPENROAD) flow/tns_part/floorplan.tcl

# Partition placement
$(PART)/stamps/place: $(PART)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(PART)/2_floorplan.odb $(PART_SDC) $(SDC_SHARED) flow/tns_part/settings.tcl \
	  flow/tns_part/place.tcl flow/tns_part/pins.tcl $(SETUP_TCL) flow/common/scan_stitch.tcl \
	  flow/common/cell_summary.tcl flow/common/abstract.tcl flow/common/abstract_m6.py

$(PART)/3_place.odb: $(PART)/stamps/place
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) $(RUN) 3_place $(PART)/logs/3_place.log \
	  $(OPENROAD) flow/tns_part/place.tcl

# Timing at placement, in the functional mode and in the flow's own constraints
$(PART)/stamps/timing: $(PART)/3_place.odb FORCE
	@$(STAMP) $@ $(PART)/3_place.odb $(PART_SDC) $(PART_REPORT_SDC) $(SDC_SHARED) \
	  $(SETUP_TCL) flow/common/timing_report.tcl

$(PART)/reports/timing_func.txt: $(PART)/stamps/timing
	BUILD_DIR=$(PART) DB=$(PART)/3_place.odb SDC_FILE=$(PART_SDC) REPORT_NAME=timing_flow \
	  $(RUN) 3_timing_flow $(PART)/logs/3_timing_flow.log $(OPENROAD) flow/common/timing_report.tcl
	BUILD_DIR=$(PART) DB=$(PART)/3_place.odb SDC_FILE=$(PART_REPORT_SDC) REPORT_NAME=timing_func \
	  $(RUN) 3_timing_func $(PART)/logs/3_timing_func.log $(OPENROAD) flow/common/timing_report.tcl

# Picture of the placed partition
$(PART)/stamps/image: $(PART)/3_place.odb FORCE
	@$(STAMP) $@ $(PART)/3_place.odb flow/boxes.tcl flow/image.py

runs/tns_part_placed.png: $(PART)/stamps/image
	DB=$(PART)/3_place.odb BOXES=$(PART)/reports/placed_boxes.txt \
	  $(RUN) 3_boxes $(PART)/logs/3_boxes.log $(OPENROAD) flow/boxes.tcl
	$(RUN) 3_image $(PART)/logs/3_image.log klayout -zz -rd boxes=$(PART)/reports/placed_boxes.txt \
	  -rd image=$@ -rd width=600 -r flow/image.py

# Placed partition against its constraints, macros and supplies. read_sdc only warns when a
# name matches nothing, so the log is searched for those warnings too.
check-place: $(PART)/3_place.odb
	BUILD_DIR=$(PART) DB=$(PART)/3_place.odb SDC_FILE=$(PART_SDC) \
	  $(OPENROAD) flow/common/place_check.tcl > $(PART)/logs/place_check.log 2>&1 \
	  || { grep place_check $(PART)/logs/place_check.log | tail -n 20; exit 1; }
	@grep place_check $(PART)/logs/place_check.log
	@! grep -E "WARNING STA-[0-9]+\] (port|pin|net|cell|instance|clock|lib cell|object) '.*' not found" \
	  $(PART)/logs/place_check.log

# Own checks: chain description, scan shift through every chain, unknowns after reset, SLVT share
PART_CHECK_DB ?= $(PART)/3_place.odb

chains-part: $(PART_CHECK_DB)
	openroad -python -no_init scripts/chain_description.py --db $(PART_CHECK_DB) --out $(PART)/chains.txt

scan-sim-part: chains-part
	scripts/scan_shift_sim.sh $(PART_CHECK_DB) $(PART)/chains.txt $(PART)/scan_sim

xprop-rtl:
	scripts/xprop_sim.sh build/xprop/rtl

vt-share-part: $(PART_CHECK_DB)
	openroad -python -no_init scripts/vt_share.py --db $(PART_CHECK_DB)

# Partition clock tree with the macros and lockup latches hung on it, then setup and hold
# repair, hold at the ports one corner a session, and clock-pin slew at the typical corner
cts-part: $(PART)/4_cts.odb
PART_CTS_INPUTS = $(PART_SDC) $(SDC_SHARED) flow/tns_part/settings.tcl flow/tns_part/cts.tcl \
  $(SETUP_TCL) flow/common/libraries_corner.tcl flow/common/port_delays.tcl flow/common/stage_report.tcl \
  flow/common/cell_summary.tcl

$(PART)/stamps/tree: $(PART)/3_place.odb FORCE
	@$(STAMP) $@ $(PART)/3_place.odb $(PART_CTS_INPUTS) flow/common/gate_split.tcl flow/common/scan_reorder.tcl

$(PART)/4_1_tree.odb: $(PART)/stamps/tree
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) CTS_STEP=tree $(RUN) 4_1_tree $(PART)/logs/4_1_tree.log \
	  $(OPENROAD) flow/tns_part/cts.tcl

$(PART)/stamps/cts_repair: $(PART)/4_1_tree.odb FORCE
	@$(STAMP) $@ $(PART)/4_1_tree.odb $(PART_CTS_INPUTS) flow/common/repair.tcl

$(PART)/4_2_repair.odb: $(PART)/stamps/cts_repair
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) CTS_STEP=repair $(RUN) 4_2_repair $(PART)/logs/4_2_repair.log \
	  $(OPENROAD) flow/tns_part/cts.tcl

$(PART)/stamps/cts: $(PART)/4_2_repair.odb FORCE
	@$(STAMP) $@ $(PART)/4_2_repair.odb $(PART_CTS_INPUTS) flow/common/port_hold.tcl flow/common/corner_session.tcl flow/common/hold_scope.tcl \
	  flow/common/clock_slew.tcl flow/common/clock_slew_stage.tcl

$(PART)/4_cts.odb: $(PART)/stamps/cts
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) LEVEL=tns_part HOLD_CORNER=fast DB_IN=$(PART)/4_2_repair.odb \
	  DB_OUT=$(PART)/4_3_hold_fast.odb $(RUN) 4_3_hold_fast $(PART)/logs/4_3_hold_fast.log \
	  $(OPENROAD) flow/common/port_hold.tcl
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) LEVEL=tns_part HOLD_CORNER=slow DB_IN=$(PART)/4_3_hold_fast.odb \
	  DB_OUT=$(PART)/4_3_hold_slow.odb $(RUN) 4_3_hold_slow $(PART)/logs/4_3_hold_slow.log \
	  $(OPENROAD) flow/common/port_hold.tcl
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) LEVEL=tns_part DB_IN=$(PART)/4_3_hold_slow.odb DB_OUT=$@ \
	  $(RUN) 4_4_clock_slew $(PART)/logs/4_4_clock_slew.log $(OPENROAD) flow/common/clock_slew_stage.tcl

# Partition routing: global route with electrical, setup and hold repair, then detailed route
route-part: $(PART)/5_2_route.odb

# Folded flow (PART_FOLD=1, the default): the ECO rounds' clock and port edits made once after
# the tree (flow/tns_part/edits.tcl, 4_5_edits.odb), global route's setup repair with a margin of
# PART_GRT_SETUP_MARGIN_PS, the route, and two ECO rounds on the routed database (rounds F and G
# below, make fold-part), so that a build from an empty build/ routes the partition three times. PART_FOLD=0
# gives the route and ECO rounds 1 to 4 and the Vt step that made part_eco_7 at acb9606.
PART_FOLD ?= 1
PART_GRT_SETUP_MARGIN_PS ?= 30
PART_GRT_IN = $(if $(filter 1,$(PART_FOLD)),$(PART)/4_5_edits.odb,$(PART)/4_cts.odb)
PART_GRT_MARGIN = $(if $(filter 1,$(PART_FOLD)),$(PART_GRT_SETUP_MARGIN_PS),0)

$(PART)/stamps/edits: $(PART)/4_cts.odb FORCE
	@$(STAMP) $@ $(PART)/4_cts.odb $(PART_SDC) $(SDC_SHARED) flow/tns_part/settings.tcl \
	  flow/tns_part/edits.tcl flow/common/eco_fixes.tcl flow/common/port_delays.tcl $(SETUP_TCL) \
	  $(PART_ECO_EDITS_ENV) ADVANCE="$(ECO_ADVANCE)" LEVELS=$(ECO_ADVANCE_LEVELS) \
	  GATES="$(ECO_SKEW_GATES_LATE)" BELOW=$(ECO_SKEW_BELOW_PS_LATE) GAIN=$(ECO_SKEW_MIN_GAIN_PS_LATE) SPREAD=$(ECO_SKEW_SPREAD_PS_LATE)

$(PART)/4_5_edits.odb: $(PART)/stamps/edits
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) DB_IN=$(PART)/4_cts.odb DB_OUT=$@ $(PART_ECO_EDITS_ENV) \
	  ECO_ADVANCE="$(ECO_ADVANCE)" ECO_ADVANCE_LEVELS=$(ECO_ADVANCE_LEVELS) \
	  ECO_SKEW_GATES="$(ECO_SKEW_GATES_LATE)" ECO_SKEW_BELOW_PS=$(ECO_SKEW_BELOW_PS_LATE) \
	  ECO_SKEW_MIN_GAIN_PS=$(ECO_SKEW_MIN_GAIN_PS_LATE) ECO_SKEW_SPREAD_PS=$(ECO_SKEW_SPREAD_PS_LATE) \
	  $(RUN) 4_5_edits $(PART)/logs/4_5_edits.log $(OPENROAD) flow/tns_part/edits.tcl

$(PART)/stamps/grt: $(PART_GRT_IN) FORCE
	@$(STAMP) $@ $(PART_GRT_IN) $(PART_SDC) $(SDC_SHARED) flow/tns_part/settings.tcl \
	  flow/tns_part/route.tcl flow/common/repair.tcl flow/common/port_delays.tcl $(SETUP_TCL) \
	  flow/common/stage_report.tcl flow/common/cell_summary.tcl MARGIN=$(PART_GRT_MARGIN)

$(PART)/5_1_grt.odb: $(PART)/stamps/grt
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) ROUTE_STEP=global DB_IN=$(PART_GRT_IN) \
	  REPAIR_SETUP_MARGIN_PS=$(PART_GRT_MARGIN) $(RUN) 5_1_grt $(PART)/logs/5_1_grt.log \
	  $(OPENROAD) flow/tns_part/route.tcl

$(PART)/stamps/route: $(PART)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(PART)/5_1_grt.odb $(PART_SDC) $(SDC_SHARED) flow/tns_part/settings.tcl \
	  flow/tns_part/route.tcl $(SETUP_TCL)

$(PART)/5_2_route.odb: $(PART)/stamps/route
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) ROUTE_STEP=detailed $(RUN) 5_2_route $(PART)/logs/5_2_route.log \
	  $(OPENROAD) flow/tns_part/route.tcl

# Partition ECO on the routed database: electrical, hold and bounded setup repair on extracted
# parasitics, the touched nets routed again (flow/tns_part/eco.tcl)
ECO_SETUP_PASSES ?= 100
ECO_SETUP_TNS_PCT ?= 100
ECO_SETUP_MARGIN_PS ?= 5
ECO_HOLD_MARGIN_PS ?= 10
ECO_SLEW_MARGIN_PCT ?= 10
ECO_SCAN_IN_STAGES ?= 4
ECO_PORT_SKEW_PS ?= 40
PART_ECO_EDITS_ENV = ECO_SCAN_IN_STAGES=$(ECO_SCAN_IN_STAGES) ECO_PORT_SKEW_PS=$(ECO_PORT_SKEW_PS)
PART_ECO_ENV = ECO_SETUP_PASSES=$(ECO_SETUP_PASSES) ECO_SETUP_TNS_PCT=$(ECO_SETUP_TNS_PCT) \
  ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
  ECO_SLEW_MARGIN_PCT=$(ECO_SLEW_MARGIN_PCT)
eco-part: $(PART)/5_3_eco.odb

# Bare ports and port-register skew, edited in the database (flow/common/eco_fixes.tcl)
$(PART)/stamps/eco_edits: $(PART)/5_2_route.odb FORCE
	@$(STAMP) $@ $(PART)/5_2_route.odb $(PART_SDC) $(SDC_SHARED) flow/tns_part/settings.tcl \
	  flow/tns_part/eco.tcl flow/common/spef_merge.py flow/common/port_delays.tcl flow/common/eco_fixes.tcl flow/common/extract.tcl \
	  $(SETUP_TCL) $(PART_ECO_EDITS_ENV)

$(PART)/5_3_eco_edits.odb: $(PART)/stamps/eco_edits
	DB=$(PART)/5_2_route.odb SPEF=$(PART)/5_3_eco_edits.spef $(RUN) 5_3_eco_edits_rcx \
	  $(PART)/logs/5_3_eco_edits_rcx.log $(OPENROAD) flow/common/extract.tcl
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) ECO_STEP=edits ECO_SPEF=$(PART)/5_3_eco_edits.spef \
	  $(PART_ECO_EDITS_ENV) $(RUN) 5_3_eco_edits \
	  $(PART)/logs/5_3_eco_edits.log $(OPENROAD) flow/tns_part/eco.tcl

$(PART)/stamps/eco_repair: $(PART)/5_3_eco_edits.odb FORCE
	@$(STAMP) $@ $(PART)/5_3_eco_edits.odb $(PART_SDC) $(SDC_SHARED) flow/tns_part/settings.tcl \
	  flow/tns_part/eco.tcl flow/common/spef_merge.py flow/common/eco_fixes.tcl flow/common/port_delays.tcl flow/common/extract.tcl \
	  $(SETUP_TCL) $(PART_ECO_ENV)

$(PART)/5_3_eco_grt.odb: $(PART)/stamps/eco_repair
	DB=$(PART)/5_3_eco_edits.odb SPEF=$(PART)/5_3_eco_before.spef $(RUN) 5_3_eco_repair_rcx \
	  $(PART)/logs/5_3_eco_repair_rcx.log $(OPENROAD) flow/common/extract.tcl
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) ECO_STEP=repair ECO_SPEF=$(PART)/5_3_eco_before.spef \
	  $(PART_ECO_ENV) $(RUN) 5_3_eco_repair \
	  $(PART)/logs/5_3_eco_repair.log $(OPENROAD) flow/tns_part/eco.tcl

ECO_CLOCK_SLEW_PS ?= 50
$(PART)/stamps/eco_clock: $(PART)/5_3_eco_grt.odb FORCE
	@$(STAMP) $@ $(PART)/5_3_eco_grt.odb flow/tns_part/eco.tcl flow/common/spef_merge.py flow/common/eco_fixes.tcl flow/common/clock_slew.tcl flow/common/libraries_corner.tcl \
	  ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS)

$(PART)/5_3_eco_clk.odb: $(PART)/stamps/eco_clock
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) ECO_STEP=clock ECO_CLOCK_SLEW_PS=$(ECO_CLOCK_SLEW_PS) \
	  ECO_SPEF=$(PART)/5_3_eco_before.spef \
	  $(RUN) 5_3_eco_clock $(PART)/logs/5_3_eco_clock.log $(OPENROAD) flow/tns_part/eco.tcl

$(PART)/stamps/eco_route: $(PART)/5_3_eco_clk.odb FORCE
	@$(STAMP) $@ $(PART)/5_3_eco_clk.odb flow/tns_part/eco.tcl flow/common/spef_merge.py flow/common/eco_fixes.tcl $(SETUP_TCL)

$(PART)/5_3_eco.odb: $(PART)/stamps/eco_route
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) ECO_STEP=route $(RUN) 5_3_eco_route \
	  $(PART)/logs/5_3_eco_route.log $(OPENROAD) flow/tns_part/eco.tcl

# Second ECO round (flow/tns_part/reroute.tcl): the first round's database without wires, the
# registers named by ECO_ADVANCE clocked from ECO_ADVANCE_LEVELS buffers higher, then global
# route with its repairs (flow/tns_part/route.tcl) and a detailed route along its guides. Finish
# with PART_ECO=2. One-corner repair sessions at global route (flow/common/grt_corner.tcl) are
# left out here: each routes the whole design globally again in a fresh session, and on this
# database that read 45 to 273 ps worse at SS than the session before had left it (a net that
# the global-route stage had routed in 114 um
# came back at 384 um), so two setup passes took setup from -3.1 to -103.8 ps there.
ECO_ADVANCE ?= u_request_buffer.read_pointer*
ECO_ADVANCE_LEVELS ?= 2
reroute-part: $(PART)/5_4_route.odb

$(PART)/stamps/reroute_edits: $(PART)/5_3_eco.odb FORCE
	@$(STAMP) $@ $(PART)/5_3_eco.odb $(PART_SDC) $(SDC_SHARED) flow/tns_part/settings.tcl \
	  flow/tns_part/reroute.tcl flow/common/eco_fixes.tcl $(SETUP_TCL) \
	  ECO_ADVANCE="$(ECO_ADVANCE)" ECO_ADVANCE_LEVELS=$(ECO_ADVANCE_LEVELS)

$(PART)/5_4_edits.odb: $(PART)/stamps/reroute_edits
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) ECO_ADVANCE="$(ECO_ADVANCE)" ECO_ADVANCE_LEVELS=$(ECO_ADVANCE_LEVELS) \
	  $(RUN) 5_4_edits $(PART)/logs/5_4_edits.log $(OPENROAD) flow/tns_part/reroute.tcl

$(PART)/stamps/reroute_grt: $(PART)/5_4_edits.odb FORCE
	@$(STAMP) $@ $(PART)/5_4_edits.odb $(PART_SDC) $(SDC_SHARED) flow/tns_part/settings.tcl \
	  flow/tns_part/route.tcl flow/common/repair.tcl flow/common/port_delays.tcl $(SETUP_TCL)

$(PART)/5_4_grt.odb: $(PART)/stamps/reroute_grt
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) ROUTE_STEP=global DB_IN=$(PART)/5_4_edits.odb DB_OUT=$@ \
	  ROUTE_TAG=_reroute $(RUN) 5_4_grt $(PART)/logs/5_4_grt.log $(OPENROAD) flow/tns_part/route.tcl

$(PART)/stamps/reroute_route: $(PART)/5_4_grt.odb FORCE
	@$(STAMP) $@ $(PART)/5_4_grt.odb $(PART_SDC) $(SDC_SHARED) flow/tns_part/route.tcl $(SETUP_TCL)

$(PART)/5_4_route.odb: $(PART)/stamps/reroute_route
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) ROUTE_STEP=detailed DB_IN=$(PART)/5_4_grt.odb DB_OUT=$@ \
	  ROUTE_TAG=_reroute $(RUN) 5_4_route $(PART)/logs/5_4_route.log $(OPENROAD) flow/tns_part/route.tcl

# Later ECO rounds, each on the routed database of the round before (ECO_ROUND: its number, the
# database it reads, the prefix of its stages): useful skew by clock gate (skew_clock_gates in
# flow/common/eco_fixes.tcl), then electrical, hold and bounded setup repair on extracted
# parasitics, input hold at the fast corner alone, and a detailed route along the guides, of
# every signal net (ECOn_ROUTE_ALL=1) or of the changed nets alone, the others keeping their
# wires (0; part_eco_4's failed on wires that in-session extraction had encoded anew, see
# flow/tns_part/eco.tcl) (flow/tns_part/eco.tcl with ECO_DB_IN and ECO_DB_OUT). The third
# round reads the second's 5_4_route.odb, the fourth the third's 5_5_eco.odb; finish with
# PART_ECO=3 or 4. ECOn_SETUP_MARGIN_PS and ECOn_PORT_HOLD_MARGIN_PS are the round's repair
# margins: after the third round's full re-route, the finish stage read setup at -24.4 ps and
# input hold at -14.9 ps FF where the round had estimated +7.2 and +10.1 (runs/part_eco_5.rst).
ECO_SKEW_GATES_LATE ?= u_merge.* u_request_buffer.*
ECO_SKEW_BELOW_PS_LATE ?= 30
ECO_SKEW_MIN_GAIN_PS_LATE ?= 3
# The moves keep the registers' arrivals within this spread (ps, on the step's parasitics at SS,
# as eco_clock_arrival reads them), or within the spread before them where that is wider: the
# spread is held to 115 ps at SS and TT (flow/layout_limits.tcl), and unbounded moves took
# part_fold_3's to 155.2 ps. The step's reading of the tree's spread (83.5 ps) is about 7% under
# the own check's on the same parasitics (89.1 ps), and the own check read the untouched
# registers about 10% wider on part_fold_3's extraction than on placement parasitics
ECO_SKEW_SPREAD_PS_LATE ?= 90
ECO3_SETUP_MARGIN_PS ?= $(ECO_SETUP_MARGIN_PS)
ECO3_PORT_HOLD_MARGIN_PS ?= $(ECO_HOLD_MARGIN_PS)
ECO3_ROUTE_ALL ?= 1
ECO4_SETUP_MARGIN_PS ?= 30
ECO4_PORT_HOLD_MARGIN_PS ?= 40
ECO4_ROUTE_ALL ?= 0
# Nets that the repair step leaves alone (flow/tns_part/eco.tcl)
ECO3_KEEP_NETS ?=
ECO4_KEEP_NETS ?= net6593 net10500
# Pins whose nets lose their wires ahead of a kept-wire route (DRT-1231, flow/tns_part/eco.tcl)
ECO3_UNWIRE_PINS ?=
# Each stopped the route with DRT-1231 in its third pass, one per run (runs/part_eco_5.rst)
ECO4_UNWIRE_PINS ?= u_merge.stage2_records\[3\]$$_DFF_P_/SE u_merge.stage5_records\[46\]$$_DFF_P_/SI

define ECO_ROUND
eco$(1)-part: $(PART)/$(3)_eco.odb
ECO_UNWIRED_$(1) = $$(if $$(ECO$(1)_ESTIMATE_UNWIRED),UNWIRED=$$(ECO$(1)_ESTIMATE_UNWIRED))
ECO_CONGESTION_$(1) = $$(if $$(ECO$(1)_ALLOW_CONGESTION),CONGESTION=$$(ECO$(1)_ALLOW_CONGESTION))

$(PART)/stamps/eco$(1)_edits: $(2) FORCE
	@$$(STAMP) $$@ $(2) $$(PART_SDC) $$(SDC_SHARED) flow/tns_part/settings.tcl \
	  flow/tns_part/eco.tcl flow/common/spef_merge.py flow/common/port_delays.tcl flow/common/eco_fixes.tcl flow/common/extract.tcl $$(SETUP_TCL) \
	  GATES="$$(ECO_SKEW_GATES_LATE)" BELOW=$$(ECO_SKEW_BELOW_PS_LATE) GAIN=$$(ECO_SKEW_MIN_GAIN_PS_LATE) SPREAD=$$(ECO_SKEW_SPREAD_PS_LATE) \
	  $$(if $$(filter clock,$$(ECO$(1)_EDITS)),flow/common/clock_slew.tcl flow/common/libraries_corner.tcl \
	    EDITS=clock CLOCK_SLEW=$$(ECO_CLOCK_SLEW_PS)) $$(ECO_UNWIRED_$(1))

$(PART)/$(3)_edits.odb: $(PART)/stamps/eco$(1)_edits
	DB=$(2) SPEF=$(PART)/$(3)_edits.spef $$(RUN) $(3)_edits_rcx $$(PART)/logs/$(3)_edits_rcx.log \
	  $$(OPENROAD) flow/common/extract.tcl
	BUILD_DIR=$$(PART) ECO_SPEF=$(PART)/$(3)_edits.spef SDC_FILE=$$(PART_SDC) \
	  $$(if $$(filter clock,$$(ECO$(1)_EDITS)),ECO_STEP=clock ECO_CLOCK_SLEW_PS=$$(ECO_CLOCK_SLEW_PS),ECO_STEP=edits ECO_EDITS=skew) \
	  ECO_SKEW_GATES="$$(ECO_SKEW_GATES_LATE)" \
	  ECO_SKEW_BELOW_PS=$$(ECO_SKEW_BELOW_PS_LATE) ECO_SKEW_MIN_GAIN_PS=$$(ECO_SKEW_MIN_GAIN_PS_LATE) ECO_SKEW_SPREAD_PS=$$(ECO_SKEW_SPREAD_PS_LATE) \
	  ECO_ESTIMATE_UNWIRED=$$(ECO$(1)_ESTIMATE_UNWIRED) ECO_DB_IN=$(2) ECO_DB_OUT=$$@ \
	  $$(RUN) $(3)_edits $$(PART)/logs/$(3)_edits.log $$(OPENROAD) flow/tns_part/eco.tcl

$(PART)/stamps/eco$(1)_repair: $(PART)/$(3)_edits.odb FORCE
	@$$(STAMP) $$@ $(PART)/$(3)_edits.odb $$(PART_SDC) $$(SDC_SHARED) flow/tns_part/settings.tcl \
	  flow/tns_part/eco.tcl flow/common/spef_merge.py flow/common/eco_fixes.tcl flow/common/port_delays.tcl flow/common/extract.tcl \
	  $$(SETUP_TCL) $$(PART_ECO_ENV) \
	  MARGIN=$$(ECO$(1)_SETUP_MARGIN_PS) KEEP="$$(ECO$(1)_KEEP_NETS)" $$(ECO_UNWIRED_$(1))

$(PART)/$(3)_grt.odb: $(PART)/stamps/eco$(1)_repair
	DB=$(PART)/$(3)_edits.odb SPEF=$(PART)/$(3)_repair.spef $$(RUN) $(3)_repair_rcx \
	  $$(PART)/logs/$(3)_repair_rcx.log $$(OPENROAD) flow/common/extract.tcl
	BUILD_DIR=$$(PART) ECO_SPEF=$(PART)/$(3)_repair.spef ECO_KEEP_NETS="$$(ECO$(1)_KEEP_NETS)" \
	  SDC_FILE=$$(PART_SDC) ECO_STEP=repair $$(PART_ECO_ENV) ECO_SETUP_MARGIN_PS=$$(ECO$(1)_SETUP_MARGIN_PS) \
	  ECO_ESTIMATE_UNWIRED=$$(ECO$(1)_ESTIMATE_UNWIRED) ECO_DB_IN=$(PART)/$(3)_edits.odb \
	  ECO_DB_OUT=$$@ $$(RUN) $(3)_repair $$(PART)/logs/$(3)_repair.log $$(OPENROAD) flow/tns_part/eco.tcl

# Input hold at the fast corner alone, on extracted parasitics
$(PART)/stamps/eco$(1)_hold: $(PART)/$(3)_grt.odb FORCE
	@$$(STAMP) $$@ $(PART)/$(3)_grt.odb $$(PART_SDC) $$(SDC_SHARED) flow/tns_part/settings.tcl flow/tns_part/eco.tcl flow/common/spef_merge.py \
	  flow/common/eco_fixes.tcl flow/common/hold_scope.tcl flow/common/libraries_corner.tcl flow/common/extract.tcl \
	  flow/common/port_delays.tcl $$(SETUP_TCL) ECO_HOLD_MARGIN_PS=$$(ECO$(1)_PORT_HOLD_MARGIN_PS) \
	  KEEP="$$(ECO$(1)_KEEP_NETS)" $$(ECO_UNWIRED_$(1)) $$(ECO_CONGESTION_$(1))

$(PART)/$(3)_hold.odb: $(PART)/stamps/eco$(1)_hold
	DB=$(PART)/$(3)_grt.odb SPEF=$(PART)/$(3)_hold.spef $$(RUN) $(3)_hold_rcx $$(PART)/logs/$(3)_hold_rcx.log \
	  $$(OPENROAD) flow/common/extract.tcl
	BUILD_DIR=$$(PART) ECO_SPEF=$(PART)/$(3)_hold.spef ECO_KEEP_NETS="$$(ECO$(1)_KEEP_NETS)" SDC_FILE=$$(PART_SDC) ECO_STEP=port_hold ECO_HOLD_MARGIN_PS=$$(ECO$(1)_PORT_HOLD_MARGIN_PS) \
	  ECO_ESTIMATE_UNWIRED=$$(ECO$(1)_ESTIMATE_UNWIRED) ECO_ALLOW_CONGESTION=$$(ECO$(1)_ALLOW_CONGESTION) \
	  ECO_DB_IN=$(PART)/$(3)_grt.odb ECO_DB_OUT=$$@ $$(RUN) $(3)_hold $$(PART)/logs/$(3)_hold.log \
	  $$(OPENROAD) flow/tns_part/eco.tcl

$(PART)/stamps/eco$(1)_route: $(PART)/$(3)_hold.odb FORCE
	@$$(STAMP) $$@ $(PART)/$(3)_hold.odb flow/tns_part/eco.tcl flow/common/spef_merge.py flow/common/eco_fixes.tcl $$(SETUP_TCL) \
	  ECO_ROUTE_ALL=$$(ECO$(1)_ROUTE_ALL) UNWIRE='$$(ECO$(1)_UNWIRE_PINS)'

$(PART)/$(3)_eco.odb: $(PART)/stamps/eco$(1)_route
	BUILD_DIR=$$(PART) SDC_FILE=$$(PART_SDC) ECO_STEP=route ECO_ROUTE_ALL=$$(ECO$(1)_ROUTE_ALL) \
	  ECO_UNWIRE_PINS='$$(ECO$(1)_UNWIRE_PINS)' \
	  ECO_DB_IN=$(PART)/$(3)_hold.odb \
	  ECO_DB_OUT=$$@ $$(RUN) $(3)_route $$(PART)/logs/$(3)_route.log $$(OPENROAD) flow/tns_part/eco.tcl
endef

$(eval $(call ECO_ROUND,3,$(PART)/5_4_route.odb,5_5))
$(eval $(call ECO_ROUND,4,$(PART)/5_5_eco.odb,5_6))

# The folded flow's first ECO round (PART_FOLD=1), on the first route's database: rounds 3 and
# 4's steps with the fourth round's margins and kept wires, but no useful-skew moves: on the
# routed database its session reads a moved gate's new clock nets without parasitics, which
# read the registers behind them early, and part_fold_2's round F (41 of 52 gates moved, no
# bound) took part of the registers' spread to 155.2 ps at SS (runs/part_fold_4.rst). Its edits
# step is the closing round's clock-pin slew step, with global-route estimates for the nets
# that it leaves without wires. ECOF_EDITS=skew gives the moves, bounded by ECO_SKEW_SPREAD_PS_LATE
# on those readings.
ECOF_EDITS ?= clock
ECOF_ESTIMATE_UNWIRED ?= 1
# Its input-hold buffers (73 on part_fold_4) left the incremental global route congested
# (GRT-0116); the detailed route settles that or fails, as at the top's port hold steps
ECOF_ALLOW_CONGESTION ?= 1
ECOF_SETUP_MARGIN_PS ?= 30
ECOF_PORT_HOLD_MARGIN_PS ?= 40
ECOF_ROUTE_ALL ?= 0
ECOF_KEEP_NETS ?=
ECOF_UNWIRE_PINS ?=
$(eval $(call ECO_ROUND,F,$(PART)/5_2_route.odb,5_3f))

# The folded flow's closing round on round F's routed database, with no useful-skew moves: the
# clock pins over ECO_CLOCK_SLEW_PS at TT get a buffer of their own, then electrical, hold
# (register to register, scan shift paths included) and setup repair, input hold at FF and the
# kept-wire route. Every step reads the extraction with global-route estimates for the nets
# that an earlier step left without wires (ECO_ESTIMATE_UNWIRED=1): round F's repair step read
# the clock nets of its own useful-skew moves with no wire, and read hold at -4.5 ps at SS
# where sign-off then read -30.9 ps at FF (runs/part_fold_2.rst).
ECOG_EDITS ?= clock
ECOG_ESTIMATE_UNWIRED ?= 1
ECOG_SETUP_MARGIN_PS ?= 30
ECOG_PORT_HOLD_MARGIN_PS ?= 40
ECOG_ROUTE_ALL ?= 0
ECOG_KEEP_NETS ?=
ECOG_UNWIRE_PINS ?=
$(eval $(call ECO_ROUND,G,$(PART)/5_3f_eco.odb,5_3g))

# Data-pin slew on round G's routed database (flow/common/data_slew_stage.tcl): the pins over
# DATA_SLEW_AIM_PS at SS or FF, each corner read in a session of its own, get a buffer at their
# centroid, then a kept-wire route (5_3h_eco.odb). Round G's electrical repair put a BUFx16f
# beside the old driver of the test-enable net of merge stage 4's fifteen clock gates, which
# then read 325.1 ps at SS and 323.4 ps at FF in sign-off against 0.32 ns; an SLVT driver took SS
# to 318.7 ps but left FF at 321.8 ps, since the wire sets the slew (runs/part_fold_3.rst).
DATA_SLEW_AIM_PS ?= 300
DATA_SLEW_CORNERS ?= slow fast
$(PART)/stamps/data_slew: $(PART)/5_3g_eco.odb FORCE
	@$(STAMP) $@ $(PART)/5_3g_eco.odb $(PART_SDC) $(SDC_SHARED) flow/tns_part/settings.tcl \
	  flow/common/data_slew_stage.tcl flow/common/eco_fixes.tcl flow/common/libraries_corner.tcl \
	  flow/common/extract.tcl $(SETUP_TCL) AIM=$(DATA_SLEW_AIM_PS) CORNERS="$(DATA_SLEW_CORNERS)"

$(PART)/5_3h_slew.odb: $(PART)/stamps/data_slew
	DB=$(PART)/5_3g_eco.odb SPEF=$(PART)/5_3h_slew.spef $(RUN) 5_3h_slew_rcx $(PART)/logs/5_3h_slew_rcx.log \
	  $(OPENROAD) flow/common/extract.tcl
	for corner in $(DATA_SLEW_CORNERS); do \
	  LEVEL=tns_part BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) DB_IN=$(PART)/5_3g_eco.odb SPEF=$(PART)/5_3h_slew.spef \
	    DATA_SLEW_STEP=list DATA_SLEW_CORNER=$$corner DATA_SLEW_AIM_PS=$(DATA_SLEW_AIM_PS) \
	    $(RUN) 5_3h_slew_$$corner $(PART)/logs/5_3h_slew_$$corner.log $(OPENROAD) flow/common/data_slew_stage.tcl \
	    || exit 1; \
	done
	LEVEL=tns_part BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) DB_IN=$(PART)/5_3g_eco.odb DB_OUT=$@ \
	  DATA_SLEW_STEP=edit DATA_SLEW_CORNERS="$(DATA_SLEW_CORNERS)" DATA_SLEW_AIM_PS=$(DATA_SLEW_AIM_PS) \
	  $(RUN) 5_3h_slew $(PART)/logs/5_3h_slew.log $(OPENROAD) flow/common/data_slew_stage.tcl

$(PART)/stamps/data_slew_route: $(PART)/5_3h_slew.odb FORCE
	@$(STAMP) $@ $(PART)/5_3h_slew.odb flow/tns_part/eco.tcl flow/common/spef_merge.py flow/common/eco_fixes.tcl $(SETUP_TCL)

$(PART)/5_3h_eco.odb: $(PART)/stamps/data_slew_route
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) ECO_STEP=route ECO_ROUTE_ALL=0 ECO_DB_IN=$(PART)/5_3h_slew.odb \
	  ECO_DB_OUT=$@ $(RUN) 5_3h_route $(PART)/logs/5_3h_route.log $(OPENROAD) flow/tns_part/eco.tcl
fold-part: $(PART)/5_3h_eco.odb

# Hold by threshold voltage alone on the fourth round's routed database (flow/common/vt_hold.tcl):
# cells on the paths under VT_HOLD_MARGIN_PS at any corner take the next slower flavour where
# setup keeps VT_SETUP_MARGIN_PS; the flavours share their outline and pins, so no wire changes
# and no route follows. part_eco_6 missed hold at FF by up to 3.4 ps on 4 endpoints, two of them
# scan paths with no cell between the registers (runs/part_eco_6.rst). Finish with PART_ECO=5.
# The step's setup read on part_eco_6 (+3.2 ps at SS) equals sign-off's; at a margin of 10 ps the
# two scan paths' launching registers could not be swapped
VT_HOLD_MARGIN_PS ?= 5
VT_SETUP_MARGIN_PS ?= 5
.PHONY: vt-part
vt-part: $(PART)/5_7_vt.odb

$(PART)/stamps/vt_hold: $(PART)/5_6_eco.odb FORCE
	@$(STAMP) $@ $(PART)/5_6_eco.odb $(PART_SDC) $(SDC_SHARED) flow/tns_part/settings.tcl flow/common/vt_hold.tcl \
	  flow/common/port_delays.tcl flow/common/extract.tcl $(SETUP_TCL) HOLD=$(VT_HOLD_MARGIN_PS) SETUP=$(VT_SETUP_MARGIN_PS)

$(PART)/5_7_vt.odb: $(PART)/stamps/vt_hold
	DB=$(PART)/5_6_eco.odb SPEF=$(PART)/5_7_vt.spef $(RUN) 5_7_vt_rcx $(PART)/logs/5_7_vt_rcx.log \
	  $(OPENROAD) flow/common/extract.tcl
	LEVEL=tns_part BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) DB_IN=$(PART)/5_6_eco.odb DB_OUT=$@ \
	  SPEF=$(PART)/5_7_vt.spef VT_HOLD_MARGIN_PS=$(VT_HOLD_MARGIN_PS) VT_SETUP_MARGIN_PS=$(VT_SETUP_MARGIN_PS) \
	  $(RUN) 5_7_vt $(PART)/logs/5_7_vt.log $(OPENROAD) flow/common/vt_hold.tcl

# Partition finish: fill, final database and DEF, extracted timing, then the GDS. It reads the
# routed database, with PART_ECO=1 to 4 the first to fourth ECO round's, with PART_ECO=5 the
# fourth round's after the threshold-voltage hold step, with PART_ECO=F the folded flow's first
# round, with PART_ECO=G (the default with PART_FOLD=1) its closing round and the data-slew
# step's route after it.
PART_ECO ?= $(if $(filter 1,$(PART_FOLD)),G,5)
PART_ROUTED = $(if $(filter 5,$(PART_ECO)),$(PART)/5_7_vt.odb,$(if $(filter G,$(PART_ECO)),$(PART)/5_3h_eco.odb,$(if $(filter F,$(PART_ECO)),$(PART)/5_3f_eco.odb,$(if $(filter 4,$(PART_ECO)),$(PART)/5_6_eco.odb,$(if $(filter 3,$(PART_ECO)),$(PART)/5_5_eco.odb,$(if $(filter 2,$(PART_ECO)),$(PART)/5_4_route.odb,$(if $(filter 1,$(PART_ECO)),$(PART)/5_3_eco.odb,$(PART)/5_2_route.odb)))))))
final-part: $(PART)/6_final.gds runs/tns_part_routed.png

$(PART)/stamps/final: $(PART_ROUTED) FORCE
	@$(STAMP) $@ $(PART_ROUTED) $(PART_SDC) $(SDC_SHARED) flow/tns_part/final.tcl \
	  $(SETUP_TCL) flow/common/stage_report.tcl flow/common/cell_summary.tcl

$(PART)/6_final.odb: $(PART)/stamps/final
	BUILD_DIR=$(PART) SDC_FILE=$(PART_SDC) ROUTED_DB=$(PART_ROUTED) $(RUN) 6_final $(PART)/logs/6_final.log \
	  $(OPENROAD) flow/tns_part/final.tcl

$(PART)/6_final.def: $(PART)/6_final.odb

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_TAGS = $(patsubst %VT,%,$(ASAP7_USE_VT))
PART_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The platform has no layout for the fakerams, so they stay empty cells that sign-off
# reads as black boxes with their LEF pins.
$(PART)/stamps/gds: $(PART)/6_final.def FORCE
	@$(STAMP) $@ $(PART)/6_final.def flow/common/stream_gds.py

$(PART)/6_final.gds: $(PART)/stamps/gds
	$(RUN) 6_gds $(PART)/logs/6_gds.log klayout -zz -rd design=tns_part \
	  -rd def_file=$(PART)/6_final.def -rd gds_file=$@.tmp -rd lef_files="$(PART_LEFS)" \
	  -rd cell_gds="$(CELL_GDS)" -rd allow_empty="fakeram_.*" -r flow/common/stream_gds.py
	mv $@.tmp $@

# Picture of the routed partition
# Pin plans of the floorplans: every signal pin coloured by group, the pin edges magnified
runs/tns_part_pins.png: $(PART)/2_floorplan.odb flow/pin_plan.tcl flow/pin_plan.py
	DB=$(PART)/2_floorplan.odb LISTING=$(PART)/reports/pin_plan.txt \
	  $(RUN) 2_pin_plan $(PART)/logs/2_pin_plan.log $(OPENROAD) flow/pin_plan.tcl
	klayout -zz -rd listing=$(PART)/reports/pin_plan.txt -rd design=tns_part -rd image=$@ -rd width=500 \
	  -r flow/pin_plan.py

runs/tns_top_pins.png: $(TOP)/2_floorplan.odb flow/pin_plan.tcl flow/pin_plan.py
	DB=$(TOP)/2_floorplan.odb LISTING=$(TOP)/reports/pin_plan.txt \
	  $(RUN) 2_pin_plan $(TOP)/logs/2_pin_plan.log $(OPENROAD) flow/pin_plan.tcl
	klayout -zz -rd listing=$(TOP)/reports/pin_plan.txt -rd design=tns_top -rd image=$@ -rd width=800 \
	  -r flow/pin_plan.py

runs/tns_part_routed.png: $(PART)/6_final.gds flow/gds_image.py
	klayout -zz -rd gds=$(PART)/6_final.gds -rd image=$@ -rd width=400 -r flow/gds_image.py

# Top synthesis with the partition as a black box
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/tns_top/config.mk WORK_HOME=$(PROJECT)/$(TOP)/orfs \
  SDC_FILE=$(PROJECT)/$(TOP_SDC) NUM_CORES=$(NUM_CORES) ABC_AREA=$(ABC_AREA) \
  ASAP7_USE_VT="$(ASAP7_USE_VT)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  PART_BLACKBOX=$(PROJECT)/$(TOP)/tns_part_blackbox.v
TOP_RESULTS = $(TOP)/orfs/results/asap7/tns_top/base
PART_PORTS_RTL = $(firstword $(wildcard rtl/part/tns_part.v) $(EXTRA_VERILOG_FILES))

$(TOP)/stamps/synth: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(PART_PORTS_RTL) $(TOP_SDC) $(TOP_SDC_SHARED) flow/tns_top/config.mk \
	  flow/synth_report.py VT="$(ASAP7_USE_VT)" ABC_AREA=$(ABC_AREA) DONT_USE="$(DONT_USE_CELLS)"

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	rm -rf $(TOP)/orfs
	mkdir -p $(TOP)/reports
	yosys -q -p "read_verilog -lib $(PART_PORTS_RTL); write_verilog -blackboxes $(TOP)/tns_part_blackbox.v"
	$(RUN) 1_synth $(TOP)/logs/1_synth.log $(TOP_ORFS) $(PROJECT)/$(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $@.tmp
	cp $(TOP)/orfs/reports/asap7/tns_top/base/synth_stat.txt $(TOP)/reports/synth_stat.txt
	python3 flow/synth_report.py $(TOP)/reports/synth_stat.txt $(TOP)/reports/synth_cells.txt
	mv $@.tmp $@

# Top floorplan: die, eight partitions, grid, pins; needs the placed partition's abstract
$(TOP)/stamps/floorplan: $(TOP)/1_synth.v $(PART)/tns_part.lef FORCE
	@$(STAMP) $@ $(TOP)/1_synth.v $(PART)/tns_part.lef flow/tns_top/settings.tcl \
	  flow/tns_top/floorplan.tcl flow/tns_top/pdn.tcl flow/tns_top/pins.tcl $(SETUP_TCL) \
	  flow/common/scan_swap.tcl

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	BUILD_DIR=$(TOP) PART_LEF=$(PART)/tns_part.lef $(RUN) 2_floorplan $(TOP)/logs/2_floorplan.log \
	  $(OPENROAD) flow/tns_top/floorplan.tcl

$(TOP)/stamps/place: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TOP)/2_floorplan.odb flow/tns_top/settings.tcl flow/tns_top/place.tcl \
	  flow/tns_top/pins.tcl flow/tns_top/stitch.tcl $(TOP_SDC) $(TOP_SDC_SHARED) \
	  flow/common/cell_summary.tcl $(TOP_PART_LIB_SLOW) $(TOP_PART_LIB_FAST) $(SETUP_TCL)

$(TOP)/3_place.odb: $(TOP)/stamps/place
	BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) PART_LIB_SLOW=$(TOP_PART_LIB_SLOW) \
	  PART_LIB_FAST=$(TOP_PART_LIB_FAST) $(RUN) 3_place $(TOP)/logs/3_place.log \
	  $(OPENROAD) flow/tns_top/place.tcl

# The partition's views and extraction, the top after placement, and the own checks
include flow/views.mk
-include flow/tns_top/stages.mk
-include flow/checks.mk
-include flow/docs.mk
include flow/handoff.mk

# Sign-off of both levels: signoff's full run for each, then the own checks on the final
# databases. Run it as 'make -k signoff' to see every result when one of them fails.
.PHONY: signoff signoff-part signoff-top
signoff: signoff-part signoff-top own-checks

signoff-part: $(PART)/6_final.gds $(PART)/6_final.odb $(PART)/1_synth.v
	signoff run signoff/tns_part.toml -j $(NUM_CORES) --out build/signoff/tns_part

signoff-top: $(TOP)/6_final.gds $(TOP)/6_final.odb views-part
	signoff run signoff/tns_top.toml -j $(NUM_CORES) --out build/signoff/tns_top

clean-part:
	rm -rf $(PART)

clean-top:
	rm -rf $(TOP)

FORCE:
