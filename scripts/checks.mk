# Project checks on the outputs of the full sign-off run (build/signoff/full), included by the top Makefile

CHECKS_RUN := build/signoff/full
CHECKS_BUILD := build/checks
CHECKS_CONFIG := signoff/kamet_ddc.toml
CHECKS_IDLE := build/signoff/idle
CHECKS_SDC_PREFIX := constraints/kamet_ddc
CHECKS_THREADS ?= 4
CHECKS := clock-tree idle-power vt-share scan-shift reset-x
CLOCK_TREE_RUNS := $(foreach corner,SS TT FF,$(foreach mode,func shift,clock-tree-$(corner)-$(mode)))

.PHONY: checks $(CHECKS) $(CLOCK_TREE_RUNS) idle-signoff

# Every check runs, and the target fails at the end if one of them failed
checks:
	@failed=""; \
	for check in $(CHECKS); do $(MAKE) -k --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed: $(CHECKS)"

# Insertion delay, skew and crossing skew (judged at SS and FF in func), clock slew
clock-tree: $(CLOCK_TREE_RUNS)

$(CLOCK_TREE_RUNS): clock-tree-%:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) \
	  SDC=$(CHECKS_SDC_PREFIX)_$(word 2,$(subst -, ,$*)).sdc \
	  NETLIST=$(CHECKS_RUN)/layout/final.v SPEF=$(CHECKS_RUN)/parasitics/$(word 1,$(subst -, ,$*)).spef \
	  sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/clock_tree.tcl \
	  | grep -v '^Warning' | tee $(CHECKS_BUILD)/clock_tree_$*.log

# Idle power from sign-off's own power check on the bench's idle run, in the window that
# the run prints. The configuration's [vars] name the run and its window figures.
# CHECKS_IDLE_DEFINES adds definitions, such as another design description.
CHECKS_IDLE_DEFINES :=
idle-signoff:
	signoff run $(CHECKS_CONFIG) --only power -D power_run=idle -D power_from=idle_from_ns -D power_to=idle_to_ns \
	  $(CHECKS_IDLE_DEFINES) --out $(CHECKS_IDLE) -j $(CHECKS_THREADS)

idle-power: idle-signoff
	python3 scripts/idle_power.py $(CHECKS_RUN)/report.json $(CHECKS_IDLE)/report.json

vt-share:
	python3 scripts/vt_share.py $(CHECKS_RUN)/layout/final.def

scan-shift:
	python3 scripts/scan_shift.py $(CHECKS_RUN)/layout/final.v $(CHECKS_BUILD)/scan_shift

reset-x:
	python3 scripts/reset_x.py $(CHECKS_RUN)/layout/final.v $(CHECKS_BUILD)/reset_x
