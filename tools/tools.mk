# SYNTHESIS
SYNTH_RUN = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# PLACE AND ROUTE
# The router takes OpenROAD's command line and Tcl, so the stock flow runs on it unchanged.
PNR_EXE := $(shell command -v laypnr)

# The flow rewrites DONT_USE_CELLS from the platform, so ours goes on its command line.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_DIR)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  SCAN_INSERT_TCL=$(abspath $(SCAN_INSERT_TCL)) SCAN_STITCH_TCL=$(abspath $(SCAN_STITCH_TCL))

# EQUIVALENCE
EQUIV_RUN = python3 tools/eqcheck/run.py
