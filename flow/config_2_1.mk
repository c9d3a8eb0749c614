# RELEASE 2.1
# Release 2.1 lays out the column slot's part again with ECO 4, on release 2.0's settings.
include $(dir $(lastword $(MAKEFILE_LIST)))config_2_0.mk

# PINS
# The chip takes release 2.1 in release 2.0's place, so every signal pin takes the layer and shape that
# release 2.0's abstract gives it. Release 2.0's own pin stage lets the placer choose each pin within its
# band from the netlist, and with ECO 4's netlist it moved 264 pins and the order of two.
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_place_1100.tcl
export PIN_SOURCE_LEF = $(abspath $(FLOW_DIR)/../views/2.0/vrs_sampler.lef)

# SPARES
# Release 2.0's plan, made from release 2.0's placement, left cells of this layout beyond the 30 um reach, so
# the release has a plan of its own from its own placement (make spare-plan-2.1).
export SPARE_PLAN_FILE = $(abspath $(FLOW_DIR)/spare_plan_2_1.tsv)
