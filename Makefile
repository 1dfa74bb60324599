# kamet-ddc build and sign-off

SHELL := /bin/bash
DESIGN := kamet_ddc
CONFIG := signoff/$(DESIGN).toml
BUILD := build
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= 6

.PHONY: all ci ci-function ci-flow bench mutants coverage early signoff signoff-base cases views views-check clean

all: ci

# vectors from the reference model
cases:
	python3 model/make_cases.py
	python3 model/check_model.py

# function checks on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(SIGNOFF_CORES)

mutants:
	signoff run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j $(SIGNOFF_CORES)

coverage:
	signoff run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage -j $(SIGNOFF_CORES)

include flow/flow.mk
-include scripts/checks.mk
include eco/eco.mk
include grade/grade.mk

# constraints and taps on the placed database, every mode and corner
early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early -j $(SIGNOFF_CORES)

# what CI runs on every landing: the RTL checks beside the flow through placement, the
# ECO's patched sources through the bench, and the grade's lock and design description
ci-function:
	python3 model/check_model.py
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci -j $(SIGNOFF_CORES)

ci-flow:
	$(MAKE) ci-place
	$(MAKE) early
	$(MAKE) floorplan-check

ci:
	$(MAKE) -j4 ci-function ci-flow eco-bench grade-design

# Releases 1.1 and 1.2 and the 1.2 GHz grade from a clean checkout. Release 1.1's flow
# (FLOW_CPUS) and the grade's (GRADE_CPUS) run side by side to GDS. Release 1.1's
# sign-off, own checks, floorplan check and views then run beside the ECO of release 1.2
# to GDS, whose sign-off, checks and views (the hand-off of release 1.2) follow; the
# grade's sign-off, checks and views start once release 1.2's database stands, which its
# [frozen] section reads. SIGNOFF_FLAGS=--record writes the three runs' figures to
# runs/signoff.csv. Everything after a sign-off runs whatever the verdict, and the target
# fails if any part failed.
SIGNOFF_FLAGS ?=
signoff:
	status=0; \
	$(MAKE) -k -j3 signoff-base eco-signoff grade-signoff || status=1; \
	$(MAKE) -j4 views-check $(ECO_VIEWS) || status=1; \
	exit $$status

signoff-base: final
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) floorplan-check || status=1; \
	$(MAKE) -j4 views-check || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(SIGNOFF_OUT)

# Hand-off views, from the final database and the sign-off run's layout export and
# parasitics. They depend on those files alone, so no flow stage runs for them.
VIEWS := $(BUILD)/views
VIEWS_RUN := $(SIGNOFF_OUT)/full
VIEWS_RESULTS := $(FLOW_RESULTS)
VIEWS_NETLIST := $(VIEWS_RUN)/layout/final.v
VIEWS_CORNERS := SS TT FF
VIEWS_THREADS ?= 2
VIEWS_STA = sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_LOG = $(VIEWS)/logs

# Port conditions of the timing models: every input at one transition (ps) with no
# driving cell, outputs into the func SDC's load (fF). The read-back check holds each
# model to the flat routed block within the tolerance (ps).
VIEWS_INPUT_TRANSITION := 20
VIEWS_LOAD := 4
VIEWS_TOLERANCE := 1
VIEWS_SDC_PREFIX := constraints/$(DESIGN)
VIEWS_CORE_PERIOD := 941.2
VIEWS_PORTS = INPUT_TRANSITION=$(VIEWS_INPUT_TRANSITION) OUTPUT_LOAD=$(VIEWS_LOAD) SDC=$(VIEWS_SDC_PREFIX)_func.sdc \
  CORE_PERIOD=$(VIEWS_CORE_PERIOD)

VIEWS_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN)_func_$(corner).lib $(VIEWS)/$(DESIGN)_func_$(corner)_early.lib \
    $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc

views: $(VIEWS_FILES)

$(VIEWS)/$(DESIGN).gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(VIEWS_NETLIST)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN)_%.spef: $(VIEWS_RUN)/parasitics/%.spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).lef: $(VIEWS_RESULTS)/6_final.odb scripts/views_lef.tcl
	@mkdir -p $(VIEWS_LOG)
	ODB=$< OUTPUT=$@ openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_lef.tcl \
	  > $(VIEWS_LOG)/lef.log 2>&1 || { tail -20 $(VIEWS_LOG)/lef.log; rm -f $@; exit 1; }

# One corner a session: with several loaded, a model's arcs mix the corners. Each
# session writes the corner's model and its early twin, for hold.
$(VIEWS)/$(DESIGN)_func_%.lib $(VIEWS)/$(DESIGN)_func_%_early.lib: $(VIEWS_NETLIST) $(VIEWS_RUN)/parasitics/%.spef $(VIEWS_SDC_PREFIX)_func.sdc \
    scripts/views_design.tcl scripts/views_corner.tcl scripts/views_liberty.tcl
	@mkdir -p $(VIEWS_LOG)
	CORNER=$* NETLIST=$(VIEWS_NETLIST) SPEF=$(VIEWS_RUN)/parasitics/$*.spef OUTPUT=$(VIEWS)/$(DESIGN)_func_$*.lib \
	  $(VIEWS_PORTS) $(VIEWS_STA) scripts/views_liberty.tcl > $(VIEWS_LOG)/liberty_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_LOG)/liberty_$*.log; rm -f $(VIEWS)/$(DESIGN)_func_$*.lib $(VIEWS)/$(DESIGN)_func_$*_early.lib; exit 1; }

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS_SDC_PREFIX)_%.sdc $(VIEWS_NETLIST) $(VIEWS_RUN)/parasitics/SS.spef \
    scripts/views_design.tcl scripts/views_sdc.tcl
	@mkdir -p $(VIEWS_LOG)
	MODE=$* SOURCE=$< NETLIST=$(VIEWS_NETLIST) SPEF=$(VIEWS_RUN)/parasitics/SS.spef OUTPUT=$@ \
	  $(VIEWS_STA) scripts/views_sdc.tcl > $(VIEWS_LOG)/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_LOG)/sdc_$*.log; rm -f $@; exit 1; }

# Read-back check of the views: LEF against the floorplan, each model against flat timing
# of the hand-off netlist with that corner's SPEF, each SDC read alone. Every part runs,
# and the target fails at the end if one failed. The port table is port_timing.txt.
VIEWS_CHECK := $(VIEWS)/check
views-check: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_CHECK)
	@set -o pipefail; status=0; rm -f $(VIEWS_CHECK)/*.txt; \
	LEF=$(VIEWS)/$(DESIGN).lef NETLIST=$(VIEWS)/$(DESIGN).v \
	  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_check_lef.tcl 2>&1 \
	  | grep -E '^lef: |rror' | tee $(VIEWS_CHECK)/lef.txt || status=1; \
	for corner in $(VIEWS_CORNERS); do \
	  settings="CORNER=$$corner NETLIST=$(VIEWS)/$(DESIGN).v SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef $(VIEWS_PORTS) \
	    FLAT=$(VIEWS_CHECK)/flat_$$corner.tsv MODEL=$(VIEWS)/$(DESIGN)_func_$$corner.lib \
	    TABLE=$(VIEWS_CHECK)/port_timing_$$corner.txt TOLERANCE=$(VIEWS_TOLERANCE)"; \
	  env $$settings SIDE=flat $(VIEWS_STA) scripts/views_check_timing.tcl > $(VIEWS_CHECK)/flat_$$corner.log 2>&1 \
	    || { tail -5 $(VIEWS_CHECK)/flat_$$corner.log; status=1; continue; }; \
	  env $$settings SIDE=model $(VIEWS_STA) scripts/views_check_timing.tcl 2>&1 \
	    | grep -E '^views |rror' | tee $(VIEWS_CHECK)/model_$$corner.txt || status=1; \
	done; \
	for mode in func shift; do \
	  MODE=$$mode SDC=$(VIEWS)/$(DESIGN)_$$mode.sdc NETLIST=$(VIEWS)/$(DESIGN).v \
	    $(VIEWS_STA) scripts/views_check_sdc.tcl 2>&1 | grep -E '^sdc |rror' | tee $(VIEWS_CHECK)/sdc_$$mode.txt || status=1; \
	done; \
	cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/port_timing_$(corner).txt) > $(VIEWS)/port_timing.txt 2>/dev/null || status=1; \
	cat $(VIEWS_CHECK)/lef.txt $(VIEWS_CHECK)/model_*.txt $(VIEWS_CHECK)/sdc_*.txt > $(VIEWS)/views_check.txt; \
	if [ $$status -ne 0 ]; then echo "views-check: FAIL"; exit 1; fi; \
	echo "views-check: PASS"
