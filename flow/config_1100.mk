# THE 1.1 GHZ GRADE
# The grade is a second layout of the release 1.1 function, on the 1.0 GHz part's outline, macros, pins and
# grid. Only what the grade changes is set here; the rest comes from the 1.0 GHz part's settings.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn_1100.tcl

# PINS
# Every signal pin stands where the release 1.1 abstract has it, so that the grade's abstract is the same.
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_place_1100.tcl
export PIN_SOURCE_LEF = $(abspath $(FLOW_DIR)/../views/1.1/vrs_sampler.lef)

# HOLD
# With the 1.0 GHz part's 10 ps, the first grade layouts kept 3.7 to 5.1 ps of hold at FF after extraction,
# on bank write data and scan links, where flat timing at the chip reads some 5 ps worse.
export HOLD_SLACK_MARGIN = 15
