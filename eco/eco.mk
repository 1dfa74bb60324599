# Release 1.2: functional ECO on the released routed database, included by the top Makefile.
# The released sources and flow stay as they are, so that the flow's steps still build
# release 1.1. The patch is applied to a copy of the sources, synthesized, and its changed
# registers' cones are copied into 1.1's routed database.

ECO_PATCHES := eco/ring_reset_rtl.patch eco/ring_reset_tests.patch
ECO_SOURCES := $(BUILD)/eco/src
ECO_DESIGN := $(BUILD)/eco/design.json
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(FLOW_BLOCK)/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
ECO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

.PHONY: eco-sources eco-synth eco-patch eco-route eco-repair eco-final eco-signoff eco-bench eco-status eco-adopt eco-slew eco-bench-released

# Patched copy of the sources. Its design description names the copy's files.
# copy_sources: folder, design description, patches
define copy_sources
rm -rf $(1)
mkdir -p $(1)
cp -r rtl tb design.json $(1)/
for patch in $(3); do patch -d $(1) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
python3 eco/design_copy.py $(1)/design.json $(1) $(2)
endef

eco-sources:
	$(call copy_sources,$(ECO_SOURCES),$(ECO_DESIGN),$(ECO_PATCHES))

# Stamps of the ECO's steps, as for the flow's (flow/flow.mk). The released database and
# netlist are inputs by content.
ECO_STEPS = eco_synth eco_patch eco_route eco_repair eco_final
eco_stamp = python3 $(FLOW_ROOT)/flow/stamp.py $(1) $(2) --root $(FLOW_ROOT) --results $(ECO_RESULTS) \
  --stamps $(FLOW_STAMPS) $(STAMP_COMMON) --setting 'run=$(call stamp_run,$(2))' \
  $(foreach item,$($(2)_inputs),--input '$(item)') $($(2)_settings) \
  $(foreach item,$($(2)_reads),--reads $(item)) $(foreach item,$($(2)_writes),--writes $(item))
eco_run_step = $(call eco_stamp,check,$(1)); status=$$?; \
  if [ $$status -eq 1 ]; then $($(1)_run) && $(call eco_stamp,commit,$(1)); else exit $$status; fi

eco-status:
	@after=""; $(foreach step,$(ECO_STEPS),$(call eco_stamp,check,$(step)) $$after; status=$$?; \
	  if [ $$status -eq 1 ]; then after="--after $(step)"; elif [ $$status -ne 0 ]; then exit $$status; fi;) true

# As flow-adopt, for results known to match the checkout
eco-adopt:
	@$(foreach step,$(ECO_STEPS),$(call eco_stamp,adopt,$(step)); status=$$?; \
	  if [ $$status -eq 1 ]; then exit 0; elif [ $$status -ne 0 ]; then exit $$status; fi;) true

# Synthesis of the patched RTL with the released script
eco_synth_inputs = $(ECO_SOURCES)/rtl/*.sv constraints/$(FLOW_BLOCK)_func.sdc $(SDC_HELPERS) \
  $(BLOCK_DIR)/synth.tcl flow/lib/*.tcl
eco_synth_settings = --tool yosys
eco_synth_writes = 1_2_yosys.v
eco_synth_run = rm -f $(ECO_RESULTS)/clock_period.txt && \
  $(ECO_ORFS) VERILOG_FILES="$(sort $(wildcard $(FLOW_ROOT)/$(ECO_SOURCES)/rtl/*.sv))" do-yosys-canonicalize do-yosys
eco-synth: final eco-sources
	@$(call eco_run_step,eco_synth)

# The changed registers' cones, copied into the released routed database
eco_patch_inputs = eco/cones.py eco/registers.txt eco/patch.tcl scripts/scan_shift.py scripts/gate_models.py \
  flow/lib/*.tcl $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/5_route.odb constraints/$(FLOW_BLOCK)_func.sdc
eco_patch_settings = $(STAMP_THREADS)
eco_patch_reads = 1_2_yosys.v
eco_patch_writes = cones.tcl 5_4_patch.odb
eco_patch_run = python3 eco/cones.py $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v \
    --registers eco/registers.txt --lef $(ECO_LEFS) --out $(ECO_RESULTS)/cones.tcl && \
  $(ECO_ORFS) CORNERS=slow ECO_START=$(FLOW_RESULTS)/5_route.odb ECO_CONES=$(ECO_RESULTS)/cones.tcl \
    ECO_OUTPUT=5_4_patch RUN_SCRIPT=$(FLOW_ROOT)/eco/patch.tcl RUN_LOG_NAME_STEM=5_4_patch run
eco-patch: eco-synth
	@$(call eco_run_step,eco_patch)

# Detailed route of the patched nets, by the released ECO script's route pass
ECO_SCRIPT = $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(FLOW_ROOT)/$(BLOCK_DIR)/eco.tcl
eco_route_inputs = $(BLOCK_DIR)/eco.tcl flow/lib/*.tcl
eco_route_settings = $(STAMP_THREADS)
eco_route_reads = 5_4_patch.odb
eco_route_writes = 5_4_patch_routed.odb
eco_route_run = $(ECO_SCRIPT) CORNERS=fast ECO_MODE=hold ECO_PASS=route ECO_PASS_INPUT=5_4_patch \
  ECO_PASS_OUTPUT=5_4_patch_routed RUN_LOG_NAME_STEM=5_4_patch_routed run
eco-route: eco-patch
	@$(call eco_run_step,eco_route)

# Hold at the fast corner, then setup, slew and capacitance at the slow one, by the
# released ECO stage. Hold is repaired to ECO_REPAIR_HOLD_MARGIN (ps), which lies under
# the released worst hold slack, so that only paths that the patch made worse are
# repaired.
ECO_REPAIR_HOLD_MARGIN := 5
eco_repair_inputs = $(BLOCK_DIR)/eco.tcl flow/lib/*.tcl constraints/*.sdc $(SDC_HELPERS) $(FLOW_RESULTS)/5_route.sdc
eco_repair_settings = $(STAMP_THREADS)
eco_repair_reads = 5_4_patch_routed.odb
eco_repair_writes = 5_4_eco_hold.odb 5_4_eco.odb 5_route.odb 5_route.sdc
eco_repair_run = rm -f $(addprefix $(ECO_RESULTS)/,$(eco_repair_writes)) && \
  $(ECO_SCRIPT) ECO_HOLD_MARGIN=$(ECO_REPAIR_HOLD_MARGIN) CORNERS=fast ECO_MODE=hold \
    ECO_INPUT=5_4_patch_routed ECO_OUTPUT=5_4_eco_hold RUN_LOG_NAME_STEM=5_4_eco_hold run && \
  $(ECO_SCRIPT) ECO_HOLD_MARGIN=$(ECO_REPAIR_HOLD_MARGIN) CORNERS=slow ECO_MODE=setup \
    ECO_INPUT=5_4_eco_hold ECO_OUTPUT=5_4_eco RUN_LOG_NAME_STEM=5_4_eco run && \
  cp $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.odb && \
  cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
eco-repair: eco-route
	@$(call eco_run_step,eco_repair)

# Fill, the final database and the GDS
eco_final_settings = --tool klayout
eco_final_reads = 5_route.odb 5_route.sdc
eco_final_writes = 6_final.odb 6_final.sdc 6_final.v 6_final.def 6_final.spef 6_final.gds
eco_final_run = $(ECO_ORFS) CORNERS=slow do-finish do-gds
eco-final: eco-repair
	@$(call eco_run_step,eco_final)

# Function checks of the patched sources, for CI
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench -j $(SIGNOFF_CORES)

# The ECO's tests on the released RTL, which they must fail (run records)
ECO_RELEASED_SOURCES := $(BUILD)/eco/released_src
eco-bench-released:
	$(call copy_sources,$(ECO_RELEASED_SOURCES),$(BUILD)/eco/released_design.json,eco/ring_reset_tests.patch)
	signoff run $(ECO_CONFIG) --only design,bench -D eco_design=$(BUILD)/eco/released_design.json \
	  --out $(SIGNOFF_OUT)/eco_bench_released -j $(SIGNOFF_CORES)

# Sign-off of release 1.2, then the project's own checks on its layout
ECO_CHECKS = CHECKS_RUN=$(SIGNOFF_OUT)/eco CHECKS_BUILD=$(BUILD)/checks_eco CHECKS_CONFIG=$(ECO_CONFIG) \
  CHECKS_IDLE=$(SIGNOFF_OUT)/eco_idle
eco-signoff: eco-final
	status=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) checks $(ECO_CHECKS) || status=1; \
	$(MAKE) eco-slew || status=1; \
	exit $$status

# Slew on every net that the ECO changed, held to the Liberty limit of 320 ps less the
# flow's SLEW_MARGIN of 15%, at each corner. It compares the two sign-off runs' netlists.
ECO_SLEW_LIMIT_PS := 272
ECO_CHANGED_NETS = $(BUILD)/checks_eco/changed_nets.txt
eco-slew:
	@mkdir -p $(BUILD)/checks_eco
	python3 eco/changed_nets.py $(SIGNOFF_OUT)/full/layout/final.v $(SIGNOFF_OUT)/eco/layout/final.v > $(ECO_CHANGED_NETS)
	@set -o pipefail; status=0; for corner in SS TT FF; do \
	  CORNER=$$corner LIMIT_PS=$(ECO_SLEW_LIMIT_PS) NETLIST=$(SIGNOFF_OUT)/eco/layout/final.v \
	    SPEF=$(SIGNOFF_OUT)/eco/parasitics/$$corner.spef NETS=$(ECO_CHANGED_NETS) \
	    sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit eco/slew.tcl 2>&1 | grep -v '^Warning' \
	    | tee $(BUILD)/checks_eco/slew_$$corner.log || status=1; \
	done; exit $$status

# Views of release 1.2, the hand-off
ECO_VIEWS = VIEWS=$(BUILD)/views_eco VIEWS_RUN=$(SIGNOFF_OUT)/eco VIEWS_RESULTS=$(ECO_RESULTS)
