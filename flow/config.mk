export DESIGN_NAME     = vrs_sampler
export DESIGN_NICKNAME = vrs_sampler
export PLATFORM        = asap7

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export NUM_CORES ?= 4

# LIBRARIES AND CORNERS
# LVT gives the flops and the clock tree; repair may move cells to RVT or SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The macros have one typical view, which both corners read.
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The register files have no layout of their own, so the merge must accept an empty cell.
export GDS_ALLOW_EMPTY = fake.*

# Clock wires are estimated on M5 (19 ohm/um) in every stage, not at the platform's 51 ohm/um.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# FLOORPLAN
# The outline was frozen with the RTL: 48% of the synthesized cells and the macros (6,630.9 and
# 3,370.8 um2) at an aspect of 4:1, snapped to the rows.
export OUTLINE_UTILIZATION = 48
export DIE_AREA  = 0 0 292.700 76.175
export CORE_AREA = 2.052 2.160 290.682 73.980
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export SCAN_INSERT_TCL  ?= $(FLOW_DIR)/scan_insert.tcl

# MACROS AND PINS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export SCAN_STITCH_TCL ?= $(FLOW_DIR)/scan_stitch.tcl
# Fifteen clk chains of 700 hold the 10,190 clk flops of the first synthesis.
export SCAN_MAX_FLOPS = 700

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL  = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Routing takes 2 to 5 ps of hold from the repaired global-route estimate, sign-off reads within 3 ps of the
# final report, and flat timing at the top reads some 5 ps worse than the block alone.
export HOLD_SLACK_MARGIN = 10
# Setup kept at the macro pins when their clock moves up the tree for hold (a tenth of the clk period)
export MACRO_SETUP_RESERVE = 100
# Arguments of the router's own for every hold repair; the tool layer sets them.
export HOLD_REPAIR_ARGS ?=

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
# Signals stay on M7 and below; M1 holds the cell pins and the rails, which the router reaches from M2.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export OR_SEED = 7
