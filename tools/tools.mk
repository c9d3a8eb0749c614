# SYNTHESIS
SYNTH_RUN = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# Cell count and the proof of the registers that synthesis kept
SYNTH_SUMMARY = grep -h "FLOW-040\|PROOF-001"

# PLACE AND ROUTE
# The router takes OpenROAD's command line and Tcl, so the stock flow runs on it unchanged.
PNR_EXE := $(shell command -v laypnr)

# Unless told otherwise, laypnr's hold repair also pads ends that already meet the margin. After global
# route that took 968 buffers on the block, where 125 with -hold_missed_only raised the same worst hold
# (+4.1 ps) to the margin. The clock tree and global route stages give this to every repair.
HOLD_REPAIR_ARGS = -hold_missed_only

# The tree builder spends register skew on data paths unless this option bounds it. A release's settings give
# the limit after it (flow/config_2_0.mk); the releases that set no CTS_ARGS never read it.
CTS_SKEW_OPTION = -max_skew

# The flow rewrites DONT_USE_CELLS from the platform, so ours goes on its command line. Its stages are
# named together on one command line and must run in order, so it runs serially under make -j.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(ORFS_DIR)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE_CELLS)' HOLD_REPAIR_ARGS='$(HOLD_REPAIR_ARGS)' CTS_SKEW_OPTION='$(CTS_SKEW_OPTION)' \
  SCAN_INSERT_TCL=$(abspath $(SCAN_INSERT_TCL)) SCAN_STITCH_TCL=$(abspath $(SCAN_STITCH_TCL))

# EQUIVALENCE
EQUIV_RUN = python3 tools/eqcheck/run.py

# SPARE SIZING
# A patch is synthesized alone to the spare kinds: models of the library's cells stand in for the patch's
# own gates, and every cell but the spare masters is barred. Arguments: libraries, models, barred list,
# patch netlist, output.
patch_models = gatesyn models $(foreach lib,$(1),--lib $(lib)) -o $(2) > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
patch_synth = gatesyn --top eco1_patch --threads 1 $(foreach lib,$(1),--lib $(lib)) \
  $$(sed 's/^/--dont-use /' $(3)) -o $(5) $(4) -work cells --build-library cells $(2) > $(5).log 2>&1 \
  || { tail -5 $(5).log; exit 1; }; grep -h "FLOW-040" $(5).log
