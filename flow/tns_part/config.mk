# Partition synthesis settings for the flow's synth stage
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = tns_part
export DESIGN_NICKNAME = tns_part

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/part/*.v)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v)) \
                       $(EXTRA_VERILOG_FILES)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/tns_part/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Slow corner, no stock adder map, ABC only at the end of the script
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
export ASAP7_USE_VT ?= LVT RVT SLVT
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_MINIMUM_KEEP_SIZE ?= 0

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
