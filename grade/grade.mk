# Speed grade at 1.2 GHz (release 1.3), included by the top Makefile after eco/eco.mk.
# The grade is release 1.2's function, implemented anew in the released outline with
# clk_core at 833.3 ps. Its sources are release 1.2's patched copy; its flow is the
# released flow (flow/flow.mk) run on its own design folder (flow/kamet_ddc_1200), its
# own constraints and its own build folder, so the released steps and stamps are untouched.

GRADE := $(DESIGN)_1200
GRADE_PERIOD_NS := 0.8333
GRADE_PATCHES := $(ECO_PATCHES)
GRADE_SOURCES := $(BUILD)/grade/src
GRADE_DESIGN := $(BUILD)/grade/design.json
GRADE_CONFIG := signoff/$(GRADE).toml
GRADE_WORK ?= $(FLOW_ROOT)/$(BUILD)/flow_1200
GRADE_RESULTS = $(GRADE_WORK)/results/asap7/$(GRADE)/clock

# The grade runs at its own pinned thread count, so that it can build beside release 1.1
# (8 threads on FLOW_CPUS, 7 to 14) on the other cores and still repeat exactly.
GRADE_THREADS := 7
GRADE_CPUS ?= 0-6

# The released flow's steps with the grade's design folder and build folder. Synthesis
# reads the patched copy, so its stamp takes that copy's sources in place of rtl/.
GRADE_SYNTH_INPUTS = $(GRADE_SOURCES)/rtl/*.sv constraints/$(GRADE)_func.sdc $(SDC_HELPERS) \
  flow/$(GRADE)/synth.tcl flow/$(GRADE)/hooks/post_synth.tcl flow/lib/*.tcl
# The grade's own variables given on make's command line are kept out of the sub-makes,
# since the flow's stamps count every command-line variable as a setting, and which
# cores or build folder a run used changes no result.
MAKEOVERRIDES := $(filter-out GRADE_%,$(MAKEOVERRIDES))
GRADE_FLOW = $(MAKE) --no-print-directory FLOW_BLOCK=$(GRADE) FLOW_WORK=$(GRADE_WORK) \
  FLOW_THREADS=$(GRADE_THREADS) FLOW_CPUS=$(GRADE_CPUS) 'synth_inputs=$(GRADE_SYNTH_INPUTS)'

.PHONY: grade-sources grade-place grade-final grade-clock grade-clock-run grade-clock-edit-run grade-clock-route-run grade-clock-repair-run grade-clock-status-run grade-status grade-bench grade-paths grade-paths-run grade-signoff grade-function-idle grade-grt grade-design grade-idle-sources grade-pins grade-floorplan-check

# Release 1.2's patched copy of the sources, and its design description with clk_core at
# the grade's period
grade-sources:
	$(call copy_sources,$(GRADE_SOURCES),$(BUILD)/grade/design_copy.json,$(GRADE_PATCHES))
	python3 grade/design_grade.py $(BUILD)/grade/design_copy.json clk_core $(GRADE_PERIOD_NS) $(GRADE_DESIGN)

grade-place: grade-sources
	$(GRADE_FLOW) place

grade-final: grade-sources
	$(GRADE_FLOW) final

grade-status: grade-sources
	@$(GRADE_FLOW) flow-status
	@$(GRADE_FLOW) grade-clock-status-run

# Clock-net ECO on the grade's routed database (grade/clock_eco.tcl), in the flow variant
# "clock" of the grade's build folder: the script's edits, the released ECO script's route
# pass for the changed nets, its timing repair (hold at the fast corner, then setup at the
# slow one, as the flow's eco step), and the final database and GDS. Its steps are stamped
# as the flow's; they run in the grade's flow (GRADE_FLOW), never on their own.
grade-clock: grade-sources
	$(GRADE_FLOW) grade-clock-run

CLOCK_RESULTS = $(FLOW_WORK)/results/asap7/$(FLOW_BLOCK)/clock
CLOCK_ORFS = $(ORFS) FLOW_VARIANT=clock
CLOCK_ECO_RUN = $(CLOCK_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/$(BLOCK_DIR)/eco.tcl run
CLOCK_STEPS = clock_edit clock_route clock_repair clock_final
# The flow's stamp (flow/flow.mk), with the variant's results folder: the stamp tool takes
# the last --results given
clock_stamp = $(call stamp,$(1),$(2)) --results $(CLOCK_RESULTS)
clock_run_step = $(if $(filter $(GRADE),$(FLOW_BLOCK)),,$(error the clock ECO runs in the grade's flow: make grade-clock)) \
  $(call clock_stamp,check,$(1)); status=$$?; \
  if [ $$status -eq 1 ]; then $($(1)_run) && $(call clock_stamp,commit,$(1)); else exit $$status; fi

grade-clock-status-run:
	@after=""; $(foreach step,$(CLOCK_STEPS),$(call clock_stamp,check,$(step)) $$after; status=$$?; \
	  if [ $$status -eq 1 ]; then after="--after $(step)"; elif [ $$status -ne 0 ]; then exit $$status; fi;) true

clock_edit_inputs = grade/clock_eco.tcl flow/lib/*.tcl constraints/$(FLOW_BLOCK)_func.sdc $(SDC_HELPERS) \
  $(FLOW_RESULTS)/5_route.odb
clock_edit_settings = $(STAMP_THREADS)
clock_edit_writes = 5_5_clock.odb
clock_edit_run = rm -f $(CLOCK_RESULTS)/5_5_clock.odb && mkdir -p $(CLOCK_RESULTS) && \
  $(CLOCK_ORFS) CORNERS=slow CLOCK_ECO_INPUT=$(FLOW_RESULTS)/5_route.odb CLOCK_ECO_OUTPUT=5_5_clock \
    RUN_SCRIPT=$(FLOW_ROOT)/grade/clock_eco.tcl RUN_LOG_NAME_STEM=5_5_clock run
grade-clock-edit-run: final
	@$(call clock_run_step,clock_edit)

clock_route_inputs = $(BLOCK_DIR)/eco.tcl flow/lib/*.tcl
clock_route_settings = $(STAMP_THREADS)
clock_route_reads = 5_5_clock.odb
clock_route_writes = 5_5_clock_routed.odb
clock_route_run = $(CLOCK_ECO_RUN) CORNERS=fast ECO_MODE=hold ECO_PASS=route ECO_PASS_INPUT=5_5_clock \
  ECO_PASS_OUTPUT=5_5_clock_routed RUN_LOG_NAME_STEM=5_5_clock_routed
grade-clock-route-run: grade-clock-edit-run
	@$(call clock_run_step,clock_route)

clock_repair_inputs = $(BLOCK_DIR)/eco.tcl flow/lib/*.tcl constraints/*.sdc $(SDC_HELPERS) $(FLOW_RESULTS)/5_route.sdc
clock_repair_settings = $(STAMP_THREADS)
clock_repair_reads = 5_5_clock_routed.odb
clock_repair_writes = 5_6_clock_hold.odb 5_6_clock.odb 5_route.odb 5_route.sdc
clock_repair_run = rm -f $(addprefix $(CLOCK_RESULTS)/,$(clock_repair_writes)) && \
  $(CLOCK_ECO_RUN) CORNERS=fast ECO_MODE=hold ECO_INPUT=5_5_clock_routed ECO_OUTPUT=5_6_clock_hold \
    RUN_LOG_NAME_STEM=5_6_clock_hold && \
  $(CLOCK_ECO_RUN) CORNERS=slow ECO_MODE=setup ECO_INPUT=5_6_clock_hold ECO_OUTPUT=5_6_clock \
    RUN_LOG_NAME_STEM=5_6_clock && \
  cp $(CLOCK_RESULTS)/5_6_clock.odb $(CLOCK_RESULTS)/5_route.odb && \
  cp $(FLOW_RESULTS)/5_route.sdc $(CLOCK_RESULTS)/5_route.sdc
grade-clock-repair-run: grade-clock-route-run
	@$(call clock_run_step,clock_repair)

clock_final_settings = --tool klayout
clock_final_reads = 5_route.odb 5_route.sdc
clock_final_writes = 6_final.odb 6_final.sdc 6_final.v 6_final.def 6_final.spef 6_final.gds
clock_final_run = $(CLOCK_ORFS) CORNERS=slow do-finish do-gds
grade-clock-run: grade-clock-repair-run
	@$(call clock_run_step,clock_final)

# The grade's lock and design description, for CI
grade-design: grade-sources
	signoff run $(GRADE_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/grade_design -j $(SIGNOFF_CORES)

# Function checks of the grade's sources at its clock
grade-bench: grade-sources
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/grade_bench -j $(SIGNOFF_CORES)

# Worst setup paths by class at the slow corner, on one stage's database (PATHS_STAGE)
PATHS_STAGE ?= 3_place
grade-paths:
	$(GRADE_FLOW) PATHS_STAGE=$(PATHS_STAGE) grade-paths-run

grade-paths-run:
	$(ORFS) CORNERS=slow PATHS_STAGE=$(PATHS_STAGE) run RUN_SCRIPT=$(FLOW_ROOT)/grade/report_paths.tcl \
	  RUN_LOG_NAME_STEM=paths_$(PATHS_STAGE)

# Sign-off of the grade, then the project's own checks, the floorplan check and the
# grade's views with their read-back check. Its [frozen] section reads release 1.2's final
# database.
# The idle power check takes its activity from the idle run of the bench copy below, since
# the locked idle test fails at the grade's clock before its idle window.
GRADE_CHECKS = CHECKS_RUN=$(SIGNOFF_OUT)/grade CHECKS_BUILD=$(BUILD)/checks_1200 CHECKS_CONFIG=$(GRADE_CONFIG) \
  CHECKS_IDLE=$(SIGNOFF_OUT)/grade_idle CHECKS_SDC_PREFIX=constraints/$(GRADE) \
  'CHECKS_IDLE_DEFINES=-D grade_design=$(GRADE_IDLE_DESIGN)'

GRADE_VIEWS = VIEWS=$(BUILD)/views_1200 VIEWS_RUN=$(SIGNOFF_OUT)/grade VIEWS_RESULTS=$(GRADE_RESULTS) \
  VIEWS_SDC_PREFIX=constraints/$(GRADE) VIEWS_CORE_PERIOD=833.3
grade-signoff: grade-clock eco-final grade-idle-sources
	status=0; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/grade -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) checks $(GRADE_CHECKS) || status=1; \
	$(MAKE) grade-floorplan-check || status=1; \
	$(MAKE) -j4 views-check $(GRADE_VIEWS) || status=1; \
	exit $$status

# Stand-in for the locked bench's idle test at the grade's clock. That test reads STATUS
# a fixed 105 ring periods (2.1 us) after the core reset, meant as about 1,030 samples at
# 1.0625 GHz; at 1.2 GHz it is about 1,140 samples, after STATUS.idle has risen, so no read
# lands between filled and idle. The copy below moves that read to 94 ring periods, the
# same sample count at 1.2 GHz, and changes nothing else. The stand-in runs the bench,
# coverage and mutant checks on it, since the failing locked test stops the latter two
# on the grade's own bench. The locked test itself stays in the grade's sign-off, as a
# listed miss.
GRADE_IDLE_SOURCES := $(BUILD)/grade/idle_src
GRADE_IDLE_READ := 94
GRADE_IDLE_DESIGN := $(BUILD)/grade/idle_design.json
# The grade's configuration under a name of its own, so that the grade's pending rows for
# the locked test do not apply to the copy
GRADE_IDLE_CONFIG := signoff/$(GRADE)_idle.toml
grade-idle-sources:
	$(call copy_sources,$(GRADE_IDLE_SOURCES),$(BUILD)/grade/idle_copy.json,$(GRADE_PATCHES))
	test "$$(grep -c 'while (ring_cycle < start + 105)' $(GRADE_IDLE_SOURCES)/tb/kamet_ddc_tb_runs.svh)" = 1
	sed -i 's/while (ring_cycle < start + 105)/while (ring_cycle < start + $(GRADE_IDLE_READ))/' \
	  $(GRADE_IDLE_SOURCES)/tb/kamet_ddc_tb_runs.svh
	python3 grade/design_grade.py $(BUILD)/grade/idle_copy.json clk_core $(GRADE_PERIOD_NS) $(GRADE_IDLE_DESIGN)

grade-function-idle: grade-idle-sources
	signoff run $(GRADE_IDLE_CONFIG) --only design,bench,coverage,mutants -D grade_design=$(GRADE_IDLE_DESIGN) \
	  --out $(SIGNOFF_OUT)/grade_function_idle -j $(SIGNOFF_CORES)

# The flow up to global route, where closure ideas are judged
grade-grt: grade-sources
	$(GRADE_FLOW) grt

# The grade's pin placement: release 1.1's, as OpenROAD wrote it in that flow's pin step
# (write_pin_placement), which release 1.2 kept. Run once; its output is committed.
grade-pins: $(FLOW_RESULTS)/3_2_place_iop.tcl
	{ echo "# kamet_ddc 1.2 GHz grade pins (PRE_IO_PLACEMENT_TCL), generated by make grade-pins: do not edit"; \
	  echo "#"; \
	  echo "# The grade drops into the standard part's sites, so every pin takes the place that release"; \
	  echo "# 1.1's pin step gave it and release 1.2 kept: the lines below are that step's own"; \
	  echo "# write_pin_placement output (3_2_place_iop.tcl). The place_pins that follows this hook"; \
	  echo "# then has no pin left to place."; \
	  cat $<; } > flow/$(GRADE)/pins.tcl

# The floorplan check on the grade's placed database
grade-floorplan-check:
	$(GRADE_FLOW) floorplan-check
