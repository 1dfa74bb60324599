# Implementation flow targets (ORFS in $(FLOW_HOME)), included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BLOCK ?= kamet_ddc
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
FLOW_CPUS ?= 7-14

# The platform's own list, with DFFHQx4 added because it has no scan twin. The platform
# file overwrites this variable, so it is passed on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# The ORFS makefile is not safe in parallel, and a parallel top-level make (make ci runs
# -j2) would pass its job slots down, so ORFS always runs one job at a time.
ORFS = taskset -c $(FLOW_CPUS) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(FLOW_BLOCK)/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(FLOW_BLOCK)/base
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb

.PHONY: synth floorplan place cts grt route final ci-place floorplan-check flow-report clock-report

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# Clock tree and setup repair with the slow corner alone, then hold repair with the fast
# corner alone. With both loaded, OpenSTA gives a divided clock the other corner's source
# latency, and the repairs would chase misses that sign-off does not see. Hold is repaired
# in func with the flow's constraints, then in shift with sign-off's: the flow's own SDC
# has no scan_clk, and in shift the ring node's transfer registers feed the core on one
# clock.
HOLD_RUN = $(ORFS) CORNERS=fast RUN_SCRIPT=$(FLOW_ROOT)/flow/$(FLOW_BLOCK)/hold.tcl run
cts: place
	$(ORFS) CORNERS=slow cts
	if [ ! $(FLOW_RESULTS)/4_3_hold_shift.odb -nt $(FLOW_RESULTS)/4_1_cts.odb ]; then \
	  $(HOLD_RUN) HOLD_MODE=func HOLD_INPUT=4_1_cts HOLD_OUTPUT=4_2_hold RUN_LOG_NAME_STEM=4_2_hold && \
	  $(HOLD_RUN) HOLD_MODE=shift HOLD_INPUT=4_2_hold HOLD_OUTPUT=4_3_hold_shift \
	    RUN_LOG_NAME_STEM=4_3_hold_shift && \
	  cp $(FLOW_RESULTS)/4_3_hold_shift.odb $(FLOW_RESULTS)/4_cts.odb; \
	fi

# Global route stops on overflow, or on a setup miss beyond GRT_SETUP_LIMIT (hooks/post_grt.tcl).
# Its repair sees the slow corner only, so it may not remove buffers: the fast corner's
# hold buffers would look redundant to it.
grt: cts
	$(ORFS) CORNERS=slow SKIP_BUFFER_REMOVAL=1 grt

route: grt
	$(ORFS) CORNERS=slow route

# Fill, the final database and the GDS
final: route
	$(ORFS) CORNERS=slow finish

# Placed database with clean constraints, legal macros and connected supplies
ci-place: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place

# Placed database and flow settings held to the floorplan targets
floorplan-check: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

flow-report:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

# Insertion delay by branch and slack, one corner a session, on the tree's database
# (CLOCK_STAGE=4_cts, placement parasitics) or the final one (CLOCK_STAGE=6_final, its SPEF)
CLOCK_STAGE ?= 6_final
CLOCK_PARASITICS = $(if $(filter 6_final,$(CLOCK_STAGE)),CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef)
clock-report:
	for corner in slow fast; do \
	  $(ORFS) CORNERS=$$corner CHECK_ODB=$(FLOW_RESULTS)/$(CLOCK_STAGE).odb $(CLOCK_PARASITICS) \
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_clocks.tcl RUN_LOG_NAME_STEM=clocks_$(CLOCK_STAGE)_$$corner || exit 1; \
	done

$(PLACED_ODB): place
