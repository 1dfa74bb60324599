# kamet_ddc 1.2 GHz speed grade on ASAP7 (ORFS design configuration)
#
# The standard part's configuration, with only what the grade changes overridden below,
# each with its reason. The scripts and hooks in this folder are links to the standard
# part's, except where the grade has its own; the standard part's variables name this
# folder once BLOCK_DIR is set to it below. This folder's own name is taken before the
# include, which changes the last makefile read.

GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../kamet_ddc/config.mk
BLOCK_DIR := $(GRADE_DIR)

# Results under the grade's own name, beside the standard part's
export DESIGN_NICKNAME = kamet_ddc_1200

# Release 1.2's function: the patched copy of the sources that grade/grade.mk makes
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/build/grade/src/rtl/*.sv))

# The grade's constraints. The hold and ECO scripts read the shift mode's file beside
# FLOW_SDC under the standard part's name, so this folder of links gives both.
export SDC_FILE = $(PROJECT_DIR)/constraints/kamet_ddc_1200/kamet_ddc_func.sdc
export FLOW_SDC = $(SDC_FILE)

# ABC's delay target, 80% of the core period as in the standard part
export ABC_CLOCK_PERIOD_IN_PS = 667
# The ABC target is saturated there: 600 ps gave the same netlist as 667 (first trial).

# Slew repair before routing works to 75% of the Liberty limit, not 85%. The released
# block's routed scan-enable nets reached 318.8 ps against 320, and the grade leaves data
# slew a margin.
export SLEW_MARGIN = 25
