# FOUR-STATE RESET CHECK
RTL_FILES           ?= $(sort $(wildcard rtl/*.sv))
RESET_NETLIST       ?=
RESET_CHECK_DIR     ?= build/resetx/check
RESET_CHECK_RELEASE ?= both rst_n hresetn
RESET_CHECK_SEED    ?= 1
RESET_MACRO_MODELS  ?= sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv

# The RTL takes every model in sim/, a netlist only the macros', because its cells come from the kit.
.PHONY: reset-check
reset-check:
	python3 tools/reset_check.py --simulator poppy --bench tests/reset/vrs_reset_x_tb.sv --work $(RESET_CHECK_DIR) \
	  --release $(RESET_CHECK_RELEASE) --seed $(RESET_CHECK_SEED) \
	  $(if $(RESET_NETLIST),--netlist $(RESET_NETLIST) --models $(RESET_MACRO_MODELS),--rtl $(RTL_FILES) --models $(wildcard sim/*.sv))
