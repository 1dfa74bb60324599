# kamet_ddc on ASAP7 (ORFS design configuration)

BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)

export DESIGN_NAME = kamet_ddc
export DESIGN_NICKNAME = kamet_ddc
export PLATFORM = asap7
export FLOW_LIB = $(PROJECT_DIR)/flow/lib

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/kamet_ddc_func.sdc
export FLOW_SDC = $(SDC_FILE)
export SDC_TEST_INPUTS = free

# Libraries and corners
# LVT comes first, so flops, ties and buffers are LVT; synthesis picks RVT and SLVT gates
# where they pay.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(BLOCK_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 941
export CLOCK_GATE_MIN_FLOPS = 4
export POST_SYNTH_TCL = $(BLOCK_DIR)/hooks/post_synth.tcl

# Floorplan
export CORE_UTILIZATION_TARGET = 0.53
export CORE_ASPECT_TARGET = 1.4
export CORE_MARGIN_TARGET = 2.16
export SRAM_CHANNEL_MIN = 14
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/hooks/outline.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export SRAM_HALO = 2.16
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export MACRO_ROWS_HALO_X = $(SRAM_HALO)
export MACRO_ROWS_HALO_Y = $(SRAM_HALO)
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/hooks/post_place.tcl

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 10
