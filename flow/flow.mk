# Implementation flow targets (ORFS in $(FLOW_HOME)), included by the top Makefile

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BLOCK ?= kamet_ddc
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
FLOW_CPUS ?= 7-14

# The platform's own list, with DFFHQx4 added because it has no scan twin. The platform
# file overwrites this variable, so it is passed on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(FLOW_BLOCK)/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(FLOW_BLOCK)/base
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

.PHONY: synth floorplan place ci-place floorplan-check flow-report final

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

final:
	$(ORFS) finish

# Placed database with clean constraints, legal macros and connected supplies
ci-place: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place

# Placed database and flow settings held to the floorplan targets
floorplan-check: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

flow-report:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

$(PLACED_ODB): place
