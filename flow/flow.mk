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
# -j2) would pass its job slots down, so ORFS always runs one job at a time. Settings that
# change results go in ORFS_SETTINGS, which the stamps hash.
ORFS_SETTINGS = DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS = taskset -c $(FLOW_CPUS) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(FLOW_BLOCK)/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) $(ORFS_SETTINGS)

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(FLOW_BLOCK)/base
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb

.PHONY: synth floorplan place cts grt route eco final ci-place floorplan-check flow-report clock-report \
  flow-status flow-adopt

# Stamps
# Each step reruns when the content of what it reads changes, never by file dates: a new
# checkout dates every source after the results kept in build/. A stamp holds the hashes of
# the project files that the step reads, of the settings that change its result, of the
# earlier step's results that it reads and of its own results. The steps call ORFS's do-*
# targets, which run unconditionally, because ORFS's own date checks would rerun a stage
# after every checkout and miss changed hook scripts, which it does not track.
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_STEPS = synth floorplan place cts hold_func hold_shift grt route eco final
BLOCK_DIR = flow/$(FLOW_BLOCK)
SDC_HELPERS = /opt/signoff/sdc.tcl

# config.mk is read by every step, so a change there reruns the flow from synthesis.
# Command-line variables reach ORFS too and count as settings, all but the project's own.
FLOW_OVERRIDES = $(filter-out FLOW_% SIGNOFF_% CHECKS_% CLOCK_STAGE, \
  $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name))))
STAMP_COMMON = --input $(BLOCK_DIR)/config.mk --tool openroad \
  --digest 'orfs_scripts=$(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts/*.* $(FLOW_HOME)/platforms/asap7/*.mk $(FLOW_HOME)/platforms/asap7/*.tcl' \
  --setting "orfs_settings=$(ORFS_SETTINGS)" $(foreach name,$(FLOW_OVERRIDES),--setting '$(name)=$($(name))')

# Placement, and every step that repairs or routes after it, repeats exactly only at one
# thread count
STAMP_THREADS = --setting 'NUM_CORES=$(FLOW_THREADS)'

# The step's commands count as a setting, without ORFS's fixed arguments and the folders
stamp_run = $(subst $(FLOW_ROOT)/,,$(subst $(FLOW_RESULTS)/,,$(subst $(ORFS),orfs,$($(1)_run))))
stamp = python3 $(FLOW_ROOT)/flow/stamp.py $(1) $(2) --root $(FLOW_ROOT) --results $(FLOW_RESULTS) \
  --stamps $(FLOW_STAMPS) $(STAMP_COMMON) --setting 'run=$(call stamp_run,$(2))' \
  $(foreach item,$($(2)_inputs),--input '$(item)') $($(2)_settings) \
  $(foreach item,$($(2)_reads),--reads $(item)) $(foreach item,$($(2)_writes),--writes $(item))

# Runs a step's commands when its stamp is stale, then stamps it; an error of the stamp
# tool stops make
run_step = $(call stamp,check,$(1)); status=$$?; \
  if [ $$status -eq 1 ]; then $($(1)_run) && $(call stamp,commit,$(1)); else exit $$status; fi

# Each step as current or stale and why, running nothing. A step after a stale one is
# stale too.
flow-status:
	@after=""; $(foreach step,$(FLOW_STEPS),$(call stamp,check,$(step)) $$after; status=$$?; \
	  if [ $$status -eq 1 ]; then after="--after $(step)"; elif [ $$status -ne 0 ]; then exit $$status; fi;) true

# Stamps the results already in build/flow, step by step up to the first that has none,
# without running anything. It trusts that those results came from the sources as they
# are now, so use it only on a build folder known to match the checkout.
flow-adopt:
	@$(foreach step,$(FLOW_STEPS),$(call stamp,adopt,$(step)); status=$$?; \
	  if [ $$status -eq 1 ]; then exit 0; elif [ $$status -ne 0 ]; then exit $$status; fi;) true

# The clock period file is written only when it is older than the constraints, so it is
# removed to take ABC_CLOCK_PERIOD_IN_PS afresh.
synth_inputs = rtl/*.sv constraints/$(FLOW_BLOCK)_func.sdc $(SDC_HELPERS) $(BLOCK_DIR)/synth.tcl \
  $(BLOCK_DIR)/hooks/post_synth.tcl flow/lib/*.tcl
synth_settings = --tool yosys
synth_writes = 1_2_yosys.v 1_synth.odb 1_synth.sdc
synth_run = rm -f $(FLOW_RESULTS)/clock_period.txt && $(ORFS) do-yosys-canonicalize do-yosys do-1_synth
synth:
	@$(call run_step,synth)

floorplan_inputs = $(BLOCK_DIR)/hooks/outline.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl flow/lib/*.tcl
floorplan_reads = 1_synth.odb 1_synth.sdc
floorplan_writes = 2_floorplan.odb 2_floorplan.sdc
floorplan_run = $(ORFS) do-floorplan
floorplan: synth
	@$(call run_step,floorplan)

place_inputs = $(BLOCK_DIR)/pins.tcl $(BLOCK_DIR)/hooks/pre_place.tcl $(BLOCK_DIR)/hooks/post_global_place.tcl \
  $(BLOCK_DIR)/hooks/post_place.tcl flow/lib/*.tcl
place_settings = $(STAMP_THREADS)
place_reads = 2_floorplan.odb 2_floorplan.sdc
place_writes = 3_place.odb 3_place.sdc
place_run = $(ORFS) do-place
place: floorplan
	@$(call run_step,place)

# Clock tree and setup repair with the slow corner alone, then hold repair with the fast
# corner alone. With both loaded, OpenSTA gives a divided clock the other corner's source
# latency, and the repairs would chase misses that sign-off does not see. Hold is repaired
# in func with the flow's constraints, then in shift with sign-off's: the flow's own SDC
# has no scan_clk, and in shift the ring node's transfer registers feed the core on one
# clock.
cts_inputs = $(BLOCK_DIR)/hooks/pre_cts.tcl $(BLOCK_DIR)/clock.tcl flow/lib/*.tcl \
  constraints/$(FLOW_BLOCK)_func.sdc $(SDC_HELPERS)
cts_settings = $(STAMP_THREADS)
cts_reads = 3_place.odb 3_place.sdc
cts_writes = 4_1_cts.odb 4_cts.sdc
cts_run = $(ORFS) CORNERS=slow do-4_1_cts

HOLD_RUN = $(ORFS) CORNERS=fast RUN_SCRIPT=$(FLOW_ROOT)/$(BLOCK_DIR)/hold.tcl run
hold_func_inputs = $(BLOCK_DIR)/hold.tcl flow/lib/*.tcl constraints/$(FLOW_BLOCK)_func.sdc $(SDC_HELPERS)
hold_func_settings = $(STAMP_THREADS)
hold_func_reads = 4_1_cts.odb
hold_func_writes = 4_2_hold.odb
hold_func_run = rm -f $(FLOW_RESULTS)/4_2_hold.odb && \
  $(HOLD_RUN) HOLD_MODE=func HOLD_INPUT=4_1_cts HOLD_OUTPUT=4_2_hold RUN_LOG_NAME_STEM=4_2_hold

hold_shift_inputs = $(BLOCK_DIR)/hold.tcl flow/lib/*.tcl constraints/$(FLOW_BLOCK)_shift.sdc $(SDC_HELPERS)
hold_shift_settings = $(STAMP_THREADS)
hold_shift_reads = 4_2_hold.odb
hold_shift_writes = 4_3_hold_shift.odb 4_cts.odb
hold_shift_run = rm -f $(FLOW_RESULTS)/4_3_hold_shift.odb && \
  $(HOLD_RUN) HOLD_MODE=shift HOLD_INPUT=4_2_hold HOLD_OUTPUT=4_3_hold_shift RUN_LOG_NAME_STEM=4_3_hold_shift && \
  cp $(FLOW_RESULTS)/4_3_hold_shift.odb $(FLOW_RESULTS)/4_cts.odb

cts: place
	@$(call run_step,cts)
	@$(call run_step,hold_func)
	@$(call run_step,hold_shift)

# Global route stops on overflow, or on a setup miss beyond GRT_SETUP_LIMIT (hooks/post_grt.tcl).
# Its repair sees the slow corner only, so it may not remove buffers: the fast corner's
# hold buffers would look redundant to it.
grt_inputs = $(BLOCK_DIR)/hooks/post_grt.tcl flow/lib/*.tcl
grt_settings = $(STAMP_THREADS)
grt_reads = 4_cts.odb 4_cts.sdc
grt_writes = 5_1_grt.odb 5_1_grt.sdc
grt_run = $(ORFS) CORNERS=slow SKIP_BUFFER_REMOVAL=1 do-5_1_grt
grt: cts
	@$(call run_step,grt)

# Detailed route and fill cells. ORFS's copy to 5_route is left to the ECO step.
route_settings = $(STAMP_THREADS)
route_reads = 5_1_grt.odb 5_1_grt.sdc
route_writes = 5_3_fillcell.odb
route_run = $(ORFS) CORNERS=slow do-5_2_route do-5_3_fillcell
route: grt
	@$(call run_step,route)

# ECO on the routed database: hold at the fast corner, then setup at the slow one. Its
# result becomes 5_route, which ORFS's fill and final report read. The inputs take in
# every constraint and library file, whichever the script reads.
ECO_RUN = $(ORFS) RUN_SCRIPT=$(FLOW_ROOT)/$(BLOCK_DIR)/eco.tcl run
eco_inputs = $(BLOCK_DIR)/eco.tcl flow/lib/*.tcl constraints/*.sdc $(SDC_HELPERS)
eco_settings = $(STAMP_THREADS)
eco_reads = 5_3_fillcell.odb 5_1_grt.sdc
eco_writes = 5_4_eco_hold.odb 5_4_eco.odb 5_route.odb 5_route.sdc
eco_run = rm -f $(addprefix $(FLOW_RESULTS)/,$(eco_writes)) && \
  $(ECO_RUN) CORNERS=fast ECO_MODE=hold ECO_INPUT=5_3_fillcell ECO_OUTPUT=5_4_eco_hold RUN_LOG_NAME_STEM=5_4_eco_hold && \
  $(ECO_RUN) CORNERS=slow ECO_MODE=setup ECO_INPUT=5_4_eco_hold ECO_OUTPUT=5_4_eco RUN_LOG_NAME_STEM=5_4_eco && \
  cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb && \
  cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc
eco: route
	@$(call run_step,eco)

# Fill, the final database and the GDS
final_settings = --tool klayout
final_reads = 5_route.odb 5_route.sdc
final_writes = 6_final.odb 6_final.sdc 6_final.v 6_final.def 6_final.spef 6_final.gds
final_run = $(ORFS) CORNERS=slow do-finish do-gds
final: eco
	@$(call run_step,final)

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
