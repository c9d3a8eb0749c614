# ECO 2: SPARE SYNTHESIS
# As patch_synth in tools.mk, for a patch module named by the sixth argument.
patch_synth_top = gatesyn --top $(6) --threads 1 $(foreach lib,$(1),--lib $(lib)) \
  $$(sed 's/^/--dont-use /' $(3)) -o $(5) $(4) -work cells --build-library cells $(2) > $(5).log 2>&1 \
  || { tail -5 $(5).log; exit 1; }; grep -h "FLOW-040" $(5).log
