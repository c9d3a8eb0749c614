# RELEASE 2.0
# Release 2.0 lays out release 1.5's function again for the column slot: its own outline, floorplan, pins,
# spare plan and clock tree stages. The rest comes from the 1.0 GHz part's settings, whose stages stay as
# they are, since releases 1.0 to 1.5 rebuild from them.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# 48% of the 1.0 GHz part's cells and macros (10,001.7 um2) at 2:1, long axis north-south: a core of 1,890
# sites by 756 rows (102.060 x 204.120 um) with the part's core margins.
export DIE_AREA  = 0 0 106.130 208.475
export CORE_AREA = 2.052 2.160 104.112 206.280
# The register files stand against the north edge and the banks in the south half (run 030 compares this
# with the banks against the north edge: 5% less wire, 1 overflowed track at global route against 18).
export FLOORPLAN_ARRANGEMENT = banks_south

# MACROS AND PINS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place_2_0.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_place_2_0.tcl

# CLOCK TREE
# Release 1.5's stage before the tree, and one of its own after it, which puts each macro's gates behind a buffer
# beside the tree net that they tap.
export PRE_CTS_TCL  = $(FLOW_DIR)/cts_pre_1_5.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post_2_0.tcl
export SPARE_PLAN_FILE = $(abspath $(FLOW_DIR)/spare_plan_2_0.tsv)
export SPARE_TIE_MASTER = TIELOx1_ASAP7_75t_L
# The macro buffers add a stage ahead of each gate, so the gates may climb one level more than release 1.5's.
export MACRO_CLIMB_LEVELS = 3
# The tree is balanced to this register skew (ps); without a limit the builder spent 31 ps of it (run 030).
export CTS_MAX_SKEW = 15
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) $(CTS_SKEW_OPTION) $(CTS_MAX_SKEW)
# The gates' hookup loads the nets that they tap, and a spare flop far from its leaf adds wire: after them,
# leaf buffers are sized one at a time against the spread of the registers' clock arrivals
# (flow/clock_trim.tcl). Run 030's layout read a register skew of 29.3 ps at sign-off, and its tree
# after this stage's hookup 29.9 ps on the placement's estimate; the trim took that estimate to 17.9 ps.
# The slew limit (ps, slow corner) keeps a register's clock edge within the tree builder's own aim of 37.5 ps
# with room for routing.
export CLOCK_TRIM_TRIALS = 60
export CLOCK_TRIM_MAX_SLEW = 45
export CLOCK_TRIM_CELLS = $(foreach size,2 3 4f 6f 8 10 12 16f 24,BUFx$(size)_ASAP7_75t_L)

# HOLD
# As in release 1.5: the stages keep the part's margin, and the hold round on the routed layout reads the
# port budgets again on the extraction and raises every end to this one. At release 1.5's 12 ps sign-off
# read +9.1 ps at FF (scan_in[7] into the brick receiver), below the 9.3 ps goal, since the round's own
# buffers move the tree that its extraction was taken from (run 030).
export ECO_HOLD_SLACK_MARGIN = 15
