# kamet-ddc build and sign-off

SHELL := /bin/bash
DESIGN := kamet_ddc
CONFIG := signoff/$(DESIGN).toml
BUILD := build
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= 6

.PHONY: all ci ci-function ci-flow bench mutants coverage early signoff cases views clean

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

# constraints and taps on the placed database, every mode and corner
early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early -j $(SIGNOFF_CORES)

# what CI runs on every landing: the RTL checks beside the flow through placement
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci -j $(SIGNOFF_CORES)

ci-flow:
	$(MAKE) ci-place
	$(MAKE) early
	$(MAKE) floorplan-check

ci:
	$(MAKE) -j2 ci-function ci-flow

# every level from a clean checkout to GDS, then the sign-off and the project's own checks;
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
# The own checks run whatever the verdict, and the target fails if either failed.
SIGNOFF_FLAGS ?=
signoff: final
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(SIGNOFF_OUT)

# hand-off views, one timing view per session and corner
VIEWS := $(BUILD)/views
views: final
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
	  $(ORFS) do-generate_abstract CORNERS=$$corner && \
	  cp $(FLOW_RESULTS)/$(DESIGN)_$$corner.lib $(VIEWS)/ || exit 1; \
	done
	cp $(FLOW_RESULTS)/$(DESIGN).lef $(VIEWS)/
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/$(DESIGN).spef
	cp constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc $(VIEWS)/
