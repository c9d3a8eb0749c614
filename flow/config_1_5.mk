# RELEASE 1.5
# Release 1.5 lays out release 1.4's function again, with a gate on every macro clock pin, on the 1.0 GHz
# part's outline, macros, pins and grid. Only what the release changes is set here; the rest comes from the
# 1.0 GHz part's settings, whose stages stay as they are, since releases 1.0 to 1.4 and the 1.1 GHz grade
# rebuild from them.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# PINS
# Every signal pin stands where release 1.4's abstract has it, so that the chip takes release 1.5 in its place.
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_place_1100.tcl
export PIN_SOURCE_LEF = $(abspath $(FLOW_DIR)/../views/1.4/vrs_sampler.lef)

# CLOCK TREE
# The release's own stages: the spares go in before the tree, so that their flops are sinks of the register
# tree and hold repair sees them, and the macro clock gates stand beside their macros' clock pins and take
# the place of the macro clock buffers.
export PRE_CTS_TCL  = $(FLOW_DIR)/cts_pre_1_5.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post_1_5.tcl
export SPARE_PLAN_FILE = $(abspath $(FLOW_DIR)/spare_plan_1_5.tsv)
export SPARE_TIE_MASTER = TIELOx1_ASAP7_75t_L
# A macro's gate moves up the register tree for hold at most this many levels from the leaf's parent net.
export MACRO_CLIMB_LEVELS = 2

# HOLD
# New layouts with the 1.0 GHz part's 10 ps signed off at +6.8 ps at FF after extraction. The shortfall is in
# the port budgets, which count from the register nearest the mean clock arrival: the flow chooses it on the
# tree's placement estimate, sign-off on the routed tree. A 15 ps margin in the flow's stages gave 3,103 hold
# buffers, 1,673 of them in the macro channels, overflowed M6 over the macros at global route, and still left
# +5.7 ps (run 028). The stages keep the part's margin, and a hold round on the routed layout, with the budgets
# read again on the extraction, raises every end to this one.
export ECO_HOLD_SLACK_MARGIN = 12
