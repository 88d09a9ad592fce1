# Top synthesis settings for the flow's synth stage; tns_part is a black box (hardened block)
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = tns_top
export DESIGN_NICKNAME = tns_top

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.v)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v)) \
                       $(PART_BLACKBOX)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/tns_top/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
export ASAP7_USE_VT ?= LVT RVT SLVT
export SYNTH_HIERARCHICAL = 0
