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
# ABC's area script maps with 'map', which works to the delay target. The speed script
# does not, and left the second multiplier stage an almost rippling adder, 62 ps short
# once placed. The target is 80% of the core period, for the wires, derates, setup and
# uncertainty that ABC does not see.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 750
export CLOCK_GATE_MIN_FLOPS = 4
export POST_SYNTH_TCL = $(BLOCK_DIR)/hooks/post_synth.tcl

# Floorplan
export CORE_UTILIZATION_TARGET = 0.53
export CORE_ASPECT_TARGET = 1.4
export CORE_MARGIN_TARGET = 2.16
# Die outline (um) fixed at RTL freeze. outline.tcl builds the core inside it and reports
# the outline that the synthesized area alone would give; the floorplan check holds the
# database to it and the utilization to its target.
export FROZEN_DIE = 202.068 145.530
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
# Clock nets stay on M5 to M7, whose figures the tree is built with
export MIN_CLK_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/hooks/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/hooks/post_global_place.tcl
# Width and height (um) of the box that placement keeps free at the clk_core tap
export CLOCK_TAP_BOX = 14 8
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/hooks/post_place.tcl

# Clock tree and repair
# SLVT buffers throughout the tree, the fastest the kit has, for the insertion budget.
# CTS_ARGS replaces the flow's own tree options, so the ones it needs are repeated here.
# hooks/pre_cts.tcl adds -clk_nets, one tree for each net out of the clock taps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(BLOCK_DIR)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_ADVANCE = 30
# The SRAMs stand at most this far (ps) ahead of their branch's latest register at
# placement, which leaves 30 ps of the 80 ps skew limit for routing
export SRAM_CLOCK_SKEW = 50
# Largest spacing (um) of the repeaters on an SRAM clock branch (clock.tcl)
export SRAM_CLOCK_STEP = 80
# A clock pin further than this (um) from its tree net's driver gets a buffer beside it (clock.tcl)
export CLOCK_FAR_PIN = 30
# Hold is repaired 5 ps past zero at the fast corner with placement parasitics, and the
# ECO step repairs what routing leaves. At 20 ps, three quarters of the endpoints that took
# buffers were scan inputs with less than 20 ps to find, and the repair added 7,559
# buffers in func where 5 ps needed 2,041. A trial routed at 5 ps missed hold at FF in
# shift by 1.3 ps at two endpoints.
export HOLD_SLACK_MARGIN = 5
# Slew repair works to 85% of the Liberty limit. At the full limit, the routed scan-enable
# nets of a full run reached 331 ps at SS and 336 ps at FF against 320 ps at 23 pins.
export SLEW_MARGIN = 15

# Global route
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/hooks/post_grt.tcl
export GRT_SETUP_LIMIT = 25

# Reports
# scan_mode selects the clock ahead of the reference pins of the port delays, and the
# stock metrics' report_checks -from then never ends.
export SKIP_REPORT_METRICS = 1
