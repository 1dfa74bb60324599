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
GRADE_RESULTS = $(GRADE_WORK)/results/asap7/$(GRADE)/base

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

.PHONY: grade-sources grade-place grade-final grade-status grade-bench grade-paths grade-paths-run grade-signoff grade-function-idle grade-grt grade-design grade-idle-sources grade-pins grade-floorplan-check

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

# Sign-off of the grade, then the project's own checks and the grade's views with their
# read-back check. Its [frozen] section reads release 1.2's final database.
# The idle power check takes its activity from the idle run of the bench copy below, since
# the locked idle test fails at the grade's clock before its idle window.
GRADE_CHECKS = CHECKS_RUN=$(SIGNOFF_OUT)/grade CHECKS_BUILD=$(BUILD)/checks_1200 CHECKS_CONFIG=$(GRADE_CONFIG) \
  CHECKS_IDLE=$(SIGNOFF_OUT)/grade_idle CHECKS_SDC_PREFIX=constraints/$(GRADE) \
  'CHECKS_IDLE_DEFINES=-D grade_design=$(GRADE_IDLE_DESIGN)'

GRADE_VIEWS = VIEWS=$(BUILD)/views_1200 VIEWS_RUN=$(SIGNOFF_OUT)/grade VIEWS_RESULTS=$(GRADE_RESULTS) \
  VIEWS_SDC_PREFIX=constraints/$(GRADE) VIEWS_CORE_PERIOD=833.3
grade-signoff: grade-final eco-final grade-idle-sources
	status=0; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/grade -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) checks $(GRADE_CHECKS) || status=1; \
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
