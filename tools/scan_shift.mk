# SCAN SHIFT SIMULATION
SCAN_SHIFT_TOP    ?= vrs_sampler
SCAN_SHIFT_DIR    ?= build/scan/shift
SCAN_SHIFT_PERIOD ?= 10
SCAN_SHIFT_SEED   ?= 1

.PHONY: scan-shift
scan-shift:
	@test -n "$(SCAN_NETLIST)" || { echo "scan-shift: SCAN_NETLIST names no netlist"; exit 1; }
	@test -n "$(SCAN_CHAIN_LIST)" || { echo "scan-shift: SCAN_CHAIN_LIST names no chain list"; exit 1; }
	python3 tools/scan_shift.py --simulator poppy --netlist $(SCAN_NETLIST) --top $(SCAN_SHIFT_TOP) \
	  --chains $(SCAN_CHAIN_LIST) --work $(SCAN_SHIFT_DIR) --period-ns $(SCAN_SHIFT_PERIOD) \
	  --seed $(SCAN_SHIFT_SEED) $(if $(SCAN_MACRO_MODELS),--models $(SCAN_MACRO_MODELS))
