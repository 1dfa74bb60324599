# kamet-ddc build and sign-off

SHELL := /bin/bash
DESIGN := kamet_ddc
CONFIG := signoff/$(DESIGN).toml
BUILD := build
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all ci bench mutants coverage early signoff cases clean

all: ci

# vectors from the reference model
cases:
	python3 model/make_cases.py

# function checks on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

include flow/flow.mk

# constraints and taps on the placed database, every mode and corner
early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

# what CI runs on every landing
ci: bench mutants ci-place early floorplan-check

signoff: final
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf $(BUILD)/flow $(BUILD)/$(DESIGN) $(SIGNOFF_OUT)
