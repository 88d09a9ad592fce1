# Top stages after placement: clock trees, routing, finish, GDS. Included from the Makefile,
# whose TOP, PART, OPENROAD, STAMP, RUN, SETUP_TCL and PROJECT it uses.

TOP_FLOW_SDC ?= constraints/tns_top/flow.sdc
TOP_SDC_INPUTS = $(TOP_FLOW_SDC) $(wildcard constraints/tns_top/common.tcl)

# The partition's timing views once they exist; without them the top is untimed across
# the partition pins and the tree takes the partition's insertion delay from the setting.
PART_CLOCK_LATENCY_PS ?= 380
TOP_PART_LIB_SLOW = $(wildcard $(PART)/tns_part_slow.lib)
TOP_PART_LIB_FAST = $(wildcard $(PART)/tns_part_fast.lib)

# Repair after the tree with the port delays as plain numbers (see flow/common/port_delays.tcl)
PLAIN_PORT_DELAYS ?= 1

TOP_ENV = BUILD_DIR=$(TOP) SDC_FILE=$(TOP_FLOW_SDC) PART_LIB_SLOW=$(TOP_PART_LIB_SLOW) \
  PART_LIB_FAST=$(TOP_PART_LIB_FAST) PART_CLOCK_LATENCY_PS=$(PART_CLOCK_LATENCY_PS) \
  PLAIN_PORT_DELAYS=$(PLAIN_PORT_DELAYS)
TOP_STAGE_INPUTS = $(TOP_SDC_INPUTS) $(TOP_PART_LIB_SLOW) $(TOP_PART_LIB_FAST) \
  flow/tns_top/settings.tcl $(SETUP_TCL) flow/common/stage_report.tcl flow/common/cell_summary.tcl

.PHONY: cts-top route-top final-top gds

# Clock trees: the clk trunk with a tap at each node and the trees below it, then the taps
# balanced against the partitions and timing repaired
cts-top: $(TOP)/4_cts.odb

$(TOP)/stamps/tree: $(TOP)/3_place.odb FORCE
	@$(STAMP) $@ $(TOP)/3_place.odb $(TOP_STAGE_INPUTS) flow/tns_top/cts.tcl flow/common/gate_split.tcl

$(TOP)/4_1_tree.odb: $(TOP)/stamps/tree
	$(TOP_ENV) CTS_STEP=tree $(RUN) 4_1_tree $(TOP)/logs/4_1_tree.log $(OPENROAD) flow/tns_top/cts.tcl

$(TOP)/stamps/cts: $(TOP)/4_1_tree.odb FORCE
	@$(STAMP) $@ $(TOP)/4_1_tree.odb $(TOP_STAGE_INPUTS) flow/tns_top/cts.tcl flow/common/port_delays.tcl flow/common/eco_fixes.tcl \
	  PART_CLOCK_LATENCY_PS=$(PART_CLOCK_LATENCY_PS) PLAIN_PORT_DELAYS=$(PLAIN_PORT_DELAYS)

$(TOP)/4_2_repair.odb: $(TOP)/stamps/cts
	$(TOP_ENV) CTS_STEP=repair $(RUN) 4_2_repair $(TOP)/logs/4_2_repair.log $(OPENROAD) flow/tns_top/cts.tcl

# Clock-pin slew at the typical corner, with the partition's typical model, ahead of the
# one-corner repairs so that they see the final clock: its buffers moved the ingress
# registers' clocks, whose long leaf wires had left them 60 to 84 ps behind the mean at FF
TOP_PART_LIB_TYPICAL = $(wildcard $(PART)/tns_part_typical.lib)
$(TOP)/stamps/clock_slew: $(TOP)/4_2_repair.odb FORCE
	@$(STAMP) $@ $(TOP)/4_2_repair.odb $(TOP_STAGE_INPUTS) $(TOP_PART_LIB_TYPICAL) \
	  flow/common/libraries_corner.tcl flow/common/clock_slew.tcl flow/common/clock_slew_stage.tcl

$(TOP)/4_2_clock_slew.odb: $(TOP)/stamps/clock_slew
	BUILD_DIR=$(TOP) SDC_FILE=$(TOP_FLOW_SDC) LEVEL=tns_top PART_LIB=$(TOP_PART_LIB_TYPICAL) \
	  DB_IN=$(TOP)/4_2_repair.odb DB_OUT=$@ $(RUN) 4_2_clock_slew $(TOP)/logs/4_2_clock_slew.log \
	  $(OPENROAD) flow/common/clock_slew_stage.tcl

# Setup with the slow corner alone, its port delays from that corner's mean arrival
$(TOP)/stamps/setup_slow: $(TOP)/4_2_clock_slew.odb FORCE
	@$(STAMP) $@ $(TOP)/4_2_clock_slew.odb $(TOP_STAGE_INPUTS) flow/common/libraries_corner.tcl \
	  flow/common/setup_corner.tcl flow/common/corner_session.tcl flow/common/hold_scope.tcl flow/common/port_delays.tcl

$(TOP)/4_2_setup_slow.odb: $(TOP)/stamps/setup_slow
	BUILD_DIR=$(TOP) SDC_FILE=$(TOP_FLOW_SDC) LEVEL=tns_top PART_LIB=$(TOP_PART_LIB_SLOW) SETUP_CORNER=slow \
	  DB_IN=$(TOP)/4_2_clock_slew.odb DB_OUT=$@ $(RUN) 4_2_setup_slow $(TOP)/logs/4_2_setup_slow.log \
	  $(OPENROAD) flow/common/setup_corner.tcl

# Hold at the input ports with one corner loaded, the fast one first (top_place_6 read -78.1 ps at
# FF on 702 endpoints after global route, in_data into the ingress skid registers, which the
# two-corner repairs leave out); the paths between registers stay with the two-corner repair,
# since with every path in scope these sessions took setup at SS from -0.2 to -299.6 ps
$(TOP)/stamps/port_hold: $(TOP)/4_2_setup_slow.odb FORCE
	@$(STAMP) $@ $(TOP)/4_2_setup_slow.odb $(TOP_STAGE_INPUTS) flow/common/libraries_corner.tcl \
	  flow/common/port_hold.tcl flow/common/corner_session.tcl flow/common/hold_scope.tcl flow/common/port_delays.tcl HOLD_SCOPE=ports

$(TOP)/4_cts.odb: $(TOP)/stamps/port_hold
	BUILD_DIR=$(TOP) SDC_FILE=$(TOP_FLOW_SDC) LEVEL=tns_top PART_LIB=$(TOP_PART_LIB_FAST) HOLD_CORNER=fast \
	  HOLD_SCOPE=ports DB_IN=$(TOP)/4_2_setup_slow.odb DB_OUT=$(TOP)/4_3_hold_fast.odb $(RUN) 4_3_hold_fast \
	  $(TOP)/logs/4_3_hold_fast.log $(OPENROAD) flow/common/port_hold.tcl
	BUILD_DIR=$(TOP) SDC_FILE=$(TOP_FLOW_SDC) LEVEL=tns_top PART_LIB=$(TOP_PART_LIB_SLOW) HOLD_CORNER=slow \
	  HOLD_SCOPE=ports DB_IN=$(TOP)/4_3_hold_fast.odb DB_OUT=$@ $(RUN) 4_3_hold_slow \
	  $(TOP)/logs/4_3_hold_slow.log $(OPENROAD) flow/common/port_hold.tcl

# Routing: global route with electrical repair, then detailed route
route-top: $(TOP)/5_2_route.odb

$(TOP)/stamps/grt: $(TOP)/4_cts.odb FORCE
	@$(STAMP) $@ $(TOP)/4_cts.odb $(TOP_STAGE_INPUTS) flow/tns_top/route.tcl flow/common/repair.tcl \
	  flow/common/port_delays.tcl

$(TOP)/5_1_grt.odb: $(TOP)/stamps/grt
	$(TOP_ENV) ROUTE_STEP=global $(RUN) 5_1_grt $(TOP)/logs/5_1_grt.log $(OPENROAD) flow/tns_top/route.tcl

# Setup at global route with the slow corner alone, then hold at the input ports at the fast and
# the slow corner alone (flow/common/grt_corner.tcl)
TOP_GRT_CORNER_INPUTS = $(TOP_STAGE_INPUTS) flow/common/grt_corner.tcl flow/common/corner_session.tcl flow/common/hold_scope.tcl \
  flow/common/libraries_corner.tcl flow/common/port_delays.tcl
$(TOP)/stamps/grt_setup: $(TOP)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(TOP)/5_1_grt.odb $(TOP_GRT_CORNER_INPUTS)

$(TOP)/5_1_grt_setup.odb: $(TOP)/stamps/grt_setup
	BUILD_DIR=$(TOP) SDC_FILE=$(TOP_FLOW_SDC) LEVEL=tns_top PART_LIB=$(TOP_PART_LIB_SLOW) GRT_REPAIR=setup \
	  CORNER=slow DB_IN=$(TOP)/5_1_grt.odb DB_OUT=$@ $(RUN) 5_1_grt_setup $(TOP)/logs/5_1_grt_setup.log \
	  $(OPENROAD) flow/common/grt_corner.tcl

$(TOP)/stamps/grt_hold: $(TOP)/5_1_grt_setup.odb FORCE
	@$(STAMP) $@ $(TOP)/5_1_grt_setup.odb $(TOP_GRT_CORNER_INPUTS) HOLD_SCOPE=ports

$(TOP)/5_1_grt_hold.odb: $(TOP)/stamps/grt_hold
	BUILD_DIR=$(TOP) SDC_FILE=$(TOP_FLOW_SDC) LEVEL=tns_top PART_LIB=$(TOP_PART_LIB_FAST) GRT_REPAIR=hold \
	  HOLD_SCOPE=ports CORNER=fast DB_IN=$(TOP)/5_1_grt_setup.odb DB_OUT=$(TOP)/5_1_grt_hold_fast.odb $(RUN) 5_1_grt_hold_fast \
	  $(TOP)/logs/5_1_grt_hold_fast.log $(OPENROAD) flow/common/grt_corner.tcl
	BUILD_DIR=$(TOP) SDC_FILE=$(TOP_FLOW_SDC) LEVEL=tns_top PART_LIB=$(TOP_PART_LIB_SLOW) GRT_REPAIR=hold \
	  HOLD_SCOPE=ports CORNER=slow DB_IN=$(TOP)/5_1_grt_hold_fast.odb DB_OUT=$@ $(RUN) 5_1_grt_hold_slow \
	  $(TOP)/logs/5_1_grt_hold_slow.log $(OPENROAD) flow/common/grt_corner.tcl

$(TOP)/stamps/route: $(TOP)/5_1_grt_hold.odb FORCE
	@$(STAMP) $@ $(TOP)/5_1_grt_hold.odb $(TOP_STAGE_INPUTS) flow/tns_top/route.tcl

$(TOP)/5_2_route.odb: $(TOP)/stamps/route
	$(TOP_ENV) ROUTE_STEP=detailed $(RUN) 5_2_route $(TOP)/logs/5_2_route.log \
	  $(OPENROAD) flow/tns_top/route.tcl

# ECO on the routed top (TOP_ECO=1), the partition's ECO steps with LEVEL=tns_top. The steps
# from the setup step on accept a congested incremental global route (GRT-0116 with the 25%
# slew margin's 211 buffers, top_eco_3); the detailed route settles it or fails.
# (flow/tns_part/eco.tcl), each on parasitics extracted in a session of its own, with
# global-route estimates for the nets that an earlier step left without wires
# (ECO_ESTIMATE_UNWIRED=1; top_eco_1 timed them with no wire): the port
# registers' clocks moved toward the mean (5_3_edits), electrical and hold repair with both
# corners loaded (5_3_grt), bounded setup repair with the slow corner alone (5_3_setup; with both
# loaded, the plain input delays read setup at FF 94.6 ps short), input hold at FF mended at the
# short endpoints with setup read at SS in the same session (5_3_input_hold), output hold with
# the fast corner alone and then input and output hold with the slow one (5_3_hold_fast,
# 5_3_hold), and a detailed route (5_3_eco, TOP_ECO_ROUTE_ALL). top_route_4 had no repair after its
# route: hold -49.3 ps at FF on 716 endpoints, 201 slew pins at SS, port registers 60.2 ps from
# the mean (runs/top_route_4.rst).
# The default is the top of record's (its ECO and route), so that make signoff rebuilds it
TOP_ECO ?= 1
TOP_ECO_SETUP_MARGIN_PS ?= 20
TOP_ECO_HOLD_MARGIN_PS ?= 10
TOP_ECO_PORT_HOLD_MARGIN_PS ?= 15
TOP_ECO_PORT_SKEW_PS ?= 35
# Nets that the repairs leave alone besides those on which repair_design stops (RSZ-0074, a
# global route that misses a pin), which the ECO finds itself: on top_route_4's routed database
# _32292_, net8976 and net20017, on top_route_5's net8394
TOP_ECO_KEEP_NETS ?=
# Pins whose nets lose their wires ahead of the kept-wire route: top_eco_1's route stopped in its
# third pass, after 6,671 s, with DRT-1231 (a pin without access point) on this register of a
# kept net (runs/top_eco_1.rst), as the partition's fourth round had twice
TOP_ECO_UNWIRE_PINS ?= u_node0.g_side\[0\].u_queue.g_slot\[1\].data\[4\]$$_DFF_P_/D
# TOP_ECO_ROUTE_ALL=1: every signal net loses its wires and is routed again along its guides,
# the changed nets along their new ones. The kept-wire route (0) of top_eco_1 took as long a
# pass as top_route_4's full route (43 and 44 minutes for its first two, against 31 and 44)
# and stopped in its third with DRT-1231 on a net that it kept; top_route_4's full route ran
# to no violation in 132 minutes.
TOP_ECO_ROUTE_ALL ?= 1
# Early derate of the partition models' arcs in the repairs (flow/tns_part/eco.tcl): the models
# read hold from a partition output 20 ps (FF) to 40 ps (SS) better than flat timing
TOP_ECO_PART_EARLY_DERATE ?= 0.9
# The plain port delays' reconvergence share in the ECO steps; empty: the top's setting (0.6),
# with which top_eco_2 ran. Sign-off credited no input path there (runs/top_eco_2.rst).
TOP_ECO_PLAIN_COMMON_SHARE ?=
# Input delays from their reference register's own arrival with no share (1), as sign-off
# reads them; the outputs keep the top's share, with which sign-off passed top_eco_2's output
# hold. With the share, top_eco_2's steps read input hold 37 ps (FF) and input setup 56 ps (SS)
# better than sign-off; with share 0, within 11 and 20 ps (runs/top_eco_2.rst).
TOP_ECO_PLAIN_INPUT_REFERENCE ?= 1
# Input hold at FF mended at each short endpoint (5_3_input_hold, flow/common/endpoint_hold.tcl),
# with this margin; the fast-corner port hold step then takes the outputs alone
TOP_ECO_INPUT_HOLD_MARGIN_PS ?= 15
# Slew margin of the top's electrical repair: with 10%, sign-off read 12 pins over 0.32 ns at SS
# on top_eco_2 (worst 0.399 ns, output and wire buffers' inputs on long nets), 39% over what the
# repair aimed at
TOP_ECO_SLEW_MARGIN_PCT ?= 25
TOP_ECO_ENV = LEVEL=tns_top BUILD_DIR=$(TOP) SDC_FILE=$(TOP_FLOW_SDC) PART_LIB_SLOW=$(TOP_PART_LIB_SLOW) \
  PART_LIB_FAST=$(TOP_PART_LIB_FAST) ECO_SLEW_MARGIN_PCT=$(TOP_ECO_SLEW_MARGIN_PCT) \
  ECO_SETUP_TNS_PCT=$(ECO_SETUP_TNS_PCT) ECO_KEEP_NETS="$(TOP_ECO_KEEP_NETS)" ECO_ESTIMATE_UNWIRED=1 \
  ECO_PART_EARLY_DERATE=$(TOP_ECO_PART_EARLY_DERATE) ECO_PLAIN_COMMON_SHARE=$(TOP_ECO_PLAIN_COMMON_SHARE) \
  ECO_PLAIN_INPUT_REFERENCE=$(TOP_ECO_PLAIN_INPUT_REFERENCE)
TOP_ECO_INPUTS = $(TOP_STAGE_INPUTS) flow/tns_part/eco.tcl flow/common/spef_merge.py flow/common/eco_fixes.tcl flow/common/port_delays.tcl \
  flow/common/extract.tcl flow/common/libraries_corner.tcl flow/common/hold_scope.tcl flow/common/endpoint_hold.tcl \
  flow/common/tap_balance.tcl
.PHONY: eco-top
eco-top: $(TOP)/5_3_eco.odb

# Node taps levelled at SS when a node's partition clock pins arrive over this many ps early
# (flow/common/tap_balance.tcl; 0 leaves them)
TOP_ECO_TAP_BALANCE_PS ?= 15
$(TOP)/stamps/eco_edits: $(TOP)/5_2_route.odb FORCE
	@$(STAMP) $@ $(TOP)/5_2_route.odb $(TOP_ECO_INPUTS) SKEW=$(TOP_ECO_PORT_SKEW_PS) SHARE=$(TOP_ECO_PLAIN_COMMON_SHARE) \
	  REFERENCE=$(TOP_ECO_PLAIN_INPUT_REFERENCE) TAPS=$(TOP_ECO_TAP_BALANCE_PS)

$(TOP)/5_3_edits.odb: $(TOP)/stamps/eco_edits
	DB=$(TOP)/5_2_route.odb SPEF=$(TOP)/5_3_edits.spef $(RUN) 5_3_edits_rcx $(TOP)/logs/5_3_edits_rcx.log \
	  $(OPENROAD) flow/common/extract.tcl
	$(TOP_ECO_ENV) ECO_STEP=edits ECO_EDITS=port_skew ECO_PORT_SKEW_PS=$(TOP_ECO_PORT_SKEW_PS) ECO_TAP_BALANCE_PS=$(TOP_ECO_TAP_BALANCE_PS) \
	  ECO_SPEF=$(TOP)/5_3_edits.spef ECO_DB_IN=$(TOP)/5_2_route.odb ECO_DB_OUT=$@ \
	  $(RUN) 5_3_edits $(TOP)/logs/5_3_edits.log $(OPENROAD) flow/tns_part/eco.tcl

$(TOP)/stamps/eco_repair: $(TOP)/5_3_edits.odb FORCE
	@$(STAMP) $@ $(TOP)/5_3_edits.odb $(TOP_ECO_INPUTS) KEEP="$(TOP_ECO_KEEP_NETS)" SETUP=$(TOP_ECO_SETUP_MARGIN_PS) \
	  HOLD=$(TOP_ECO_HOLD_MARGIN_PS) DERATE=$(TOP_ECO_PART_EARLY_DERATE) SLEW=$(TOP_ECO_SLEW_MARGIN_PCT) PASSES=$(ECO_SETUP_PASSES) TNS=$(ECO_SETUP_TNS_PCT)

$(TOP)/5_3_grt.odb: $(TOP)/stamps/eco_repair
	DB=$(TOP)/5_3_edits.odb SPEF=$(TOP)/5_3_repair.spef $(RUN) 5_3_repair_rcx $(TOP)/logs/5_3_repair_rcx.log \
	  $(OPENROAD) flow/common/extract.tcl
	$(TOP_ECO_ENV) ECO_STEP=repair ECO_SETUP_PASSES=0 \
	  ECO_HOLD_MARGIN_PS=$(TOP_ECO_HOLD_MARGIN_PS) ECO_SPEF=$(TOP)/5_3_repair.spef \
	  ECO_DB_IN=$(TOP)/5_3_edits.odb ECO_DB_OUT=$@ \
	  $(RUN) 5_3_repair $(TOP)/logs/5_3_repair.log $(OPENROAD) flow/tns_part/eco.tcl

$(TOP)/stamps/eco_setup: $(TOP)/5_3_grt.odb FORCE
	@$(STAMP) $@ $(TOP)/5_3_grt.odb $(TOP_ECO_INPUTS) KEEP="$(TOP_ECO_KEEP_NETS)" SETUP=$(TOP_ECO_SETUP_MARGIN_PS) \
	  PASSES=$(ECO_SETUP_PASSES) TNS=$(ECO_SETUP_TNS_PCT)

$(TOP)/5_3_setup.odb: $(TOP)/stamps/eco_setup
	DB=$(TOP)/5_3_grt.odb SPEF=$(TOP)/5_3_setup.spef $(RUN) 5_3_setup_rcx $(TOP)/logs/5_3_setup_rcx.log \
	  $(OPENROAD) flow/common/extract.tcl
	$(TOP_ECO_ENV) ECO_STEP=setup_corner ECO_SETUP_CORNER=slow ECO_SETUP_MARGIN_PS=$(TOP_ECO_SETUP_MARGIN_PS) ECO_ALLOW_CONGESTION=1 \
	  ECO_SETUP_PASSES=$(ECO_SETUP_PASSES) ECO_SPEF=$(TOP)/5_3_setup.spef \
	  ECO_DB_IN=$(TOP)/5_3_grt.odb ECO_DB_OUT=$@ \
	  $(RUN) 5_3_setup $(TOP)/logs/5_3_setup.log $(OPENROAD) flow/tns_part/eco.tcl

$(TOP)/stamps/eco_input_hold: $(TOP)/5_3_setup.odb FORCE
	@$(STAMP) $@ $(TOP)/5_3_setup.odb $(TOP_ECO_INPUTS) KEEP="$(TOP_ECO_KEEP_NETS)" HOLD=$(TOP_ECO_INPUT_HOLD_MARGIN_PS) \
	  DERATE=$(TOP_ECO_PART_EARLY_DERATE)

$(TOP)/5_3_input_hold.odb: $(TOP)/stamps/eco_input_hold
	DB=$(TOP)/5_3_setup.odb SPEF=$(TOP)/5_3_input_hold.spef $(RUN) 5_3_input_hold_rcx $(TOP)/logs/5_3_input_hold_rcx.log \
	  $(OPENROAD) flow/common/extract.tcl
	$(TOP_ECO_ENV) ECO_STEP=input_hold ECO_ALLOW_CONGESTION=1 \
	  ECO_HOLD_MARGIN_PS=$(TOP_ECO_INPUT_HOLD_MARGIN_PS) ECO_SPEF=$(TOP)/5_3_input_hold.spef \
	  ECO_DB_IN=$(TOP)/5_3_setup.odb ECO_DB_OUT=$@ \
	  $(RUN) 5_3_input_hold $(TOP)/logs/5_3_input_hold.log $(OPENROAD) flow/tns_part/eco.tcl

# TOP_ECO_HOLD_SLOW=0 leaves out the slow-corner input and output hold step (5_3_hold is the
# fast-corner step's database): on top_eco_3 its first hold buffer stopped the incremental
# global route with GRT-0183 (heap underflow in 3D maze routing) on the buffer's new net, with
# 19 endpoints under the margin at SS (worst -39.9 ps, u_ingress.skid[74], a hash bit)
TOP_ECO_HOLD_SLOW ?= 0
$(TOP)/stamps/eco_hold: $(TOP)/5_3_input_hold.odb FORCE
	@$(STAMP) $@ $(TOP)/5_3_input_hold.odb $(TOP_ECO_INPUTS) KEEP="$(TOP_ECO_KEEP_NETS)" HOLD=$(TOP_ECO_PORT_HOLD_MARGIN_PS) \
	  DERATE=$(TOP_ECO_PART_EARLY_DERATE) SLOW=$(TOP_ECO_HOLD_SLOW)

$(TOP)/5_3_hold.odb: $(TOP)/stamps/eco_hold
	DB=$(TOP)/5_3_input_hold.odb SPEF=$(TOP)/5_3_hold_fast.spef $(RUN) 5_3_hold_fast_rcx $(TOP)/logs/5_3_hold_fast_rcx.log \
	  $(OPENROAD) flow/common/extract.tcl
	$(TOP_ECO_ENV) ECO_STEP=port_hold ECO_HOLD_CORNER=fast ECO_HOLD_OUTPUTS=1 ECO_HOLD_INPUTS=0 ECO_ALLOW_CONGESTION=1 \
	  ECO_HOLD_MARGIN_PS=$(TOP_ECO_PORT_HOLD_MARGIN_PS) ECO_SPEF=$(TOP)/5_3_hold_fast.spef \
	  ECO_DB_IN=$(TOP)/5_3_input_hold.odb ECO_DB_OUT=$(TOP)/5_3_hold_fast.odb \
	  $(RUN) 5_3_hold_fast $(TOP)/logs/5_3_hold_fast.log $(OPENROAD) flow/tns_part/eco.tcl
ifeq ($(TOP_ECO_HOLD_SLOW),1)
	DB=$(TOP)/5_3_hold_fast.odb SPEF=$(TOP)/5_3_hold_slow.spef $(RUN) 5_3_hold_slow_rcx $(TOP)/logs/5_3_hold_slow_rcx.log \
	  $(OPENROAD) flow/common/extract.tcl
	$(TOP_ECO_ENV) ECO_STEP=port_hold ECO_HOLD_CORNER=slow ECO_HOLD_OUTPUTS=1 ECO_ALLOW_CONGESTION=1 \
	  ECO_HOLD_MARGIN_PS=$(TOP_ECO_PORT_HOLD_MARGIN_PS) ECO_SPEF=$(TOP)/5_3_hold_slow.spef \
	  ECO_DB_IN=$(TOP)/5_3_hold_fast.odb ECO_DB_OUT=$@ \
	  $(RUN) 5_3_hold_slow $(TOP)/logs/5_3_hold_slow.log $(OPENROAD) flow/tns_part/eco.tcl
else
	cp $(TOP)/5_3_hold_fast.odb $@
endif

$(TOP)/stamps/eco_route: $(TOP)/5_3_hold.odb FORCE
	@$(STAMP) $@ $(TOP)/5_3_hold.odb flow/tns_part/eco.tcl flow/common/spef_merge.py flow/common/eco_fixes.tcl $(SETUP_TCL) \
	  UNWIRE='$(TOP_ECO_UNWIRE_PINS)' ALL=$(TOP_ECO_ROUTE_ALL)

$(TOP)/5_3_eco.odb: $(TOP)/stamps/eco_route
	$(TOP_ECO_ENV) ECO_STEP=route ECO_ROUTE_ALL=$(TOP_ECO_ROUTE_ALL) ECO_UNWIRE_PINS='$(TOP_ECO_UNWIRE_PINS)' \
	  ECO_DB_IN=$(TOP)/5_3_hold.odb ECO_DB_OUT=$@ \
	  $(RUN) 5_3_route $(TOP)/logs/5_3_route.log $(OPENROAD) flow/tns_part/eco.tcl

# Setup, then hold, by threshold voltage alone on the ECO's routed database
# (flow/common/vt_hold.tcl with VT_SETUP_FIX=1): the flavours share outline and pins, so no
# wire changes and no route follows. Finish with TOP_ECO=2.
TOP_VT_SETUP_MARGIN_PS ?= 5
TOP_VT_HOLD_MARGIN_PS ?= 5
.PHONY: vt-top
vt-top: $(TOP)/5_4_vt.odb

$(TOP)/stamps/vt: $(TOP)/5_3_eco.odb FORCE
	@$(STAMP) $@ $(TOP)/5_3_eco.odb $(TOP_STAGE_INPUTS) flow/common/vt_hold.tcl flow/common/port_delays.tcl \
	  flow/common/extract.tcl SETUP=$(TOP_VT_SETUP_MARGIN_PS) HOLD=$(TOP_VT_HOLD_MARGIN_PS) DERATE=$(TOP_ECO_PART_EARLY_DERATE)

$(TOP)/5_4_vt.odb: $(TOP)/stamps/vt
	DB=$(TOP)/5_3_eco.odb SPEF=$(TOP)/5_4_vt.spef $(RUN) 5_4_vt_rcx $(TOP)/logs/5_4_vt_rcx.log \
	  $(OPENROAD) flow/common/extract.tcl
	LEVEL=tns_top BUILD_DIR=$(TOP) SDC_FILE=$(TOP_FLOW_SDC) PART_LIB_SLOW=$(TOP_PART_LIB_SLOW) \
	  PART_LIB_FAST=$(TOP_PART_LIB_FAST) DB_IN=$(TOP)/5_3_eco.odb DB_OUT=$@ SPEF=$(TOP)/5_4_vt.spef \
	  VT_SETUP_FIX=1 VT_ALLOW_LEFT=1 ECO_PART_EARLY_DERATE=$(TOP_ECO_PART_EARLY_DERATE) \
	  VT_HOLD_MARGIN_PS=$(TOP_VT_HOLD_MARGIN_PS) VT_SETUP_MARGIN_PS=$(TOP_VT_SETUP_MARGIN_PS) \
	  $(RUN) 5_4_vt $(TOP)/logs/5_4_vt.log $(OPENROAD) flow/common/vt_hold.tcl

# Finish: fill, final database and DEF, bump feed points for sign-off, extracted timing. It
# reads the routed database, with TOP_ECO=1 the ECO's, with TOP_ECO=2 the ECO's after the
# threshold-voltage step.
TOP_ROUTED = $(if $(filter 2,$(TOP_ECO)),$(TOP)/5_4_vt.odb,$(if $(filter 1,$(TOP_ECO)),$(TOP)/5_3_eco.odb,$(TOP)/5_2_route.odb))
final-top: $(TOP)/6_final.odb

# Width added to the M8 and M9 supply straps in the finish, from the grid's 1.6 um to 3.2 um,
# 1.8 um apart (flow/tns_top/final.tcl): top_eco_2 read 1.88% of drop on VDD with 1.6 um,
# 1.32% with 3.2 um on the same database
TOP_M89_STRAP_WIDEN_UM ?= 1.6
$(TOP)/stamps/final: $(TOP_ROUTED) FORCE
	@$(STAMP) $@ $(TOP_ROUTED) $(TOP_STAGE_INPUTS) flow/tns_top/final.tcl flow/tns_top/bumps.tcl WIDEN=$(TOP_M89_STRAP_WIDEN_UM)

$(TOP)/6_final.odb: $(TOP)/stamps/final
	$(TOP_ENV) ROUTED_DB=$(TOP_ROUTED) M89_STRAP_WIDEN_UM=$(TOP_M89_STRAP_WIDEN_UM) $(RUN) 6_final $(TOP)/logs/6_final.log $(OPENROAD) flow/tns_top/final.tcl

$(TOP)/6_final.def $(TOP)/power_sources.toml: $(TOP)/6_final.odb

# The finish's bump feed points into the sign-off file, after a change of the grid or the die
.PHONY: power-sources-top
power-sources-top: $(TOP)/power_sources.toml
	python3 flow/tns_top/power_sources.py $(TOP)/power_sources.toml signoff/tns_top.toml

# GDS with the partition's layout merged in; until the partition is routed, tns_part stays
# an empty cell like the fakerams
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_VT_TAGS = $(patsubst %VT,%,$(ASAP7_USE_VT))
TOP_PART_GDS = $(wildcard $(PART)/6_final.gds)
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TOP_VT_TAGS),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(abspath $(PART)/tns_part.lef)
TOP_CELL_GDS = $(abspath $(TOP_PART_GDS)) \
  $(foreach vt,$(TOP_VT_TAGS),$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_EMPTY = $(if $(TOP_PART_GDS),fakeram_.*,fakeram_.*|tns_part)

gds: $(TOP)/6_final.gds runs/tns_top_routed.png

$(TOP)/stamps/gds: $(TOP)/6_final.def FORCE
	@$(STAMP) $@ $(TOP)/6_final.def $(TOP_PART_GDS) $(PART)/tns_part.lef flow/common/stream_gds.py

$(TOP)/6_final.gds: $(TOP)/stamps/gds
	$(RUN) 6_gds $(TOP)/logs/6_gds.log klayout -zz -rd design=tns_top \
	  -rd def_file=$(TOP)/6_final.def -rd gds_file=$@.tmp -rd lef_files="$(TOP_LEFS)" \
	  -rd cell_gds="$(TOP_CELL_GDS)" -rd allow_empty="$(TOP_EMPTY)" -r flow/common/stream_gds.py
	mv $@.tmp $@

# Picture of the routed top from its GDS, without the M8 and M9 supply mesh that would hide the rest
runs/tns_top_routed.png: $(TOP)/6_final.gds flow/gds_image.py
	klayout -zz -rd gds=$(TOP)/6_final.gds -rd image=$@ -rd width=300 -rd skip="80 90" -r flow/gds_image.py
