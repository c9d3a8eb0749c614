SHELL := bash
.SHELLFLAGS := -eo pipefail -c

DESIGN    := vrs_sampler
NUM_CORES := 4
BUILD     ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_SDC_DIR ?= /opt/signoff
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
# A grade is a second implementation of the same function: its own flow settings and constraints by mode.
FLOW_CONFIG ?= flow/config.mk
SDC_DIR ?= constraints

SYNTH_DIR = $(BUILD)/synth
ORFS_DIR  = $(BUILD)/orfs
RESULTS   = $(ORFS_DIR)/results/asap7/$(DESIGN)/base
REPORTS   = $(ORFS_DIR)/reports/asap7/$(DESIGN)/base
STAMPS    = $(BUILD)/stamps
VIEWS     = $(BUILD)/views
FLOW_SDC  = $(BUILD)/constraints/flow.sdc

SCAN_INSERT_TCL ?= flow/scan_insert.tcl
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl

# Same list as the platform's, and DFFHQx4, which has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
# Layout takes the same list with the platform's *xp* spelled out by cell family, which frees the two
# longest delay cells for hold repair: an HB4xp67 gives about the delay of two and a half BUFx2. HB1xp67
# and HB2xp67 stay barred, because repair takes them for their area and they delay no more than a buffer.
XP_FAMILIES = A2O1A1 AOI INV O2A1O1 OAI HA MAJI NAND NOR XNOR XOR HB1 HB2
FLOW_DONT_USE_CELLS = *x1p*_ASAP7* $(foreach family,$(XP_FAMILIES),$(family)*xp*_ASAP7*) SDF* ICG* DFFHQx4_ASAP7_75t_*

include tools/tools.mk
include tools/scan_shift.mk
include tools/reset_check.mk
include tools/eco2.mk

.PHONY: spare-plan-2.1 check-bad-eco-inputs rel16-src release-1.6-views release-1.6-checks release-1.6-view-check release-1.6-pictures release-1.6-power-ss release-views-1.6 release-1.6-signoff signoff-1.6 finder-1.6 macros-1.6 release-2.1-views release-2.1-power-ss release-2.1-checks release-2.1-pictures release-2.1-view-check release-views-2.1 release-2.1-signoff signoff-2.1 macros-2.1 finder-2.1 signoff-2.0-tables macros-2.0 finder-2.0 release-2.0-pictures signoff-stream-rel14 signoff-stream-rel20 column-check release-2.0-view-check floorplan-compare-2.0 hold-profile-2.0 spare-plan-2.0 release-2.0-views release-views-2.0 release-2.0-signoff release-2.0-power-ss release-2.0-checks check-bad-floorplans check-strip-as-column signoff-2.0 release-1.5-view-check power-plan spare-plan-1.5 macros-1.5 finder-wire-delay finder-1.5 gate-picture rel15-src release-1.5-views release-views-1.5 release-1.5-checks signoff-1.5 release-1.5-signoff eco2-picture eco2-src eco2-synth eco2-plan eco2 eco2-views release-views-1.4 signoff-1.4 eco2-spare-check eco2-wires eco2-floorplan eco2-masks eco2-congestion eco2-leaves eco2-slack eco2-arcs spare-leaves spares-picture spare-plan spares spares-views release-views-1.3 spare-check spare-finder spares-floorplan spares-congestion spares-view-check check-spare-inputs signoff-1.3 eco1-paths signoff-1.0 signoff-1.1 signoff-1.2 signoff-grade release-views eco1-src eco1-synth eco1-plan eco1 eco1-views release-views-1.1 all synth floorplan place cts route final eco views view-check closure-report hold-report pictures ci ci-flow check-floorplan check-bad-inputs signoff clean FORCE
.DEFAULT_GOAL := all
all: route

# CI starts without the build link, so a plain folder stands in for it.
$(shell mkdir -p build/)

# STAMPS
# A stage runs again only when the content of its inputs changes: each stamp holds their hashes and the
# settings, and is rewritten only when these differ. The new hashes go to a file of the shell's own, since
# two streams of make signoff may weigh one stamp at once.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(sort $(filter-out FORCE,$^)); echo '$(strip $(1))'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

FLOW_COMMON = flow/config.mk $(FLOW_CONFIG) tools/tools.mk flow/parasitics.tcl

# CONSTRAINTS
# Placement and repair read the functional constraints with the scan controls set free.
$(FLOW_SDC): $(SDC_DIR)/func.sdc constraints/flow.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# SYNTHESIS
# LANES sets the top module's parameter for synthesis, by default the RTL's own. The equivalence check and
# sign-off read the RTL default, so another value serves trial layouts only.
LANES ?= $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/vrs_sampler.sv)
export LANES
export DESIGN_NAME := $(DESIGN)
export NUM_CORES PLATFORM_DIR SIGNOFF_SDC_DIR
export RTL_FILES
export DONT_USE_CELLS
export SYNTH_SDC_FILES = $(SDC_DIR)/func.sdc constraints/flow.sdc
export SYNTH_LIBS = $(foreach group,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
  OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group)) \
  $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeregfile_128x64.lib
export SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
NETLIST = $(SYNTH_DIR)/$(DESIGN).v

$(STAMPS)/synth: $(RTL_FILES) $(SYNTH_SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_LIBS) $(DONT_USE_CELLS) LANES=$(LANES))

$(NETLIST): $(STAMPS)/synth
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) > $(SYNTH_DIR).log 2>&1 || { tail -20 $(SYNTH_DIR).log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR).log
	@mkdir -p $(BUILD)/results
	cp $@ $(BUILD)/results/1_synth.v

synth: $(NETLIST)

# FLOORPLAN
FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_SDC) $(FLOW_COMMON) $(SCAN_INSERT_TCL) flow/floorplan.tcl flow/regions.tcl \
  flow/macro_place.tcl flow/pin_place.tcl flow/pdn.tcl $(GRADE_FLOORPLAN_FILES)

$(STAMPS)/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# GLOBAL PLACEMENT
$(STAMPS)/gplace: $(RESULTS)/2_floorplan.odb $(FLOW_COMMON) $(SCAN_STITCH_TCL) flow/scan_chains.tcl flow/place.tcl FORCE
	$(call stamp)

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/gplace
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Signoff and the equivalence check read the placed layout as DEF and Verilog.
PLACED_DEF = $(BUILD)/placed/$(DESIGN).def
PLACED_NETLIST = $(BUILD)/placed/$(DESIGN).v
$(PLACED_DEF): $(RESULTS)/3_3_place_gp.odb flow/export.tcl
	@mkdir -p $(@D)
	ODB=$(abspath $<) DEF=$(abspath $@) NETLIST=$(abspath $(PLACED_NETLIST)) $(ORFS) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=export

$(PLACED_NETLIST): $(PLACED_DEF)

# DETAILED PLACEMENT
$(STAMPS)/place: $(RESULTS)/3_3_place_gp.odb $(FLOW_COMMON) FORCE
	$(call stamp)

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place: $(RESULTS)/3_place.odb

# CLOCK TREE
$(STAMPS)/cts: $(RESULTS)/3_place.odb $(FLOW_SDC) $(FLOW_COMMON) flow/cts_pre.tcl flow/cts_post.tcl flow/clocks.tcl \
  flow/scan_chains.tcl flow/scan_restitch.tcl $(EXTRA_CTS_FILES) FORCE
	$(call stamp)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-cts

cts: $(RESULTS)/4_cts.odb

# ROUTING
$(STAMPS)/route: $(RESULTS)/4_cts.odb $(FLOW_COMMON) flow/route_pre.tcl FORCE
	$(call stamp)

# A route that leaves violations fails, and its database is set aside so that no later stage takes it.
$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(ORFS) do-route
	@count=$$(grep -c '^violation type' $(REPORTS)/5_route_drc.rpt || true); \
	if [ "$$count" != 0 ]; then \
	  mv $@ $(RESULTS)/5_route-failed.odb; \
	  echo "route: $${count:-unknown number of} violations left, see $(REPORTS)/5_route_drc.rpt"; exit 1; \
	fi

route: $(RESULTS)/5_route.odb

# FINAL LAYOUT AND GDS
$(STAMPS)/final: $(RESULTS)/5_route.odb $(FLOW_COMMON) FORCE
	$(call stamp)

# Sign-off reads the final layout from build/flow/results.
$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(ORFS) do-finish do-gds
	@mkdir -p $(BUILD)/results
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(BUILD)/results/

$(RESULTS)/6_final.def $(RESULTS)/6_final.v: $(RESULTS)/6_final.gds

final: $(RESULTS)/6_final.gds

# ECO
# One round of timing repair on the routed block, from the views' parasitics. The patched layout is a flow
# variant of its own, whose final report and GDS merge the flow runs as for the base layout. Sign-off reads
# it with -D results=$(ECO_RESULTS).
ECO_VARIANT = eco
ECO_DIR = $(ORFS_DIR)/results/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_RESULTS = $(BUILD)/eco-results

ECO_SCRIPT ?= flow/eco.tcl

$(STAMPS)/eco: $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).spef $(ECO_SCRIPT) $(FLOW_COMMON) FORCE
	$(call stamp)

$(ECO_DIR)/6_1_fill.odb: $(STAMPS)/eco
	@mkdir -p $(@D)
	ECO_OUT=$(abspath $(ECO_DIR)) ECO_SPEF=$(abspath $(VIEWS)/$(DESIGN).spef) \
	  $(ORFS) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=eco
	@count=$$(grep -c '^violation type' $(ECO_DIR)/drc.rpt || true); \
	if [ "$$count" != 0 ]; then \
	  mv $@ $(ECO_DIR)/6_1_fill-failed.odb; \
	  echo "eco: $${count:-unknown number of} violations left, see $(ECO_DIR)/drc.rpt"; exit 1; \
	fi

$(ECO_RESULTS)/6_final.gds: $(ECO_DIR)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	cp $(RESULTS)/scan_chains.json $(ECO_DIR)/
	@mkdir -p $(@D)
	cp $(NETLIST) $(@D)/1_synth.v
	cp $(addprefix $(ECO_DIR)/6_final.,odb def gds v) $(@D)/
	cp $(ECO_DIR)/6_1_fill.sdc $(@D)/6_final.sdc

eco: $(ECO_RESULTS)/6_final.gds

# ECO 1: SOURCES
# Release 1.1 is release 1.0 with the patches in eco/ applied to a copy of its RTL, bench, model and cases.
# A patch that no longer applies exactly stops the build.
ECO1_SRC = build/eco1/src
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_BASE = $(RTL_FILES) $(sort $(wildcard tb/*.sv model/*.py)) $(shell find tests/cases -type f | sort)

$(STAMPS)/eco1-src: $(ECO1_PATCHES) $(ECO1_BASE) FORCE
	$(call stamp)

$(ECO1_SRC)/applied: $(STAMPS)/eco1-src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -F0 -N -d $(ECO1_SRC) < $$patch; done
	touch $@

eco1-src: $(ECO1_SRC)/applied

# ECO 1: SYNTHESIS
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_SYNTH_DIR = build/eco1/synth
ECO1_NETLIST = $(ECO1_SYNTH_DIR)/$(DESIGN).v

# Only the patched RTL's content decides whether synthesis runs again.
$(STAMPS)/eco1-synth: $(ECO1_SRC)/applied $(SYNTH_SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(shell cat $(ECO1_RTL_FILES) | sha256sum) $(SYNTH_LIBS) $(DONT_USE_CELLS) LANES=$(LANES))

$(ECO1_NETLIST): $(STAMPS)/eco1-synth
	@mkdir -p $(ECO1_SYNTH_DIR)
	RTL_FILES="$(ECO1_RTL_FILES)" $(SYNTH_RUN) $(ECO1_SYNTH_DIR) > $(ECO1_SYNTH_DIR).log 2>&1 \
	  || { tail -20 $(ECO1_SYNTH_DIR).log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO1_SYNTH_DIR).log

eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): SYNTH_DIR = $(ECO1_SYNTH_DIR)

# ECO 1: PLAN
# The patch is the fan-in of every register input that the patched netlist changes, down to the nets
# that the routed release already carries.
ECO1_PLAN = build/eco1/plan/plan.json
ECO1_LIBERTY = $(filter-out %_SRAM_SS_nldm_%,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_2*.lib*))) \
  $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeregfile_128x64.lib

$(STAMPS)/eco1-plan: $(ECO1_NETLIST) $(RESULTS)/6_final.def $(RESULTS)/6_final.v scripts/eco_plan.py FORCE
	$(call stamp)

$(ECO1_PLAN): $(STAMPS)/eco1-plan
	@mkdir -p $(@D)
	python3 scripts/eco_plan.py --new $(ECO1_NETLIST) --layout $(RESULTS)/6_final.v --def $(RESULTS)/6_final.def \
	  --liberty $(ECO1_LIBERTY) --inserted 'scan_in*' 'scan_out*' --out $@ | tee $(@D)/plan.log

eco1-plan: $(ECO1_PLAN)

# ECO 1: LAYOUT
# The patch goes into the routed release as a flow variant of its own, with the release's hold round. Only
# new and resized cells are legalized and only the nets whose pins changed are routed again.
ECO1_VARIANT = eco1
ECO1_DIR = $(ORFS_DIR)/results/asap7/$(DESIGN)/$(ECO1_VARIANT)
ECO1_RESULTS = build/eco1/results
ECO1_VIEWS = build/eco1/views
ECO1_HOLD_ROUND = 1
ECO1_SPEF = $(BUILD)/views/$(DESIGN).spef

$(STAMPS)/eco1: $(ECO1_PLAN) $(RESULTS)/6_final.def $(ECO1_SPEF) flow/eco1.tcl $(FLOW_COMMON) FORCE
	$(call stamp,ECO1_HOLD_ROUND=$(ECO1_HOLD_ROUND))

$(ECO1_DIR)/6_1_fill.odb: $(STAMPS)/eco1
	@mkdir -p $(@D)
	ECO_OUT=$(abspath $(ECO1_DIR)) ECO_SPEF=$(abspath $(ECO1_SPEF)) ECO_PLAN=$(abspath $(ECO1_PLAN:.json=.tcl.txt)) \
	  ECO_HOLD_ROUND=$(ECO1_HOLD_ROUND) $(ORFS) run RUN_SCRIPT=$(abspath flow/eco1.tcl) RUN_LOG_NAME_STEM=eco1
	@count=$$(grep -c '^violation type' $(ECO1_DIR)/drc.rpt || true); \
	if [ "$$count" != 0 ]; then \
	  mv $@ $(ECO1_DIR)/6_1_fill-failed.odb; \
	  echo "eco1: $${count:-unknown number of} violations left, see $(ECO1_DIR)/drc.rpt"; exit 1; \
	fi

$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-6_report do-gds
	cp $(RESULTS)/scan_chains.json $(@D)/

$(ECO1_RESULTS)/6_final.gds: $(ECO1_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $(ECO1_NETLIST) $(@D)/1_synth.v
	cp $(addprefix $(ECO1_DIR)/6_final.,odb def gds v) $(@D)/
	cp $(ECO1_DIR)/6_1_fill.sdc $(@D)/6_final.sdc

eco1: $(ECO1_RESULTS)/6_final.gds

# Setup and hold through the added cells, from the 1.1 views' extraction
ECO1_PATH_LOGS = $(foreach corner,SS FF,build/eco1/paths/func_$(corner).log)

build/eco1/paths/func_%.log: $(ECO1_VIEWS)/$(DESIGN).spef scripts/eco_paths.tcl constraints/func.sdc
	@mkdir -p $(@D)
	ECO_DEF=$(ECO1_RESULTS)/6_final.def ECO_SPEF=$< ECO_SDC=constraints/func.sdc ECO_PREFIX=eco1_ ECO_FROM='u_batch_ctrl.word_brick_tag*' ECO_CORNER=$* \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/eco_paths.tcl > $@.tmp 2>&1 \
	  || { tail -5 $@.tmp; exit 1; }
	@grep -q '^eco_paths: END' $@.tmp || { echo "$*: the report did not finish"; exit 1; }
	mv $@.tmp $@

eco1-paths: eco1-views
	$(MAKE) --no-print-directory $(ECO1_PATH_LOGS)
	@grep -h '^eco_paths: [SF]' $(ECO1_PATH_LOGS)

# RELEASE 1.3: SPARE SIZING
# ECO 1's patch, synthesized again to the spare kinds alone, sizes the gate part of the spare set. The
# hold profile at FF of release 1.1, from its sign-off extraction, places the delay cells. The plan is
# committed; make spare-plan builds it again and fails if it differs.
SPARE_KINDS = flow/spare_kinds.txt
SPARE_BASE = flow/spare_base.txt
SPARE_PLAN = flow/spare_plan.tsv
SPARE_BUILD = build/rel13/plan
SPARE_PATCH_LIBS = $(foreach group,AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
  SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz SEQ_LVT_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))
SPARE_HOLD_SPEF = build/signoff/$(DESIGN)-1.1/parasitics/FF.spef
# Release 1.1's worst static drop at TT, between the register files (sign-off ir, run 015)
SPARE_DROP_SPOT = 240.543,71.55

$(SPARE_BUILD)/patch_counts.tsv: $(ECO1_PLAN) $(SPARE_KINDS) scripts/spare_sizing.py tools/tools.mk
	@mkdir -p $(@D)
	$(call patch_models,$(SPARE_PATCH_LIBS),$(@D)/models.v)
	python3 scripts/spare_sizing.py --kinds $(SPARE_KINDS) patch --plan $(ECO1_PLAN) --models $(@D)/models.v \
	  --out $(@D)/patch.v --dont-use $(@D)/barred.txt
	$(call patch_synth,$(SPARE_PATCH_LIBS),$(@D)/models.v,$(@D)/barred.txt,$(@D)/patch.v,$(@D)/patch_spares.v)
	python3 scripts/spare_sizing.py --kinds $(SPARE_KINDS) count --netlist $(@D)/patch_spares.v --out $@

$(SPARE_BUILD)/hold_%.tsv: $(ECO1_RESULTS)/6_final.def $(SPARE_HOLD_SPEF) scripts/hold_profile.tcl constraints/%.sdc
	@mkdir -p $(@D)
	PROFILE_DEF=$< PROFILE_SPEF=$(SPARE_HOLD_SPEF) PROFILE_SDC=constraints/$*.sdc PROFILE_MODE=$* PROFILE_CORNER=FF \
	  PROFILE_LIMIT=20 PROFILE_OUT=$@.tmp PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/hold_profile.tcl > $(@D)/hold_$*.log 2>&1 \
	  || { tail -5 $(@D)/hold_$*.log; exit 1; }
	@grep -q '^HOLD PROFILE END' $(@D)/hold_$*.log || { echo "$*: the profile did not finish"; exit 1; }
	mv $@.tmp $@

$(SPARE_BUILD)/spare_plan.tsv: $(SPARE_BUILD)/patch_counts.tsv $(SPARE_BUILD)/hold_func.tsv $(SPARE_BUILD)/hold_shift.tsv \
  $(ECO1_RESULTS)/6_final.def $(SPARE_KINDS) $(SPARE_BASE) scripts/spare_plan.py
	$(CHECK_PYTHON) scripts/spare_plan.py --def $(ECO1_RESULTS)/6_final.def --kinds $(SPARE_KINDS) --base $(SPARE_BASE) \
	  --patch $< --hold $(SPARE_BUILD)/hold_func.tsv $(SPARE_BUILD)/hold_shift.tsv --drop-spot $(SPARE_DROP_SPOT) \
	  --out $@ | tee $(@D)/spare_plan.log

spare-plan: $(SPARE_BUILD)/spare_plan.tsv
	cmp $< $(SPARE_PLAN) && echo "spare-plan: $(SPARE_PLAN) is up to date"

# RELEASE 1.3: SPARE STAGE
# The spares go into release 1.1's routed layout as a flow variant of their own. Nothing of the release
# moves; only the tie nets and the clock leaves that gain a spare flop are routed.
SPARES_VARIANT = rel13
SPARES_DIR = $(ORFS_DIR)/results/asap7/$(DESIGN)/$(SPARES_VARIANT)
SPARES_RESULTS = build/rel13/results
SPARES_VIEWS = build/rel13/views
SPARE_LIST = $(SPARES_VIEWS)/$(DESIGN)_spares.tsv

$(STAMPS)/spares: $(ECO1_DIR)/6_final.gds $(ECO1_VIEWS)/$(DESIGN).spef $(SPARE_PLAN) flow/spares.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(SPARES_DIR)/6_1_fill.odb: $(STAMPS)/spares
	@mkdir -p $(@D)
	SPARE_OUT=$(abspath $(SPARES_DIR)) SPARE_SPEF=$(abspath $(ECO1_VIEWS)/$(DESIGN).spef) SPARE_PLAN=$(abspath $(SPARE_PLAN)) \
	  SPARE_START=$(ECO1_VARIANT) SPARE_TIE_MASTER=TIELOx1_ASAP7_75t_L \
	  $(ORFS) FLOW_VARIANT=$(SPARES_VARIANT) run RUN_SCRIPT=$(abspath flow/spares.tcl) RUN_LOG_NAME_STEM=spares
	@count=$$(grep -c '^violation type' $(SPARES_DIR)/drc.rpt || true); \
	if [ "$$count" != 0 ]; then \
	  mv $@ $(SPARES_DIR)/6_1_fill-failed.odb; \
	  echo "spares: $${count:-unknown number of} violations left, see $(SPARES_DIR)/drc.rpt"; exit 1; \
	fi

$(SPARES_DIR)/6_final.gds: $(SPARES_DIR)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(SPARES_VARIANT) do-6_report do-gds
	cp $(ECO1_DIR)/scan_chains.json $(@D)/

$(SPARES_RESULTS)/6_final.gds: $(SPARES_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $(ECO1_NETLIST) $(@D)/1_synth.v
	cp $(addprefix $(SPARES_DIR)/6_final.,odb def gds v) $(@D)/
	cp $(SPARES_DIR)/6_1_fill.sdc $(@D)/6_final.sdc

spares: $(SPARES_RESULTS)/6_final.gds

# RELEASE 1.3: VIEWS
# The release's views, and the spare list, which a metal-only ECO takes its spares from.
$(SPARE_LIST): $(SPARES_RESULTS)/6_final.gds scripts/spare_list.py $(SPARE_KINDS)
	@mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/spare_list.py --def $(SPARES_RESULTS)/6_final.def --kinds $(SPARE_KINDS) --out $@

SPARES_VIEW_ARGS = VIEWS=$(SPARES_VIEWS) VIEW_SOURCE=$(SPARES_DIR) VIEW_VARIANT=$(SPARES_VARIANT) \
  VIEW_STAMP=build/rel13/stamps/views

spares-views: $(SPARES_RESULTS)/6_final.gds $(SPARE_LIST)
	$(MAKE) --no-print-directory views $(SPARES_VIEW_ARGS)

release-views-1.3: spares-views
	@mkdir -p views/1.3
	cp $(addprefix $(SPARES_VIEWS)/,$(RELEASE_VIEWS) $(notdir $(SPARE_LIST))) views/1.3/

# RELEASE 1.3: OWN CHECKS
# The spare check holds the layout to the plan and the list; the spare finder gives ECO 1's gates, in
# spare kinds and placed at their fan-in registers, the nearest free spares. The congestion report routes
# release 1.1 and release 1.3 alike from scratch and counts overflowed edges over the macros.
SPARE_COMMITTED_LIST = views/1.3/$(DESIGN)_spares.tsv

spare-check: $(SPARE_LIST)
	$(CHECK_PYTHON) scripts/check_spares.py --def $(SPARES_RESULTS)/6_final.def --start $(ECO1_RESULTS)/6_final.def \
	  --list $(SPARE_LIST) --plan $(SPARE_PLAN)

build/rel13/eco1_gates.tsv: $(SPARE_BUILD)/patch_counts.tsv $(SPARES_RESULTS)/6_final.gds scripts/spare_targets.py
	$(CHECK_PYTHON) scripts/spare_targets.py --def $(SPARES_RESULTS)/6_final.def --kinds $(SPARE_KINDS) \
	  --patch $(SPARE_BUILD)/patch_spares.v --out $@

spare-finder: build/rel13/eco1_gates.tsv $(SPARE_LIST)
	python3 scripts/spare_finder.py --spares $(SPARE_LIST) --gates $< --out build/rel13/eco1_spares.tsv | tail -1

# The floorplan's DEF is release 1.0's, whose rule stands further down; prerequisites are read in place.
spares-floorplan: $(SPARES_RESULTS)/6_final.gds $(BUILD)/floorplan/$(DESIGN).def $(SPARE_LIST)
	$(CHECK_PYTHON) scripts/check_floorplan.py --def $(SPARES_RESULTS)/6_final.def --floorplan $(FLOORPLAN_DEF) \
	  --settings flow/config.mk --chains $(SPARES_DIR)/scan_chains.json --spares $(SPARE_LIST)

build/rel13/congestion/%.log: $(SPARES_RESULTS)/6_final.gds scripts/route_congestion.tcl
	@mkdir -p $(@D)
	CONGESTION_ODB=$(ORFS_DIR)/results/asap7/$(DESIGN)/$*/6_final.odb CONGESTION_REPORT=$(@D)/$*.rpt \
	  $(PNR_EXE) -threads $(NUM_CORES) -exit scripts/route_congestion.tcl > $@.tmp 2>&1 || { tail -5 $@.tmp; exit 1; }
	@grep -q '^CONGESTION END' $@.tmp || { echo "$*: the report did not finish"; exit 1; }
	mv $@.tmp $@

spares-congestion: build/rel13/congestion/$(ECO1_VARIANT).log build/rel13/congestion/$(SPARES_VARIANT).log
	@for log in $^; do echo "$$(basename $$log .log): $$(grep '^route_congestion:' $$log)"; done

spares-view-check: spares-views
	$(MAKE) --no-print-directory view-check $(SPARES_VIEW_ARGS) VIEW_CHECK_DEF=$(SPARES_RESULTS)/6_final.def \
	  VIEW_CHECK_DIR=build/rel13/view-check

# The picture marks the spare and tie cells of the routed layout.
build/rel13/pictures/layout_spares.png: $(SPARES_RESULTS)/6_final.gds scripts/spare_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(SPARES_RESULTS)/6_final.def) \
	  PICTURE_OUT=$(abspath $(@:.png=_rgb.png)) $(OPENROAD) -no_init -exit scripts/spare_picture.tcl
	magick $(@:.png=_rgb.png) +dither -colors 64 PNG8:$@

spares-picture: build/rel13/pictures/layout_spares.png

# Clock arrival and hold on the leaves that carry spare flops, in release 1.1 and release 1.3, from each
# release's sign-off extraction.
SPARE_LEAF_TABLES = $(foreach corner,FF SS,build/rel13/leaves/rel11_$(corner).tsv build/rel13/leaves/rel13_$(corner).tsv)
spare_leaf_def_rel11 = $(ECO1_RESULTS)/6_final.def
spare_leaf_def_rel13 = $(SPARES_RESULTS)/6_final.def
spare_leaf_spef_rel11 = build/signoff/$(DESIGN)-1.1/parasitics
spare_leaf_spef_rel13 = build/signoff/$(DESIGN)-1.3/parasitics

build/rel13/leaves/%.tsv: $(SPARE_COMMITTED_LIST) scripts/spare_leaves.tcl constraints/func.sdc
	@mkdir -p $(@D)
	LEAVES_DEF=$(spare_leaf_def_$(word 1,$(subst _, ,$*))) LEAVES_SPEF=$(spare_leaf_spef_$(word 1,$(subst _, ,$*)))/$(word 2,$(subst _, ,$*)).spef \
	  LEAVES_SDC=constraints/func.sdc LEAVES_CORNER=$(word 2,$(subst _, ,$*)) LEAVES_NETS=$(SPARE_COMMITTED_LIST) \
	  LEAVES_OUT=$@.tmp PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/spare_leaves.tcl \
	  > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	@grep -q '^SPARE LEAVES END' $(@D)/$*.log || { echo "$*: the report did not finish"; exit 1; }
	mv $@.tmp $@

spare-leaves: $(SPARE_LEAF_TABLES)
	@for corner in FF SS; do echo "leaves at $$corner: release 1.1 | release 1.3"; \
	  paste build/rel13/leaves/rel11_$$corner.tsv build/rel13/leaves/rel13_$$corner.tsv | cut -f1-6,9-13; done

# Each own check of the spares must reject its bad input in tests/cases/checks.
SPARE_CASES = tests/cases/checks
check-spare-inputs:
	@mkdir -p $(BUILD)/ci
	python3 scripts/check_spares.py --list-only --list $(SPARE_COMMITTED_LIST) --plan $(SPARE_PLAN)
	$(CHECK_PYTHON) scripts/check_spares.py --def $(SPARE_CASES)/spares_good.def --start $(SPARE_CASES)/spares_good_start.def \
	  --list $(SPARE_CASES)/spares_good_list.tsv --plan $(SPARE_CASES)/spares_good_plan.tsv
	python3 scripts/check_spares.py --list-only --list $(SPARE_CASES)/spares_good_list.tsv --plan $(SPARE_CASES)/spares_good_plan.tsv
	python3 scripts/spare_finder.py --spares $(SPARE_CASES)/spares_good_list.tsv --gates $(SPARE_CASES)/spare_gates_good.tsv \
	  --out $(BUILD)/ci/spare_gates_good.tsv
	if $(CHECK_PYTHON) scripts/check_spares.py --def $(SPARE_CASES)/spares_bad.def --start $(SPARE_CASES)/spares_good.def \
	  --list $(SPARE_CASES)/spares_bad_list.tsv --plan $(SPARE_CASES)/spares_bad_plan.tsv > $(BUILD)/ci/bad_spares.log 2>&1; then \
	  echo "check_spares passed a bad layout"; exit 1; fi
	grep -q "spare_c01_nand2_0/A is on net n010, driven by u_f010/Y" $(BUILD)/ci/bad_spares.log
	grep -q "spare_c02_nand2_0/Y is not open: its net patch_y also connects u_f003/B" $(BUILD)/ci/bad_spares.log
	grep -q "clock net gclk of spare_c02_dff_0 is behind the clock gate u_icg" $(BUILD)/ci/bad_spares.log
	grep -q "farther than 30.0 um from the nearest INV spare" $(BUILD)/ci/bad_spares.log
	grep -q "spare_c01_inv_0 is centred at 7.4250, 3.9150, listed at 7.479" $(BUILD)/ci/bad_spares.log
	grep -q "starting layout already holds 12 instances named spare_" $(BUILD)/ci/bad_spares.log
	grep -q "clock net clknet_1_0 of spare_c01_dff_0 is no leaf: it also drives u_icg" $(BUILD)/ci/bad_spares.log
	grep -q "check_spares: FAIL: 8 faults" $(BUILD)/ci/bad_spares.log
	if python3 scripts/check_spares.py --list-only --list $(SPARE_CASES)/spares_bad_list_only.tsv \
	  --plan $(SPARE_CASES)/spares_good_plan.tsv > $(BUILD)/ci/bad_spare_list.log 2>&1; then \
	  echo "check_spares passed a bad list"; exit 1; fi
	grep -q "cluster c02 lists 0 INV spares, the plan 1" $(BUILD)/ci/bad_spare_list.log
	grep -q "spare_c02_dff_0 has no clock net" $(BUILD)/ci/bad_spare_list.log
	grep -q "tie net spare_c01_inv_0_lo of spare_c01_inv_0_tie is shared" $(BUILD)/ci/bad_spare_list.log
	grep -q "check_spares: FAIL: 5 faults" $(BUILD)/ci/bad_spare_list.log
	if python3 scripts/spare_finder.py --spares $(SPARE_CASES)/spares_good_list.tsv --gates $(SPARE_CASES)/spare_gates_short.tsv \
	  > $(BUILD)/ci/bad_spare_gates.log 2>&1; then echo "spare_finder found more NAND2 spares than the list holds"; exit 1; fi
	grep -q "gate g_nand2 wants a NAND2, and all 2 NAND2 spares of the list are taken" $(BUILD)/ci/bad_spare_gates.log
	$(CHECK_PYTHON) scripts/check_spares.py --def $(SPARE_CASES)/spares_used_good.def --list $(SPARE_CASES)/spares_used_good_list.tsv \
	  --plan $(SPARE_CASES)/spares_good_plan.tsv --previous $(SPARE_CASES)/spares_good_list.tsv
	python3 scripts/check_spares.py --list-only --list $(SPARE_CASES)/spares_used_good_list.tsv --plan $(SPARE_CASES)/spares_good_plan.tsv
	if $(CHECK_PYTHON) scripts/check_spares.py --def $(SPARE_CASES)/spares_used_bad.def --list $(SPARE_CASES)/spares_used_bad_list.tsv \
	  --plan $(SPARE_CASES)/spares_good_plan.tsv --previous $(SPARE_CASES)/spares_good_list.tsv > $(BUILD)/ci/bad_used_spares.log 2>&1; then \
	  echo "check_spares passed a bad layout with used spares"; exit 1; fi
	grep -q "spare_c01_nand2_0/A of used spare spare_c01_nand2_0 is still on tie net spare_c01_nand2_0_lo" $(BUILD)/ci/bad_used_spares.log
	grep -q "tie cell spare_c01_nand2_0_tie of used spare spare_c01_nand2_0 still drives spare_c01_nand2_0/A" $(BUILD)/ci/bad_used_spares.log
	grep -q "spare_c01_nand2_0/Y of used spare spare_c01_nand2_0 drives nothing" $(BUILD)/ci/bad_used_spares.log
	grep -q "spare_c02_inv_0/A is unconnected" $(BUILD)/ci/bad_used_spares.log
	grep -q "tie cell spare_c02_inv_0_tie drives no spare input" $(BUILD)/ci/bad_used_spares.log
	grep -q "tie cell spare_c01_inv_0_tie of used spare spare_c01_inv_0 still drives u_f012/B" $(BUILD)/ci/bad_used_spares.log
	grep -q "used spare spare_c02_nand2_0 has no listed tie cell spare_c02_nand2_0_tie" $(BUILD)/ci/bad_used_spares.log
	grep -q "spare_c02_nand2_0_tie is missing from the list" $(BUILD)/ci/bad_used_spares.log
	grep -q "spare_c01_dff_0_tie is listed at 6.507, 4.185, at 6.561, 4.185 before" $(BUILD)/ci/bad_used_spares.log
	grep -q "check_spares: FAIL: 11 faults" $(BUILD)/ci/bad_used_spares.log
	if python3 scripts/spare_finder.py --spares $(SPARE_CASES)/spares_used_good_list.tsv --gates $(SPARE_CASES)/spare_gates_good.tsv \
	  > $(BUILD)/ci/bad_used_spare_gates.log 2>&1; then echo "spare_finder gave out a used spare"; exit 1; fi
	grep -q "gate g_nand wants a NAND2, and all 1 free NAND2 spares of the list are taken" $(BUILD)/ci/bad_used_spare_gates.log
	python3 scripts/spare_finder.py --spares $(SPARE_CASES)/spare_finder_slack_list.tsv --gates $(SPARE_CASES)/spare_finder_slack_gates.tsv \
	  --slack $(SPARE_CASES)/spare_finder_slack_good.tsv --wire-ps-per-um 1.6 --setup-reserve-ps 10 \
	  --out $(BUILD)/ci/spare_finder_slack_good.tsv > $(BUILD)/ci/spare_finder_slack_good.log || { cat $(BUILD)/ci/spare_finder_slack_good.log; exit 1; }
	grep -qxF "$$(printf 'd_tight\tDLY\tspare_c01_dly_0\tc01\t10.000\t5.000\t1.500')" $(BUILD)/ci/spare_finder_slack_good.tsv
	grep -q "worst estimated setup slack +85.2 ps at d_tight" $(BUILD)/ci/spare_finder_slack_good.log
	if python3 scripts/spare_finder.py --spares $(SPARE_CASES)/spare_finder_slack_list.tsv --gates $(SPARE_CASES)/spare_finder_slack_gates.tsv \
	  --slack $(SPARE_CASES)/spare_finder_slack_bad.tsv --wire-ps-per-um 1.6 --setup-reserve-ps 10 \
	  > $(BUILD)/ci/bad_spare_finder_slack.log 2>&1; then echo "spare_finder gave out a spare that eats into the setup reserve"; exit 1; fi
	grep -q "gate d_short wants a DLY that leaves the setup reserve of 10 ps, and none does: the nearest, spare_c02_dly_0 at 5.000 um, leaves -11.0 ps" \
	  $(BUILD)/ci/bad_spare_finder_slack.log
	grep -q "gate d_tight wants a DLY that leaves the setup reserve of 10 ps, and other DLY gates take the one that does" \
	  $(BUILD)/ci/bad_spare_finder_slack.log
	grep -q "spare_finder: FAIL: 2 of 4 gates found no spare" $(BUILD)/ci/bad_spare_finder_slack.log
	if python3 scripts/spare_finder.py --spares $(SPARE_CASES)/spares_good_list.tsv --gates $(SPARE_CASES)/spare_gates_good.tsv \
	  --slack $(SPARE_CASES)/spare_finder_slack_good.tsv --wire-ps-per-um 1.6 > $(BUILD)/ci/bad_spare_finder_slack_rows.log 2>&1; then \
	  echo "spare_finder took a slack table of other gates"; exit 1; fi
	grep -q "gate g_and has no row in $(SPARE_CASES)/spare_finder_slack_good.tsv" $(BUILD)/ci/bad_spare_finder_slack_rows.log
	if python3 scripts/spare_finder.py --spares $(SPARE_CASES)/spare_finder_slack_list.tsv --gates $(SPARE_CASES)/spare_finder_slack_gates.tsv \
	  --slack $(SPARE_CASES)/spare_finder_slack_good.tsv > $(BUILD)/ci/bad_spare_finder_wire.log 2>&1; then \
	  echo "spare_finder weighed slack with no wire delay"; exit 1; fi
	grep -q "needs --wire-ps-per-um" $(BUILD)/ci/bad_spare_finder_wire.log

# RELEASE 1.4: SOURCES
# Release 1.4 is release 1.3 with ECO 2, a metal-only change. Its patches in eco/eco2 apply after ECO 1's, to
# a copy of release 1.1's sources and of the interface and the specification. A patch that no longer applies
# exactly stops the build.
ECO2_SRC = build/eco2/src
ECO2_PATCHES = $(wildcard eco/eco2/rtl.patch eco/eco2/bench.patch)
ECO2_DOCS = doc/interface.rst doc/spec.rst

$(STAMPS)/eco2-src: $(STAMPS)/eco1-src $(ECO2_PATCHES) $(ECO2_DOCS) FORCE
	$(call stamp)

$(ECO2_SRC)/applied: $(STAMPS)/eco2-src $(ECO1_SRC)/applied
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/doc
	cp -r $(addprefix $(ECO1_SRC)/,rtl tb model tests) $(ECO2_SRC)/
	cp $(ECO2_DOCS) $(ECO2_SRC)/doc/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -F0 -N -d $(ECO2_SRC) < $$patch; done
	touch $@

eco2-src: $(ECO2_SRC)/applied

# RELEASE 1.4: SYNTHESIS
# The patched RTL, synthesized whole as release 1.1's was. It is the sign-off's reference netlist, and the
# plan takes the changed cones from it.
ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_SYNTH_DIR = build/eco2/synth
ECO2_NETLIST = $(ECO2_SYNTH_DIR)/$(DESIGN).v

$(STAMPS)/eco2-synth: $(ECO2_SRC)/applied $(SYNTH_SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(shell cat $(ECO2_RTL_FILES) 2>/dev/null | sha256sum) $(SYNTH_LIBS) $(DONT_USE_CELLS) LANES=$(LANES))

$(ECO2_NETLIST): $(STAMPS)/eco2-synth
	@mkdir -p $(ECO2_SYNTH_DIR)
	RTL_FILES="$(ECO2_RTL_FILES)" $(SYNTH_RUN) $(ECO2_SYNTH_DIR) > $(ECO2_SYNTH_DIR).log 2>&1 \
	  || { tail -20 $(ECO2_SYNTH_DIR).log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO2_SYNTH_DIR).log

eco2-synth: $(ECO2_NETLIST)

$(ECO2_NETLIST): SYNTH_DIR = $(ECO2_SYNTH_DIR)

# RELEASE 1.4: PLAN
# The changed cones of the patched netlist, cut at nets that release 1.3 already carries, are synthesized
# again to the spare kinds. The spare finder gives each gate a spare at the registers that it feeds, and each
# endpoint below the hold goal at FF in release 1.3's sign-off a delay cell. The connection table is
# committed; make eco2-plan builds it again and fails if it differs.
ECO2_PLAN_DIR = build/rel14/plan
ECO2_TOP_LAYER = M4
ECO2_HOLD_GOAL_PS = 9.3
ECO2_HOLD_SPEF = build/signoff/$(DESIGN)-1.3/parasitics/FF.spef
ECO2_TABLE = flow/eco2_table.tsv

$(ECO2_PLAN_DIR)/plan.json: $(ECO2_NETLIST) $(SPARES_RESULTS)/6_final.gds scripts/eco_plan.py
	@mkdir -p $(@D)
	python3 scripts/eco_plan.py --new $(ECO2_NETLIST) --layout $(SPARES_RESULTS)/6_final.v \
	  --def $(SPARES_RESULTS)/6_final.def --liberty $(ECO1_LIBERTY) --inserted 'scan_in*' 'scan_out*' --prefix eco2_ \
	  --out $@ | tee $(@D)/plan.log

$(ECO2_PLAN_DIR)/patch_spares.v: $(ECO2_PLAN_DIR)/plan.json $(SPARE_KINDS) scripts/spare_sizing.py tools/eco2.mk
	$(call patch_models,$(SPARE_PATCH_LIBS),$(@D)/models.v)
	python3 scripts/spare_sizing.py --kinds $(SPARE_KINDS) patch --plan $< --models $(@D)/models.v --out $(@D)/patch.v \
	  --dont-use $(@D)/barred.txt --module eco2_patch
	$(call patch_synth_top,$(SPARE_PATCH_LIBS),$(@D)/models.v,$(@D)/barred.txt,$(@D)/patch.v,$@,eco2_patch)
	python3 scripts/spare_sizing.py --kinds $(SPARE_KINDS) count --netlist $@ --out $(@D)/patch_counts.tsv

$(ECO2_PLAN_DIR)/hold_%.tsv: $(SPARES_RESULTS)/6_final.def $(ECO2_HOLD_SPEF) scripts/hold_profile.tcl constraints/%.sdc
	@mkdir -p $(@D)
	PROFILE_DEF=$< PROFILE_SPEF=$(ECO2_HOLD_SPEF) PROFILE_SDC=constraints/$*.sdc PROFILE_MODE=$* PROFILE_CORNER=FF \
	  PROFILE_LIMIT=20 PROFILE_OUT=$@.tmp PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/hold_profile.tcl > $(@D)/hold_$*.log 2>&1 \
	  || { tail -5 $(@D)/hold_$*.log; exit 1; }
	@grep -q '^HOLD PROFILE END' $(@D)/hold_$*.log || { echo "$*: the profile did not finish"; exit 1; }
	mv $@.tmp $@

ECO2_PLAN_ARGS = --plan $(ECO2_PLAN_DIR)/plan.json --patch $(ECO2_PLAN_DIR)/patch_spares.v --kinds $(SPARE_KINDS) \
  --def $(SPARES_RESULTS)/6_final.def --hold $(ECO2_PLAN_DIR)/hold_func.tsv $(ECO2_PLAN_DIR)/hold_shift.tsv \
  --hold-goal-ps $(ECO2_HOLD_GOAL_PS)

$(ECO2_PLAN_DIR)/gates.tsv: $(ECO2_PLAN_DIR)/patch_spares.v $(ECO2_PLAN_DIR)/hold_func.tsv $(ECO2_PLAN_DIR)/hold_shift.tsv \
  scripts/metal_eco.py
	python3 scripts/metal_eco.py targets $(ECO2_PLAN_ARGS) --out $@

$(ECO2_PLAN_DIR)/spares.tsv: $(ECO2_PLAN_DIR)/gates.tsv $(SPARE_COMMITTED_LIST) scripts/spare_finder.py
	python3 scripts/spare_finder.py --spares $(SPARE_COMMITTED_LIST) --gates $< --out $@ > $(@D)/spare_finder.log
	@tail -1 $(@D)/spare_finder.log

$(ECO2_PLAN_DIR)/eco2_table.tsv: $(ECO2_PLAN_DIR)/spares.tsv scripts/metal_eco.py
	python3 scripts/metal_eco.py connect $(ECO2_PLAN_ARGS) --assignment $< --spares $(SPARE_COMMITTED_LIST) \
	  --summary $(@D)/summary.json --out $@ | tee $(@D)/connect.log

eco2-plan: $(ECO2_PLAN_DIR)/eco2_table.tsv
	cmp $< $(ECO2_TABLE) && echo "eco2-plan: $(ECO2_TABLE) is up to date"

# RELEASE 1.4: METAL-ONLY STAGE
# The patch goes into release 1.3's routed layout as a flow variant of its own. No cell moves; the changed
# nets are routed in a scratch session with every other net held, and their wiring is spliced back.
ECO2_VARIANT = rel14
ECO2_DIR = $(ORFS_DIR)/results/asap7/$(DESIGN)/$(ECO2_VARIANT)
ECO2_RESULTS = build/rel14/results
ECO2_VIEWS = build/rel14/views

$(STAMPS)/eco2: $(SPARES_DIR)/6_final.gds $(SPARES_VIEWS)/$(DESIGN).spef $(ECO2_TABLE) flow/eco2.tcl flow/eco2_route.tcl \
  flow/eco2_final.tcl scripts/def_splice.py scripts/route_violations.py scripts/eco_drc.tcl $(FLOW_COMMON) FORCE
	$(call stamp,ECO2_TOP_LAYER=$(ECO2_TOP_LAYER))

$(ECO2_DIR)/6_1_fill.odb: $(STAMPS)/eco2
	@mkdir -p $(@D)
	rm -rf $@ $(@D)/eco2_*.def $(@D)/eco2_final_drc
	mkdir -p $(@D)/eco2_final_drc
	ECO_OUT=$(abspath $(@D)) ECO_SPEF=$(abspath $(SPARES_VIEWS)/$(DESIGN).spef) ECO_TABLE=$(abspath $(ECO2_TABLE)) \
	  ECO_START=$(SPARES_VARIANT) ECO_TOP_LAYER=$(ECO2_TOP_LAYER) $(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) run \
	  RUN_SCRIPT=$(abspath flow/eco2.tcl) \
	  RUN_LOG_NAME_STEM=eco2
	ROUTE_DEF=$(abspath $(@D))/eco2_patched.def ROUTE_NETS=$(abspath $(@D))/eco2_nets.txt \
	  ROUTE_BRANCHES=$(abspath $(@D))/eco2_branches.txt ROUTE_OUT_DIR=$(abspath $(@D)) \
	  ROUTE_TOP_LAYER=$(ECO2_TOP_LAYER) $(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) run RUN_SCRIPT=$(abspath flow/eco2_route.tcl) \
	  RUN_LOG_NAME_STEM=eco2_route
	python3 scripts/route_violations.py --report $(@D)/eco2_drc.rpt --nets $(@D)/eco2_nets.txt \
	  --branches $(@D)/eco2_branches.txt --log $(ORFS_DIR)/logs/asap7/$(DESIGN)/$(ECO2_VARIANT)/eco2_route.log
	python3 scripts/def_splice.py --patched $(@D)/eco2_patched.def --routed $(@D)/eco2_routed.def \
	  --nets $(@D)/eco2_nets.txt --branches $(@D)/eco2_branches.txt --out $(@D)/eco2_spliced.def
	ECO_DEF=$(abspath $(@D))/eco2_spliced.def ECO_OUT=$(abspath $(@D)) ECO_TABLE=$(abspath $(ECO2_TABLE)) \
	  ECO_SDC=$(abspath $(SPARES_DIR))/6_1_fill.sdc $(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) run \
	  RUN_SCRIPT=$(abspath flow/eco2_final.tcl) RUN_LOG_NAME_STEM=eco2_final
	ECO_DEF=$(@D)/eco2_spliced.def ECO_NETS=$(@D)/eco2_nets.txt ECO_REPORT=$(@D)/eco2_final_drc/markers.rpt \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_EXE) -threads $(NUM_CORES) -no_init -exit scripts/eco_drc.tcl \
	  > $(@D)/eco2_final_drc.log 2>&1 || { tail -5 $(@D)/eco2_final_drc.log; rm -f $@; exit 1; }
	@grep -h '^eco_drc:' $(@D)/eco2_final_drc.log

$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) do-6_report do-gds
	cp $(SPARES_DIR)/scan_chains.json $(@D)/

$(ECO2_RESULTS)/6_final.gds: $(ECO2_DIR)/6_final.gds $(ECO2_NETLIST)
	@mkdir -p $(@D)
	cp $(ECO2_NETLIST) $(@D)/1_synth.v
	cp $(addprefix $(ECO2_DIR)/6_final.,odb def gds v) $(@D)/
	cp $(ECO2_DIR)/6_1_fill.sdc $(@D)/6_final.sdc

eco2: $(ECO2_RESULTS)/6_final.gds

# RELEASE 1.4: VIEWS
# The release's views, and its spare list, which marks the spares that ECO 2 used.
ECO2_SPARE_LIST = $(ECO2_VIEWS)/$(DESIGN)_spares.tsv

$(ECO2_SPARE_LIST): $(ECO2_RESULTS)/6_final.gds scripts/spare_list.py $(SPARE_KINDS) $(ECO2_TABLE)
	@mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/spare_list.py --def $(ECO2_RESULTS)/6_final.def --kinds $(SPARE_KINDS) --used $(ECO2_TABLE) --out $@

ECO2_VIEW_ARGS = VIEWS=$(ECO2_VIEWS) VIEW_SOURCE=$(ECO2_DIR) VIEW_VARIANT=$(ECO2_VARIANT) VIEW_STAMP=build/rel14/stamps/views

eco2-views: $(ECO2_RESULTS)/6_final.gds $(ECO2_SPARE_LIST)
	$(MAKE) --no-print-directory views $(ECO2_VIEW_ARGS)

release-views-1.4: eco2-views
	@mkdir -p views/1.4
	cp $(addprefix $(ECO2_VIEWS)/,$(RELEASE_VIEWS) $(notdir $(ECO2_SPARE_LIST))) views/1.4/

# RELEASE 1.4: OWN CHECKS
# The spare check holds the layout to the spare plan, to release 1.3's list and to its own list, which marks
# the used spares. The wire table sets each spare finder distance beside the routed nets. The mask comparison
# lists the layers whose drawn shapes differ from release 1.3's GDS and fails on a frozen one. The arrival
# tables compare the clock at every sink with release 1.3's at FF and SS, from each release's sign-off
# extraction, since the sign-off's clock tree check compares cells, places and sinks but not wires.
ECO2_FROZEN_LAYERS = M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 V9

eco2-spare-check: $(ECO2_SPARE_LIST)
	$(CHECK_PYTHON) scripts/check_spares.py --def $(ECO2_RESULTS)/6_final.def --list $(ECO2_SPARE_LIST) --plan $(SPARE_PLAN) \
	  --previous $(SPARE_COMMITTED_LIST)

eco2-wires: $(ECO2_RESULTS)/6_final.gds $(ECO2_PLAN_DIR)/spares.tsv
	python3 scripts/eco_wires.py --assignment $(ECO2_PLAN_DIR)/spares.tsv --table $(ECO2_TABLE) --def $(ECO2_RESULTS)/6_final.def

eco2-floorplan: $(ECO2_RESULTS)/6_final.gds $(BUILD)/floorplan/$(DESIGN).def $(ECO2_SPARE_LIST)
	$(CHECK_PYTHON) scripts/check_floorplan.py --def $(ECO2_RESULTS)/6_final.def --floorplan $(FLOORPLAN_DEF) \
	  --settings flow/config.mk --chains $(ECO2_DIR)/scan_chains.json --spares $(ECO2_SPARE_LIST)

eco2-masks: $(ECO2_RESULTS)/6_final.gds
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(SPARES_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.gds \
	  --frozen $(ECO2_FROZEN_LAYERS)

build/rel14/congestion.log: $(ECO2_RESULTS)/6_final.gds scripts/route_congestion.tcl
	CONGESTION_ODB=$(ECO2_DIR)/6_final.odb CONGESTION_REPORT=build/rel14/congestion.rpt \
	  $(PNR_EXE) -threads $(NUM_CORES) -exit scripts/route_congestion.tcl > $@.tmp 2>&1 || { tail -5 $@.tmp; exit 1; }
	@grep -q '^CONGESTION END' $@.tmp || { echo "rel14: the report did not finish"; exit 1; }
	mv $@.tmp $@

eco2-congestion: build/rel14/congestion.log
	@echo "rel14: $$(grep '^route_congestion:' $<)"

ECO2_ARRIVALS = $(foreach release,rel13 rel14,$(foreach corner,FF SS,build/rel14/arrivals/$(release)_$(corner)_sinks.tsv))
eco2_def_rel13 = $(SPARES_RESULTS)/6_final.def
eco2_def_rel14 = $(ECO2_RESULTS)/6_final.def
eco2_spef_rel13 = build/signoff/$(DESIGN)-1.3/parasitics
eco2_spef_rel14 = build/signoff/$(DESIGN)-1.4/parasitics

build/rel14/arrivals/%_sinks.tsv: scripts/clock_arrivals.tcl constraints/func.sdc
	@mkdir -p $(@D)
	ARRIVALS_DEF=$(eco2_def_$(word 1,$(subst _, ,$*))) ARRIVALS_SPEF=$(eco2_spef_$(word 1,$(subst _, ,$*)))/$(word 2,$(subst _, ,$*)).spef \
	  ARRIVALS_SDC=constraints/func.sdc ARRIVALS_CORNER=$(word 2,$(subst _, ,$*)) ARRIVALS_OUT=$(@D)/$* \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/clock_arrivals.tcl \
	  > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	@grep -q '^clock_arrivals: END' $(@D)/$*.log || { echo "$*: the report did not finish"; exit 1; }

eco2-leaves: $(ECO2_ARRIVALS)
	for corner in FF SS; do echo "clock arrivals at $$corner, release 1.3 against 1.4"; \
	  python3 scripts/compare_arrivals.py build/rel14/arrivals/rel13_$${corner}_sinks.tsv \
	    build/rel14/arrivals/rel14_$${corner}_sinks.tsv; done

# The picture marks the used spares and the nets that the connection table wires, on release 1.4's layout.
build/rel14/pictures/layout_eco2.png: $(ECO2_RESULTS)/6_final.gds $(ECO2_TABLE) scripts/eco_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(ECO2_RESULTS)/6_final.def) \
	  PICTURE_TABLE=$(abspath $(ECO2_TABLE)) PICTURE_OUT=$(abspath $(@:.png=_rgb.png)) \
	  $(OPENROAD) -no_init -exit scripts/eco_picture.tcl
	magick $(@:.png=_rgb.png) +dither -colors 64 PNG8:$@

eco2-picture: build/rel14/pictures/layout_eco2.png

# Setup at SS and hold at FF at the pins that the change reconnects and at the ready ports, in release 1.3
# and in release 1.4, from each release's sign-off extraction.
ECO2_SLACK = $(foreach release,rel13 rel14,$(foreach corner,FF SS,build/rel14/slack/$(release)_$(corner).tsv))

build/rel14/slack/pins.txt: $(ECO2_TABLE)
	@mkdir -p $(@D)
	awk -F'\t' 'NR > 2 && $$2 !~ /^spare_/ {print $$2 "/" $$3}' $< > $@
	printf 'ray_ready\nbrick_ready\n' >> $@

build/rel14/slack/%.tsv: build/rel14/slack/pins.txt scripts/endpoint_slack.tcl constraints/func.sdc
	SLACK_DEF=$(eco2_def_$(word 1,$(subst _, ,$*))) SLACK_SPEF=$(eco2_spef_$(word 1,$(subst _, ,$*)))/$(word 2,$(subst _, ,$*)).spef \
	  SLACK_SDC=constraints/func.sdc SLACK_CORNER=$(word 2,$(subst _, ,$*)) SLACK_PINS=$< SLACK_OUT=$@.tmp \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/endpoint_slack.tcl \
	  > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	@grep -q '^ENDPOINT SLACK END' $(@D)/$*.log || { echo "$*: the report did not finish"; exit 1; }
	mv $@.tmp $@

eco2-slack: $(ECO2_SLACK)
	@echo "pin, then setup and hold in ps: release 1.3 at SS | release 1.4 at SS | release 1.3 at FF | release 1.4 at FF"
	@paste build/rel14/slack/rel13_SS.tsv build/rel14/slack/rel14_SS.tsv build/rel14/slack/rel13_FF.tsv \
	  build/rel14/slack/rel14_FF.tsv | cut -f1-3,5-6,8-9,11-12

# The ports' setup and hold arcs in the Liberty views of releases 1.1, 1.3 and 1.4
ECO2_ARC_PORTS = ray_data ray_valid ray_eop ray_eob brick_data brick_valid brick_eop brick_eob smp_ready

eco2-arcs: eco2-views
	for corner in ff ss; do echo "Liberty arcs at $$corner in ps, the worst pin of each port"; \
	  python3 scripts/lib_arcs.py 1.1=views/1.1/$(DESIGN)_$$corner.lib 1.3=views/1.3/$(DESIGN)_$$corner.lib \
	    1.4=$(ECO2_VIEWS)/$(DESIGN)_$$corner.lib --ports $(ECO2_ARC_PORTS); done

# RELEASE 1.5: SOURCES
# Release 1.5 is a new layout of release 1.4's function with the macro clocks gated. Its patch in eco/eco3
# applies after ECO 2's, to a copy of release 1.4's sources and documents; the bench is release 1.4's, unchanged.
# A patch that no longer applies exactly stops the build.
REL15_SRC = build/rel15/src
REL15_PATCHES = eco/eco3/rtl.patch
REL15_NEW_RTL = rtl/vrs_macro_clock_gate.sv

$(STAMPS)/rel15-src: $(STAMPS)/eco2-src $(REL15_PATCHES) FORCE
	$(call stamp)

$(REL15_SRC)/applied: $(STAMPS)/rel15-src $(ECO2_SRC)/applied
	rm -rf $(REL15_SRC)
	mkdir -p $(REL15_SRC)
	cp -r $(addprefix $(ECO2_SRC)/,rtl tb model tests doc) $(REL15_SRC)/
	for patch in $(REL15_PATCHES); do patch -p1 -s -F0 -N -d $(REL15_SRC) < $$patch; done
	touch $@

rel15-src: $(REL15_SRC)/applied
	@:

# RELEASE 1.5: SPARE PLAN
# Release 1.3's plan, with each spare flop on its clock's port net, since the spares go in before the tree.
# The plan is committed; make spare-plan-1.5 builds it again and fails if it differs.
REL15_SPARE_PLAN = flow/spare_plan_1_5.tsv

build/rel15/spare_plan.tsv: $(SPARE_PLAN)
	@mkdir -p $(@D)
	awk -F'\t' -v OFS='\t' 'NR == 1 { print "# Generated by make spare-plan-1.5 from $(SPARE_PLAN), with each spare flop on the clk port net; do not edit."; next } \
	  $$1 != "cluster" && $$7 != "-" { $$7 = "clk" } { print }' $< > $@

spare-plan-1.5: build/rel15/spare_plan.tsv
	cmp $< $(REL15_SPARE_PLAN) && echo "spare-plan-1.5: $(REL15_SPARE_PLAN) is up to date"

# RELEASE 1.5: LAYOUT
# The release lays out the patched RTL from synthesis on, in a build folder of its own, with its own flow
# settings: its own clock tree stages, which place the spares and gate the macro clocks, and a hold round
# on the routed layout. The constraints are the 1.0 GHz part's. Any target of the flow runs for it as rel15-TARGET.
REL15_BUILD = build/rel15
REL15_RTL_FILES = $(sort $(addprefix $(REL15_SRC)/,$(RTL_FILES) $(REL15_NEW_RTL)))
REL15_SIGNOFF_CONFIG = signoff/$(DESIGN)_1_5.toml
REL15 = BUILD=$(REL15_BUILD) FLOW_CONFIG=flow/config_1_5.mk RTL_FILES="$(REL15_RTL_FILES)" \
  SIGNOFF_CONFIG=$(REL15_SIGNOFF_CONFIG) RELEASE_VIEW_DIR=views/1.5 \
  GRADE_FLOORPLAN_FILES="flow/pin_place_1100.tcl views/1.4/vrs_sampler.lef" ECO_SCRIPT=flow/eco_1_5.tcl \
  EXTRA_CTS_FILES="flow/cts_pre_1_5.tcl flow/cts_post_1_5.tcl $(REL15_SPARE_PLAN) $(SPARE_KINDS)"

rel15-%: rel15-src
	$(MAKE) --no-print-directory $* $(REL15)

# RELEASE 1.5: HOLD ECO
# The routed layout gets one round of hold repair from the views' extraction, with the port budgets read
# again on the routed tree (flow/eco_1_5.tcl), as the flow's ECO stage in a variant of its own. The release
# is the patched layout; its views are written from it.
REL15_ECO_VIEWS = $(BUILD)/eco-views
REL15_ECO_VIEW_ARGS = VIEWS=$(REL15_ECO_VIEWS) VIEW_SOURCE=$(ECO_DIR) VIEW_VARIANT=$(ECO_VARIANT) \
  VIEW_STAMP=$(STAMPS)/eco-views
REL15_SPARE_LIST = $(REL15_ECO_VIEWS)/$(DESIGN)_spares.tsv

$(REL15_SPARE_LIST): $(ECO_RESULTS)/6_final.gds scripts/spare_list.py $(SPARE_KINDS)
	@mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/spare_list.py --def $(ECO_RESULTS)/6_final.def --kinds $(SPARE_KINDS) --out $@

release-1.5-views: $(ECO_RESULTS)/6_final.gds $(REL15_SPARE_LIST)
	$(MAKE) --no-print-directory views $(REL15_ECO_VIEW_ARGS)

# The context reads release 1.5's views back and compares every port's slack with the block's own.
release-1.5-view-check: release-1.5-views
	$(MAKE) --no-print-directory view-check $(REL15_ECO_VIEW_ARGS) VIEW_CHECK_DEF=$(ECO_RESULTS)/6_final.def \
	  VIEW_CHECK_DIR=$(BUILD)/view-check

release-views-1.5: rel15-release-1.5-views
	@mkdir -p views/1.5
	cp $(addprefix $(REL15_BUILD)/eco-views/,$(RELEASE_VIEWS) $(DESIGN)_spares.tsv) views/1.5/

# RELEASE 1.5: OWN CHECKS
# Beside the checks of every release: the spare check against the plan, the floorplan and scan target
# check, and global route from scratch.
REL15_CONGESTION = $(BUILD)/congestion.log

$(REL15_CONGESTION): $(ECO_RESULTS)/6_final.gds scripts/route_congestion.tcl
	CONGESTION_ODB=$(ECO_RESULTS)/6_final.odb CONGESTION_REPORT=$(@D)/congestion.rpt \
	  $(PNR_EXE) -threads $(NUM_CORES) -exit scripts/route_congestion.tcl > $@.tmp 2>&1 || { tail -5 $@.tmp; exit 1; }
	@grep -q '^CONGESTION END' $@.tmp || { echo "the congestion report did not finish"; exit 1; }
	mv $@.tmp $@

release-1.5-checks: release-1.5-views $(BUILD)/floorplan/$(DESIGN).def $(REL15_CONGESTION)
	$(CHECK_PYTHON) scripts/check_spares.py --def $(ECO_RESULTS)/6_final.def --list $(REL15_SPARE_LIST) --plan $(REL15_SPARE_PLAN)
	$(CHECK_PYTHON) scripts/check_floorplan.py --def $(ECO_RESULTS)/6_final.def --floorplan $(FLOORPLAN_DEF) \
	  --settings flow/config.mk $(FLOW_CONFIG) --chains $(ECO_DIR)/scan_chains.json --spares $(REL15_SPARE_LIST)
	@echo "congestion: $$(grep '^route_congestion:' $(REL15_CONGESTION))"

signoff-1.5: rel15-src
	$(MAKE) --no-print-directory spare-plan-1.5
	$(MAKE) --no-print-directory rel15-release-1.5-views
	$(MAKE) --no-print-directory rel15-release-1.5-signoff
	$(MAKE) --no-print-directory rel15-release-1.5-checks
	$(MAKE) --no-print-directory finder-wire-delay
	$(MAKE) --no-print-directory finder-1.5
	$(MAKE) --no-print-directory macros-1.5
	$(MAKE) --no-print-directory power-plan
	$(MAKE) --no-print-directory rel15-gate-picture
	$(MAKE) --no-print-directory rel15-release-1.5-view-check

release-1.5-signoff:
	$(call release_signoff,$(ECO_RESULTS),$(REL15_ECO_VIEWS),$(RTL_FILES),$(SYNTH_DIR)/stages,$(BUILD),$(SIGNOFF_CONFIG),$(DESIGN)-1.5)

# The tables below are timed again when their release's layout or extraction changes. Their rules find
# these through the release's name in the target, which takes a second expansion of the prerequisites.
.SECONDEXPANSION:

# SPARE FINDER: WIRE DELAY
# The setup at SS that each of ECO 2's delay cells cost, release 1.3 against release 1.4 on each release's
# sign-off extraction, fitted against the finder's distance. The fit gives the finder its wire delay per um
# of detour and the delay cell's own delay.
FINDER_DIR = build/finder
FINDER_WIRE_PS_PER_UM = 1.615
FINDER_DELAY_PS = 93.1
# Single paths lost up to 52 ps more than the fit, so the finder keeps that much beside the 10 ps goal.
FINDER_SETUP_RESERVE_PS = 60
finder_def_rel13 = $(SPARES_RESULTS)/6_final.def
finder_def_rel14 = $(ECO2_RESULTS)/6_final.def
finder_def_rel15 = $(REL15_BUILD)/eco-results/6_final.def
finder_spef_rel13 = build/signoff/$(DESIGN)-1.3/parasitics/SS.spef
finder_spef_rel14 = build/signoff/$(DESIGN)-1.4/parasitics/SS.spef
finder_spef_rel15 = build/signoff/$(DESIGN)-1.5/parasitics/SS.spef

$(FINDER_DIR)/delay_endpoints.txt: $(ECO2_TABLE)
	@mkdir -p $(@D)
	awk -F'\t' '$$1 == "delay" && $$2 !~ /^spare_/ {print $$2 "/" $$3}' $< > $@

$(FINDER_DIR)/paths_%_SS.tsv: $(FINDER_DIR)/delay_endpoints.txt scripts/spare_wire_delay.tcl constraints/func.sdc \
  $$(finder_def_$$*) $$(finder_spef_$$*)
	WIRE_DEF=$(finder_def_$*) WIRE_SPEF=$(finder_spef_$*) WIRE_SDC=constraints/func.sdc WIRE_CORNER=SS WIRE_PINS=$< \
	  WIRE_OUT=$@.tmp PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -threads 1 -exit scripts/spare_wire_delay.tcl \
	  > $(@D)/paths_$*_SS.log 2>&1 || { tail -5 $(@D)/paths_$*_SS.log; exit 1; }
	mv $@.tmp $@

finder-wire-delay: $(FINDER_DIR)/paths_rel13_SS.tsv $(FINDER_DIR)/paths_rel14_SS.tsv scripts/spare_wire_delay.py
	python3 scripts/spare_wire_delay.py --table $(ECO2_TABLE) --assignment $(ECO2_PLAN_DIR)/spares.tsv \
	  --before $(FINDER_DIR)/paths_rel13_SS.tsv --after $(FINDER_DIR)/paths_rel14_SS.tsv --before-def $(finder_def_rel13) \
	  --after-def $(finder_def_rel14) --out $(FINDER_DIR)/wire_delay.tsv | tee $(FINDER_DIR)/wire_delay.log | tail -5

# SPARE FINDER ON RELEASE 1.5
# ECO 2's 30 delay cells, placed at their endpoints' registers in release 1.5 and weighed by each endpoint's
# setup slack at SS there, given release 1.5's spares. Release 1.5 needs none of them, so a gate that finds no
# spare within the reserve is a finding about the spare set, which the log keeps; any other failure stops.
$(FINDER_DIR)/rel15_gates.tsv: $(FINDER_DIR)/paths_rel15_SS.tsv scripts/delay_targets.py
	python3 scripts/delay_targets.py --endpoints $(FINDER_DIR)/delay_endpoints.txt --paths $< --def $(finder_def_rel15) \
	  --delay-ps $(FINDER_DELAY_PS) --gates $@ --slack $(FINDER_DIR)/rel15_slack.tsv

finder-1.5: $(FINDER_DIR)/rel15_gates.tsv
	python3 scripts/spare_finder.py --spares views/1.5/$(DESIGN)_spares.tsv --gates $< --slack $(FINDER_DIR)/rel15_slack.tsv \
	  --wire-ps-per-um $(FINDER_WIRE_PS_PER_UM) --setup-reserve-ps $(FINDER_SETUP_RESERVE_PS) \
	  --out $(FINDER_DIR)/rel15_spares.tsv > $(FINDER_DIR)/rel15_finder.log 2>&1 \
	  || grep -q '^spare_finder: FAIL: [0-9]* of 30 gates found no spare$$' $(FINDER_DIR)/rel15_finder.log
	grep '^spare_finder:' $(FINDER_DIR)/rel15_finder.log

# POWER PLAN
# Release 1.4's power by group, macro and macro clock pin with each measure's estimate, and release 1.5's
# measured the same way, from each release's sign-off folder.
power-plan:
	@mkdir -p build/power-plan
	for release in 1.4=$(ECO2_RESULTS) 1.5=$(REL15_BUILD)/eco-results; do name=$(DESIGN)-$${release%%=*}; \
	  python3 scripts/power_plan.py build/signoff/$$name --netlist $${release#*=}/6_final.v --out build/power-plan/$$name \
	    > build/power-plan/$$name.txt || { cat build/power-plan/$$name.txt; exit 1; }; \
	  sed -n '/^Summary/,$$p' build/power-plan/$$name.txt; done

# MACRO CLOCKS AND PINS BESIDE RELEASE 1.4
# Each macro clock pin's arrival, offset against the registers and slew (the closure report), and the worst
# setup and hold at each macro's input pins, at every corner on each release's sign-off extraction.
MACRO_DIR = build/rel15/macros
macro_def_rel14 = $(ECO2_RESULTS)/6_final.def
macro_def_rel15 = $(REL15_BUILD)/eco-results/6_final.def
macro_spef_rel14 = build/signoff/$(DESIGN)-1.4/parasitics
macro_spef_rel15 = build/signoff/$(DESIGN)-1.5/parasitics
MACRO_TABLES = $(foreach release,rel14 rel15,$(foreach corner,SS TT FF,$(MACRO_DIR)/$(release)/slack_$(corner).tsv \
  $(MACRO_DIR)/$(release)/clocks_$(corner).log))

$(MACRO_DIR)/pins.txt:
	@mkdir -p $(@D)
	for group in e w; do for bank in 0 1 2 3; do \
	  for pin in ce_in we_in $$(seq -f 'addr_in[%g]' 0 7) $$(seq -f 'wd_in[%g]' 0 31); do \
	    echo "u_path.u_group_$$group.g_bank[$$bank].u_bank.u_mem/$$pin"; done; done; done > $@.tmp
	for half in hi lo; do \
	  for pin in ren_in wen_in $$(seq -f 'raddr_in[%g]' 0 6) $$(seq -f 'waddr_in[%g]' 0 6) $$(seq -f 'wdata_in[%g]' 0 63); do \
	    echo "u_ray_queue.u_regfile_$$half.u_mem/$$pin"; done; done >> $@.tmp
	mv $@.tmp $@

$(MACRO_DIR)/%.tsv: $(MACRO_DIR)/pins.txt scripts/endpoint_slack.tcl constraints/func.sdc $$(macro_def_$$(*D)) \
  $$(macro_spef_$$(*D))/$$(subst slack_,,$$(*F)).spef
	@mkdir -p $(@D)
	SLACK_DEF=$(macro_def_$(*D)) SLACK_SPEF=$(macro_spef_$(*D))/$(subst slack_,,$(*F)).spef SLACK_SDC=constraints/func.sdc \
	  SLACK_CORNER=$(subst slack_,,$(*F)) SLACK_PINS=$< SLACK_OUT=$@.tmp PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/endpoint_slack.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -5 $(@:.tsv=.log); exit 1; }
	@grep -q '^ENDPOINT SLACK END' $(@:.tsv=.log) || { echo "$*: the report did not finish"; exit 1; }
	mv $@.tmp $@

$(MACRO_DIR)/%.log: scripts/closure_report.tcl constraints/func.sdc $$(macro_def_$$(*D)) \
  $$(macro_spef_$$(*D))/$$(subst clocks_,,$$(*F)).spef
	@mkdir -p $(@D)
	CLOSURE_DEF=$(macro_def_$(*D)) CLOSURE_SPEF=$(macro_spef_$(*D))/$(subst clocks_,,$(*F)).spef CLOSURE_SDC=constraints/func.sdc \
	  CLOSURE_MODE=func CLOSURE_CORNER=$(subst clocks_,,$(*F)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/closure_report.tcl > $@.tmp 2>&1 || { tail -5 $@.tmp; exit 1; }
	@grep -q '^CLOSURE END' $@.tmp || { echo "$*: the report did not finish"; exit 1; }
	mv $@.tmp $@

macros-1.5: $(MACRO_TABLES) scripts/macro_slack.py
	python3 scripts/macro_slack.py --release 1.4 $(MACRO_DIR)/rel14 --release 1.5 $(MACRO_DIR)/rel15 | tee $(MACRO_DIR)/macros.txt

# Release 2.0's macro clocks and pins beside releases 1.4 and 1.5
macro_def_rel20 = build/rel20/eco-results/6_final.def
macro_spef_rel20 = build/signoff/$(DESIGN)-2.0/parasitics
MACRO_TABLES_2_0 = $(foreach corner,SS TT FF,$(MACRO_DIR)/rel20/slack_$(corner).tsv $(MACRO_DIR)/rel20/clocks_$(corner).log)

macros-2.0: $(MACRO_TABLES) $(MACRO_TABLES_2_0) scripts/macro_slack.py
	python3 scripts/macro_slack.py --release 1.4 $(MACRO_DIR)/rel14 --release 1.5 $(MACRO_DIR)/rel15 \
	  --release 2.0 $(MACRO_DIR)/rel20 | tee $(MACRO_DIR)/macros_2_0.txt

# SPARE FINDER ON RELEASE 2.0
# The 30 least-margin hold endpoints at FF of release 2.0's final layout, each given a delay cell at its
# register and weighed by its setup slack at SS, against release 2.0's spares. As on release 1.5, a gate
# that finds no spare within the reserve is a finding about the spare set, which the log keeps.
finder_def_rel20 = build/rel20/eco-results/6_final.def
finder_spef_rel20 = build/signoff/$(DESIGN)-2.0/parasitics/SS.spef

$(FINDER_DIR)/rel20_hold_%.tsv: $(finder_def_rel20) build/signoff/$(DESIGN)-2.0/parasitics/FF.spef scripts/hold_profile.tcl \
  constraints/%.sdc
	@mkdir -p $(@D)
	PROFILE_DEF=$(finder_def_rel20) PROFILE_SPEF=build/signoff/$(DESIGN)-2.0/parasitics/FF.spef PROFILE_SDC=constraints/$*.sdc \
	  PROFILE_MODE=$* PROFILE_CORNER=FF PROFILE_LIMIT=30 PROFILE_OUT=$@.tmp PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/hold_profile.tcl > $(@D)/rel20_hold_$*.log 2>&1 \
	  || { tail -5 $(@D)/rel20_hold_$*.log; exit 1; }
	@grep -q '^HOLD PROFILE END' $(@D)/rel20_hold_$*.log || { echo "$*: the profile did not finish"; exit 1; }
	mv $@.tmp $@

$(FINDER_DIR)/rel20_endpoints.txt: $(FINDER_DIR)/rel20_hold_func.tsv
	awk -F'\t' 'NR > 1 && $$1 ~ /\/D$$/' $< | sort -t$$'\t' -k2,2g | awk 'NR <= 30' | cut -f1 > $@
	@test "$$(wc -l < $@)" = 30 || { echo "fewer than 30 endpoints below 30 ps at FF in $<"; exit 1; }

$(FINDER_DIR)/paths_rel20_SS.tsv: $(FINDER_DIR)/rel20_endpoints.txt scripts/spare_wire_delay.tcl constraints/func.sdc \
  $(finder_def_rel20) $(finder_spef_rel20)
	WIRE_DEF=$(finder_def_rel20) WIRE_SPEF=$(finder_spef_rel20) WIRE_SDC=constraints/func.sdc WIRE_CORNER=SS WIRE_PINS=$< \
	  WIRE_OUT=$@.tmp PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -threads 1 -exit scripts/spare_wire_delay.tcl \
	  > $(@D)/paths_rel20_SS.log 2>&1 || { tail -5 $(@D)/paths_rel20_SS.log; exit 1; }
	mv $@.tmp $@

$(FINDER_DIR)/rel20_gates.tsv: $(FINDER_DIR)/paths_rel20_SS.tsv scripts/delay_targets.py
	python3 scripts/delay_targets.py --endpoints $(FINDER_DIR)/rel20_endpoints.txt --paths $< --def $(finder_def_rel20) \
	  --delay-ps $(FINDER_DELAY_PS) --gates $@ --slack $(FINDER_DIR)/rel20_slack.tsv

finder-2.0: $(FINDER_DIR)/rel20_gates.tsv
	python3 scripts/spare_finder.py --spares views/2.0/$(DESIGN)_spares.tsv --gates $< --slack $(FINDER_DIR)/rel20_slack.tsv \
	  --wire-ps-per-um $(FINDER_WIRE_PS_PER_UM) --setup-reserve-ps $(FINDER_SETUP_RESERVE_PS) \
	  --out $(FINDER_DIR)/rel20_spares.tsv > $(FINDER_DIR)/rel20_finder.log 2>&1 \
	  || grep -q '^spare_finder: FAIL: [0-9]* of 30 gates found no spare$$' $(FINDER_DIR)/rel20_finder.log
	grep '^spare_finder:' $(FINDER_DIR)/rel20_finder.log

# RELEASE 2.0: LAYOUT
# Release 2.0 is release 1.5's patched RTL laid out anew for the column slot, in a build folder of its own,
# with its own flow settings, floorplan, pins, spare plan and clock tree stages, and release 1.5's hold
# round on the routed layout. Any target of the flow runs for it as rel20-TARGET.
REL20_BUILD = build/rel20
REL20_SIGNOFF_CONFIG = signoff/$(DESIGN)_2_0.toml
REL20_SPARE_PLAN = flow/spare_plan_2_0.tsv
COLUMN_SPARE_PLAN ?= $(REL20_SPARE_PLAN)
REL20_CTS_FILES = flow/cts_pre_1_5.tcl flow/cts_post_2_0.tcl flow/clock_trim.tcl
REL20 = BUILD=$(REL20_BUILD) FLOW_CONFIG=flow/config_2_0.mk RTL_FILES="$(REL15_RTL_FILES)" \
  SIGNOFF_CONFIG=$(REL20_SIGNOFF_CONFIG) RELEASE_VIEW_DIR=views/2.0 ECO_SCRIPT=flow/eco_1_5.tcl \
  GRADE_FLOORPLAN_FILES="flow/regions_2_0.tcl flow/macro_place_2_0.tcl flow/pin_place_2_0.tcl" \
  EXTRA_CTS_FILES="$(REL20_CTS_FILES) $(REL20_SPARE_PLAN) $(SPARE_KINDS)" FLOORPLAN_SLOT=column FLOORPLAN_ASPECT=2 \
  VIEW_INPUT_DRIVERS=1

rel20-%: rel15-src
	$(MAKE) --no-print-directory $* $(REL20)

# RELEASE 2.0: FLOORPLAN COMPARISON
# Both macro arrangements laid out to the router without spares, each in a build folder of its own, with the
# figures that chose between them and a picture of each. They keep the tree stage that made those figures
# (run 030), without the register skew trim.
REL20_ARRANGEMENTS = banks_north banks_south

floorplan-compare-2.0: rel15-src
	for arrangement in $(REL20_ARRANGEMENTS); do \
	  $(MAKE) --no-print-directory $(REL20) BUILD=build/rel20-$$arrangement FLOORPLAN_ARRANGEMENT=$$arrangement \
	    SPARE_PLAN_FILE=$(abspath tests/cases/floorplan/no_spares.tsv) CLOCK_TRIM_TRIALS=0 \
	    EXTRA_CTS_FILES="$(REL20_CTS_FILES) tests/cases/floorplan/no_spares.tsv $(SPARE_KINDS)" \
	    build/rel20-$$arrangement/routed/$(DESIGN).def || exit 1; \
	  mkdir -p build/rel20-$$arrangement/pictures; \
	  $(OPENROAD) -python -exit scripts/unit_picture.py --def build/rel20-$$arrangement/routed/$(DESIGN).def \
	    --out build/rel20-$$arrangement/pictures/units.json > build/rel20-$$arrangement/pictures/units.log 2>&1 || exit 1; \
	  $(KLAYOUT_PYTHON) scripts/unit_picture_draw.py build/rel20-$$arrangement/pictures/units.json \
	    --out build/rel20-$$arrangement/pictures/layout_units.png || exit 1; \
	  QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath build/rel20-$$arrangement/routed/$(DESIGN).def) \
	    PICTURE_OUT=$(abspath build/rel20-$$arrangement/pictures/congestion.png) \
	    $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/congestion_picture.tcl \
	    > build/rel20-$$arrangement/pictures/congestion.log 2>&1 || { tail -5 build/rel20-$$arrangement/pictures/congestion.log; exit 1; }; \
	done
	magick $(foreach arrangement,$(REL20_ARRANGEMENTS),\( build/rel20-$(arrangement)/pictures/layout_units.png -resize 600x \) \
	  \( build/rel20-$(arrangement)/pictures/congestion.png -resize 400x \)) -background white -gravity north +append \
	  +dither -colors 64 PNG8:build/rel20-banks_south/pictures/floorplan_compare.png
	for arrangement in $(REL20_ARRANGEMENTS); do logs=build/rel20-$$arrangement/orfs/logs/asap7/$(DESIGN)/base; \
	  echo "$$arrangement: placement HPWL $$(grep -h 'Final HPWL' $$logs/3_3_place_gp.log | tail -1 | awk '{print $$NF}') um," \
	    "global route $$(grep -A11 'Final congestion report' $$logs/5_1_grt.log | awk '/^Total/ {print $$NF}') overflowed tracks," \
	    "worst setup $$(grep -A3 'report_worst_slack' build/rel20-$$arrangement/orfs/reports/asap7/$(DESIGN)/base/5_global_route.rpt | awk '/worst slack/ {print $$NF}') ps," \
	    "hold buffers $$(grep -h 'hold buffers' $$logs/4_1_cts.log $$logs/5_1_grt.log | awk '{sum += $$4} END {print sum}')," \
	    "routed wire $$(grep -h 'Total wire length =' $$logs/5_2_route.log | tail -1 | awk '{print $$(NF-1)}') um"; done

# RELEASE 2.0: TRIAL LAYOUT AND HOLD PROFILE
# The delay-cell spares stand by the hold endpoints at FF, and the spares go in before the tree, so the
# profile comes from a trial layout: release 2.0's flow with a plan that has no profile. The profile is
# committed; make hold-profile-2.0 lays the trial out again and writes its endpoints below the plan's 11 ps. The trial's floorplan and
# placement are release 2.0's own, since the spares go in after placement. The trial keeps the tree stage
# that made the committed profile (run 030), without the register skew trim.
REL20_TRIAL = build/rel20-trial
REL20_PLAN_DIR = build/rel20/plan
REL20_PLACED_DEF = $(REL20_BUILD)/detailed/$(DESIGN).def
REL20_HOLD_PROFILES = flow/hold_profile_2_0_func.tsv flow/hold_profile_2_0_shift.tsv
REL20_SPARE_ARGS = --kinds $(SPARE_KINDS) --base $(SPARE_BASE) --patch $(SPARE_BUILD)/patch_counts.tsv \
  --flop-clock clk --least-flops 38
REL20_TRIAL_DEF = $(REL20_TRIAL)/orfs/results/asap7/$(DESIGN)/base/6_final.def

$(REL20_PLAN_DIR)/trial_plan.tsv: $(REL20_PLACED_DEF) $(SPARE_BUILD)/patch_counts.tsv $(SPARE_KINDS) $(SPARE_BASE) \
  scripts/spare_plan.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/spare_plan.py --def $< $(REL20_SPARE_ARGS) --source "release 2.0's placement, without a hold profile" \
	  --generator "make hold-profile-2.0" --out $@ | tee $(@D)/trial_plan.log

$(REL20_TRIAL)/hold_%.tsv: $(REL20_TRIAL)/views/$(DESIGN).spef scripts/hold_profile.tcl constraints/%.sdc
	PROFILE_DEF=$(REL20_TRIAL_DEF) PROFILE_SPEF=$< PROFILE_SDC=constraints/$*.sdc PROFILE_MODE=$* PROFILE_CORNER=FF \
	  PROFILE_LIMIT=11 PROFILE_OUT=$@.tmp PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/hold_profile.tcl > $(@D)/hold_$*.log 2>&1 \
	  || { tail -5 $(@D)/hold_$*.log; exit 1; }
	@grep -q '^HOLD PROFILE END' $(@D)/hold_$*.log || { echo "$*: the profile did not finish"; exit 1; }
	mv $@.tmp $@

hold-profile-2.0: rel15-src
	$(MAKE) --no-print-directory $(REL20) $(REL20_PLACED_DEF)
	$(MAKE) --no-print-directory $(REL20_PLAN_DIR)/trial_plan.tsv
	@mkdir -p $(REL20_TRIAL)
	cp $(REL20_PLAN_DIR)/trial_plan.tsv $(REL20_TRIAL)/spare_plan.tsv
	$(MAKE) --no-print-directory $(REL20) BUILD=$(REL20_TRIAL) SPARE_PLAN_FILE=$(abspath $(REL20_TRIAL)/spare_plan.tsv) CLOCK_TRIM_TRIALS=0 \
	  EXTRA_CTS_FILES="$(REL20_CTS_FILES) $(REL20_TRIAL)/spare_plan.tsv $(SPARE_KINDS)" $(REL20_TRIAL)/views/$(DESIGN).spef
	$(MAKE) --no-print-directory $(REL20_TRIAL)/hold_func.tsv $(REL20_TRIAL)/hold_shift.tsv
	for mode in func shift; do \
	  { echo "# Generated by make hold-profile-2.0: hold at FF in $$mode mode of the trial layout in $(REL20_TRIAL), from its own extraction; do not edit."; \
	    cat $(REL20_TRIAL)/hold_$$mode.tsv; } > flow/hold_profile_2_0_$$mode.tsv; done

# RELEASE 2.0: SPARE PLAN
# Release 1.3's kinds and base set over release 2.0's placement, at least the part's 38 spare flops, each on
# the clk port net, and a delay cell for every two endpoints of the trial's profile below 11 ps. The plan is
# committed; make spare-plan-2.0 builds it again and fails if it differs.
$(REL20_PLAN_DIR)/spare_plan.tsv: $(REL20_PLACED_DEF) $(REL20_HOLD_PROFILES) $(SPARE_BUILD)/patch_counts.tsv $(SPARE_KINDS) \
  $(SPARE_BASE) scripts/spare_plan.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/spare_plan.py --def $< $(REL20_SPARE_ARGS) --hold $(REL20_HOLD_PROFILES) \
	  --source "release 2.0's placement and its trial's hold profile" --generator "make spare-plan-2.0" --out $@ \
	  | tee $(@D)/spare_plan.log

spare-plan-2.0: rel15-src
	$(MAKE) --no-print-directory $(REL20) $(REL20_PLACED_DEF)
	$(MAKE) --no-print-directory $(REL20_PLAN_DIR)/spare_plan.tsv
	cmp $(REL20_PLAN_DIR)/spare_plan.tsv $(REL20_SPARE_PLAN) && echo "spare-plan-2.0: $(REL20_SPARE_PLAN) is up to date"

# RELEASE 2.0: VIEWS
# As release 1.5's: the routed layout takes the hold round, and the views come from the patched layout.
release-2.0-views: $(ECO_RESULTS)/6_final.gds $(REL15_SPARE_LIST)
	$(MAKE) --no-print-directory views $(REL15_ECO_VIEW_ARGS)

release-views-2.0: rel20-release-2.0-views
	@mkdir -p views/2.0
	cp $(addprefix $(REL20_BUILD)/eco-views/,$(RELEASE_VIEWS) $(DESIGN)_spares.tsv) views/2.0/

release-2.0-signoff:
	$(call release_signoff,$(ECO_RESULTS),$(REL15_ECO_VIEWS),$(RTL_FILES),$(SYNTH_DIR)/stages,$(BUILD),$(SIGNOFF_CONFIG),$(DESIGN)-2.0)

# The column slot's context reads release 2.0's views back between its west and east neighbours.
release-2.0-view-check: release-2.0-views
	$(MAKE) --no-print-directory column-check $(REL15_ECO_VIEW_ARGS) VIEW_CHECK_DEF=$(ECO_RESULTS)/6_final.def \
	  VIEW_CHECK_DIR=$(BUILD)/view-check

# Sign-off's power and drop checks at SS, for the integration notes
release-2.0-power-ss:
	signoff run $(SIGNOFF_CONFIG) -D power_corner=SS --only power,ir --out $(BUILD)/signoff-power-ss

# RELEASE 2.0: OWN CHECKS
# The spare check against the plan, the floorplan and scan target check for the column slot, global route
# from scratch, and the flow's own global-route overflow.
release-2.0-checks: release-2.0-views $(BUILD)/floorplan/$(DESIGN).def $(REL15_CONGESTION)
	$(CHECK_PYTHON) scripts/check_spares.py --def $(ECO_RESULTS)/6_final.def --list $(REL15_SPARE_LIST) --plan $(COLUMN_SPARE_PLAN)
	$(CHECK_PYTHON) scripts/check_floorplan.py --def $(ECO_RESULTS)/6_final.def --floorplan $(FLOORPLAN_DEF) \
	  --settings $(FLOW_SETTINGS) --chains $(ECO_DIR)/scan_chains.json --spares $(REL15_SPARE_LIST) \
	  --slot $(FLOORPLAN_SLOT) --aspect $(FLOORPLAN_ASPECT)
	@echo "congestion: $$(grep '^route_congestion:' $(REL15_CONGESTION))"
	@echo "flow's global route at its own adjustment: $$(grep -A11 'Final congestion report' $(ORFS_DIR)/logs/asap7/$(DESIGN)/base/5_1_grt.log | grep '^Total')"

signoff-2.0: rel15-src
	$(MAKE) --no-print-directory spare-plan-2.0
	$(MAKE) --no-print-directory rel20-release-2.0-views
	$(MAKE) --no-print-directory rel20-release-2.0-signoff
	$(MAKE) --no-print-directory rel20-release-2.0-power-ss
	$(MAKE) --no-print-directory rel20-release-2.0-checks
	$(MAKE) --no-print-directory rel20-release-2.0-pictures

# Tables that read releases 1.4 and 1.5's sign-off folders too, after those releases, and release 2.0's view
# check last.
signoff-2.0-tables:
	$(MAKE) --no-print-directory macros-2.0
	$(MAKE) --no-print-directory finder-2.0
	$(MAKE) --no-print-directory rel20-release-2.0-view-check

# ECO 4: SOURCES
# ECO 4 applies after ECO 3's, to a copy of release 1.5's sources, documents and bench, and carries its own
# bench test. The brick receiver ends a batch only on a word with eop and eob both set. A patch that no
# longer applies exactly stops the build.
REL16_SRC = build/rel16/src
REL16_PATCHES = eco/eco4/rtl.patch eco/eco4/bench.patch
REL16_RTL_FILES = $(sort $(addprefix $(REL16_SRC)/,$(RTL_FILES) $(REL15_NEW_RTL)))

$(STAMPS)/rel16-src: $(STAMPS)/rel15-src $(REL16_PATCHES) FORCE
	$(call stamp)

$(REL16_SRC)/applied: $(STAMPS)/rel16-src $(REL15_SRC)/applied
	rm -rf $(REL16_SRC)
	mkdir -p $(REL16_SRC)
	cp -r $(addprefix $(REL15_SRC)/,rtl tb model tests doc) $(REL16_SRC)/
	for patch in $(REL16_PATCHES); do patch -p1 -s -F0 -N -d $(REL16_SRC) < $$patch; done
	touch $@

rel16-src: $(REL16_SRC)/applied
	@:

# RELEASE 1.6: LAYOUT
# Release 1.6 is the 1.0 GHz part with ECO 4, laid out anew with release 1.5's settings, stages, spare plan and
# hold round, in a build folder of its own. Its timing views are written as release 2.0's: with release 1.5's,
# the strip's read-back found two outputs' hold at SS 8.4 and 9.7 ps better in the views than in the block
# (run 034). Any target of the flow runs for it as rel16-TARGET.
REL16_BUILD = build/rel16
REL16 = BUILD=$(REL16_BUILD) FLOW_CONFIG=flow/config_1_5.mk RTL_FILES="$(REL16_RTL_FILES)" \
  SIGNOFF_CONFIG=signoff/$(DESIGN)_1_6.toml RELEASE_VIEW_DIR=views/1.6 \
  GRADE_FLOORPLAN_FILES="flow/pin_place_1100.tcl views/1.4/vrs_sampler.lef" ECO_SCRIPT=flow/eco_1_5.tcl \
  EXTRA_CTS_FILES="flow/cts_pre_1_5.tcl flow/cts_post_1_5.tcl $(REL15_SPARE_PLAN) $(SPARE_KINDS)" VIEW_INPUT_DRIVERS=1

rel16-%: rel16-src
	$(MAKE) --no-print-directory $* $(REL16)

# RELEASE 2.1: LAYOUT
# Release 2.1 is the column slot's part with ECO 4, laid out anew with release 2.0's settings, floorplan,
# stages and hold round, release 2.0's pins and a spare plan of its own (flow/config_2_1.mk). Any target of the
# flow runs for it as rel21-TARGET.
REL21_BUILD = build/rel21
REL21_SPARE_PLAN = flow/spare_plan_2_1.tsv
REL21 = BUILD=$(REL21_BUILD) FLOW_CONFIG=flow/config_2_1.mk RTL_FILES="$(REL16_RTL_FILES)" \
  FLOW_SETTINGS="flow/config.mk flow/config_2_0.mk flow/config_2_1.mk" \
  SIGNOFF_CONFIG=signoff/$(DESIGN)_2_1.toml RELEASE_VIEW_DIR=views/2.1 ECO_SCRIPT=flow/eco_1_5.tcl \
  GRADE_FLOORPLAN_FILES="flow/regions_2_0.tcl flow/macro_place_2_0.tcl flow/pin_place_1100.tcl views/2.0/vrs_sampler.lef" \
  EXTRA_CTS_FILES="$(REL20_CTS_FILES) $(REL21_SPARE_PLAN) $(SPARE_KINDS)" COLUMN_SPARE_PLAN=$(REL21_SPARE_PLAN) \
  FLOORPLAN_SLOT=column FLOORPLAN_ASPECT=2 \
  VIEW_INPUT_DRIVERS=1

rel21-%: rel16-src
	$(MAKE) --no-print-directory $* $(REL21)

# RELEASE 1.6: VIEWS, SIGN-OFF AND OWN CHECKS
# Release 1.5's views, own checks and view check, and release 2.0's power at SS and pictures, in release 1.6's
# build folder. Sign-off holds the ports,
# pins and outline to release 1.5's placement, and the abstract to release 1.5's committed LEF. The placement
# stands in for the floorplan, whose tie cell for the unstitched scan inputs shares its name with its net.
REL15_PLACED_DEF = $(REL15_BUILD)/detailed/$(DESIGN).def

release-1.6-views: release-1.5-views
release-1.6-checks: release-1.5-checks
release-1.6-view-check: release-1.5-view-check
release-1.6-pictures: release-2.0-pictures
release-1.6-power-ss: release-2.0-power-ss

release-views-1.6: rel16-release-1.6-views
	@mkdir -p views/1.6
	cp $(addprefix $(REL16_BUILD)/eco-views/,$(RELEASE_VIEWS) $(DESIGN)_spares.tsv) views/1.6/

release-1.6-signoff:
	$(call release_signoff,$(ECO_RESULTS),$(REL15_ECO_VIEWS),$(RTL_FILES),$(SYNTH_DIR)/stages,$(BUILD),$(SIGNOFF_CONFIG),$(DESIGN)-1.6)

signoff-1.6: rel16-src
	$(MAKE) --no-print-directory spare-plan-1.5
	$(MAKE) --no-print-directory $(REL15) $(REL15_PLACED_DEF)
	$(MAKE) --no-print-directory rel16-release-1.6-views
	$(MAKE) --no-print-directory rel16-release-1.6-signoff
	$(MAKE) --no-print-directory rel16-release-1.6-power-ss
	$(MAKE) --no-print-directory rel16-release-1.6-checks
	$(MAKE) --no-print-directory finder-1.6
	$(MAKE) --no-print-directory macros-1.6
	$(MAKE) --no-print-directory rel16-release-1.6-pictures
	$(MAKE) --no-print-directory rel16-release-1.6-view-check

# ECO 2's 30 delay cells at their endpoints' registers in release 1.6, as on release 1.5
finder_def_rel16 = $(REL16_BUILD)/eco-results/6_final.def
finder_spef_rel16 = build/signoff/$(DESIGN)-1.6/parasitics/SS.spef

$(FINDER_DIR)/rel16_gates.tsv: $(FINDER_DIR)/paths_rel16_SS.tsv scripts/delay_targets.py
	python3 scripts/delay_targets.py --endpoints $(FINDER_DIR)/delay_endpoints.txt --paths $< --def $(finder_def_rel16) \
	  --delay-ps $(FINDER_DELAY_PS) --gates $@ --slack $(FINDER_DIR)/rel16_slack.tsv

finder-1.6: $(FINDER_DIR)/rel16_gates.tsv
	python3 scripts/spare_finder.py --spares views/1.6/$(DESIGN)_spares.tsv --gates $< --slack $(FINDER_DIR)/rel16_slack.tsv \
	  --wire-ps-per-um $(FINDER_WIRE_PS_PER_UM) --setup-reserve-ps $(FINDER_SETUP_RESERVE_PS) \
	  --out $(FINDER_DIR)/rel16_spares.tsv > $(FINDER_DIR)/rel16_finder.log 2>&1 \
	  || grep -q '^spare_finder: FAIL: [0-9]* of 30 gates found no spare$$' $(FINDER_DIR)/rel16_finder.log
	grep '^spare_finder:' $(FINDER_DIR)/rel16_finder.log

# Each macro clock pin's lead and the worst setup and hold at each macro's pins, on release 1.6's extraction
macro_def_rel16 = $(REL16_BUILD)/eco-results/6_final.def
macro_spef_rel16 = build/signoff/$(DESIGN)-1.6/parasitics
MACRO_TABLES_1_6 = $(foreach corner,SS TT FF,$(MACRO_DIR)/rel16/slack_$(corner).tsv $(MACRO_DIR)/rel16/clocks_$(corner).log)

macros-1.6: $(MACRO_TABLES_1_6) scripts/macro_slack.py
	python3 scripts/macro_slack.py --release 1.6 $(MACRO_DIR)/rel16 | tee $(MACRO_DIR)/macros_1_6.txt

# RELEASE 2.1: SPARE PLAN
# Made as release 2.0's, from release 2.1's own placement and the committed hold profile of release 2.0's
# trial. Release 2.0's plan left 32 cells of release 2.1's layout up to 31.9 um from the nearest BUF spare
# (run 034). Each centre reaches 22 um of the placement, not 24, since the buffers that repair adds after
# placement need the room: at 24 um a hold buffer on the south edge lay 31.7 um from the nearest DFF spare.
# The spare set is sized to redo ECO 1, so the plan reads ECO 1's gates by kind, which release 1.0's layout
# and ECO 1's plan give. The plan is committed; make spare-plan-2.1 builds it again and fails if it differs.
REL21_PLAN_DIR = $(REL21_BUILD)/plan
REL21_PLACED_DEF = $(REL21_BUILD)/detailed/$(DESIGN).def

$(REL21_PLAN_DIR)/spare_plan.tsv: $(REL21_PLACED_DEF) $(REL20_HOLD_PROFILES) $(SPARE_BUILD)/patch_counts.tsv $(SPARE_KINDS) \
  $(SPARE_BASE) scripts/spare_plan.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/spare_plan.py --def $< $(REL20_SPARE_ARGS) --hold $(REL20_HOLD_PROFILES) --reach 22 \
	  --source "release 2.1's placement and release 2.0's trial's hold profile" --generator "make spare-plan-2.1" \
	  --out $@ | tee $(@D)/spare_plan.log

spare-plan-2.1: rel16-src
	$(MAKE) --no-print-directory $(REL21) $(REL21_PLACED_DEF)
	$(MAKE) --no-print-directory $(REL21_PLAN_DIR)/spare_plan.tsv
	cmp $(REL21_PLAN_DIR)/spare_plan.tsv $(REL21_SPARE_PLAN) && echo "spare-plan-2.1: $(REL21_SPARE_PLAN) is up to date"

# RELEASE 2.1: VIEWS, SIGN-OFF AND OWN CHECKS
# Release 2.0's views, power at SS, own checks, pictures and column view check, in release 2.1's build folder.
# Sign-off holds the ports, pins and outline to release 2.0's placement, and the abstract to release 2.0's
# committed LEF.
release-2.1-views: release-2.0-views
release-2.1-power-ss: release-2.0-power-ss
release-2.1-checks: release-2.0-checks
release-2.1-pictures: release-2.0-pictures
release-2.1-view-check: release-2.0-view-check

release-views-2.1: rel21-release-2.1-views
	@mkdir -p views/2.1
	cp $(addprefix $(REL21_BUILD)/eco-views/,$(RELEASE_VIEWS) $(DESIGN)_spares.tsv) views/2.1/

release-2.1-signoff:
	$(call release_signoff,$(ECO_RESULTS),$(REL15_ECO_VIEWS),$(RTL_FILES),$(SYNTH_DIR)/stages,$(BUILD),$(SIGNOFF_CONFIG),$(DESIGN)-2.1)

signoff-2.1: rel16-src
	$(MAKE) --no-print-directory spare-plan-2.1
	$(MAKE) --no-print-directory $(REL20) $(REL20_PLACED_DEF)
	$(MAKE) --no-print-directory rel21-release-2.1-views
	$(MAKE) --no-print-directory rel21-release-2.1-signoff
	$(MAKE) --no-print-directory rel21-release-2.1-power-ss
	$(MAKE) --no-print-directory rel21-release-2.1-checks
	$(MAKE) --no-print-directory rel21-release-2.1-pictures
	$(MAKE) --no-print-directory macros-2.1
	$(MAKE) --no-print-directory finder-2.1
	$(MAKE) --no-print-directory rel21-release-2.1-view-check

macro_def_rel21 = $(REL21_BUILD)/eco-results/6_final.def
macro_spef_rel21 = build/signoff/$(DESIGN)-2.1/parasitics
MACRO_TABLES_2_1 = $(foreach corner,SS TT FF,$(MACRO_DIR)/rel21/slack_$(corner).tsv $(MACRO_DIR)/rel21/clocks_$(corner).log)

macros-2.1: $(MACRO_TABLES_2_1) scripts/macro_slack.py
	python3 scripts/macro_slack.py --release 2.1 $(MACRO_DIR)/rel21 | tee $(MACRO_DIR)/macros_2_1.txt

# The 30 least-margin hold endpoints at FF of release 2.1's final layout against its spares, as on release 2.0
finder_def_rel21 = $(REL21_BUILD)/eco-results/6_final.def
finder_spef_rel21 = build/signoff/$(DESIGN)-2.1/parasitics/SS.spef

$(FINDER_DIR)/rel21_hold_%.tsv: $(finder_def_rel21) build/signoff/$(DESIGN)-2.1/parasitics/FF.spef scripts/hold_profile.tcl \
  constraints/%.sdc
	@mkdir -p $(@D)
	PROFILE_DEF=$(finder_def_rel21) PROFILE_SPEF=build/signoff/$(DESIGN)-2.1/parasitics/FF.spef PROFILE_SDC=constraints/$*.sdc \
	  PROFILE_MODE=$* PROFILE_CORNER=FF PROFILE_LIMIT=30 PROFILE_OUT=$@.tmp PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/hold_profile.tcl > $(@D)/rel21_hold_$*.log 2>&1 \
	  || { tail -5 $(@D)/rel21_hold_$*.log; exit 1; }
	@grep -q '^HOLD PROFILE END' $(@D)/rel21_hold_$*.log || { echo "$*: the profile did not finish"; exit 1; }
	mv $@.tmp $@

$(FINDER_DIR)/rel21_endpoints.txt: $(FINDER_DIR)/rel21_hold_func.tsv
	awk -F'\t' 'NR > 1 && $$1 ~ /\/D$$/' $< | sort -t$$'\t' -k2,2g | awk 'NR <= 30' | cut -f1 > $@
	@test "$$(wc -l < $@)" = 30 || { echo "fewer than 30 endpoints below 30 ps at FF in $<"; exit 1; }

$(FINDER_DIR)/paths_rel21_SS.tsv: $(FINDER_DIR)/rel21_endpoints.txt scripts/spare_wire_delay.tcl constraints/func.sdc \
  $(finder_def_rel21) $(finder_spef_rel21)
	WIRE_DEF=$(finder_def_rel21) WIRE_SPEF=$(finder_spef_rel21) WIRE_SDC=constraints/func.sdc WIRE_CORNER=SS WIRE_PINS=$< \
	  WIRE_OUT=$@.tmp PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -threads 1 -exit scripts/spare_wire_delay.tcl \
	  > $(@D)/paths_rel21_SS.log 2>&1 || { tail -5 $(@D)/paths_rel21_SS.log; exit 1; }
	mv $@.tmp $@

$(FINDER_DIR)/rel21_gates.tsv: $(FINDER_DIR)/paths_rel21_SS.tsv scripts/delay_targets.py
	python3 scripts/delay_targets.py --endpoints $(FINDER_DIR)/rel21_endpoints.txt --paths $< --def $(finder_def_rel21) \
	  --delay-ps $(FINDER_DELAY_PS) --gates $@ --slack $(FINDER_DIR)/rel21_slack.tsv

finder-2.1: $(FINDER_DIR)/rel21_gates.tsv
	python3 scripts/spare_finder.py --spares views/2.1/$(DESIGN)_spares.tsv --gates $< --slack $(FINDER_DIR)/rel21_slack.tsv \
	  --wire-ps-per-um $(FINDER_WIRE_PS_PER_UM) --setup-reserve-ps $(FINDER_SETUP_RESERVE_PS) \
	  --out $(FINDER_DIR)/rel21_spares.tsv > $(FINDER_DIR)/rel21_finder.log 2>&1 \
	  || grep -q '^spare_finder: FAIL: [0-9]* of 30 gates found no spare$$' $(FINDER_DIR)/rel21_finder.log
	grep '^spare_finder:' $(FINDER_DIR)/rel21_finder.log

# THE 1.1 GHZ GRADE
# The grade lays out release 1.1's patched RTL again at 0.909 ns, in a build folder of its own, with its own
# flow settings, constraints and sign-off configuration. Any target of the flow runs for it as g1100-TARGET.
G1100_BUILD = build/g1100
G1100_SIGNOFF_CONFIG = signoff/$(DESIGN)_1100.toml
G1100 = BUILD=$(G1100_BUILD) FLOW_CONFIG=flow/config_1100.mk SDC_DIR=constraints/g1100 \
  RTL_FILES="$(ECO1_RTL_FILES)" SIGNOFF_CONFIG=$(G1100_SIGNOFF_CONFIG) RELEASE_VIEW_DIR=views/1.2 \
  GRADE_FLOORPLAN_FILES="flow/pdn_1100.tcl flow/pin_place_1100.tcl views/1.1/vrs_sampler.lef" \
  VIEW_CHECK_SDC=tests/context/context_1100.sdc

g1100-%: eco1-src
	$(MAKE) --no-print-directory $* $(G1100)

# HAND-OFF VIEWS
# Each view is written in a session of its own. One extraction serves every corner, as at sign-off. The
# SDCs are the modes' own with the port budgets resolved on this layout; the Liberty views are timed from
# the functional one without its drivers, which the chip's own drivers replace.
VIEW_MODES = func shift
VIEW_CORNERS = ss ff
VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(mode).sdc) \
  $(VIEWS)/scan_chains.json
VIEW_RUN = $(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) run RUN_SCRIPT=$(abspath flow/views.tcl)
flow_corner_ss = slow
flow_corner_ff = fast

# A release's views are made from the final layout in VIEW_SOURCE, which the flow variant VIEW_VARIANT holds.
VIEW_SOURCE ?= $(RESULTS)
VIEW_VARIANT ?= base
VIEW_STAMP ?= $(STAMPS)/views

$(VIEW_STAMP): $(VIEW_SOURCE)/6_final.gds flow/views.tcl $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc FORCE
	$(call stamp)

$(VIEWS)/$(DESIGN).gds: $(VIEW_STAMP)
	@mkdir -p $(@D)
	cp $(VIEW_SOURCE)/6_final.gds $@

$(VIEWS)/scan_chains.json: $(VIEW_STAMP)
	@mkdir -p $(@D)
	cp $(VIEW_SOURCE)/scan_chains.json $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v: $(VIEWS)/%: $(VIEW_STAMP)
	@mkdir -p $(@D)
	VIEW=$(suffix $*) VIEW_OUT=$(abspath $@) $(VIEW_RUN) RUN_LOG_NAME_STEM=view_$(notdir $@)

# The router's own extraction gave 10% more wire capacitance than sign-off's (tools/README.rst), so the
# parasitics and everything timed from them come from OpenROAD reading the final DEF.
PARASITIC_VIEW_RUN = VIEW_DEF=$(abspath $(VIEW_SOURCE)/6_final.def) $(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) OPENROAD_EXE=$(OPENROAD)

$(VIEWS)/$(DESIGN).spef: $(VIEW_STAMP)
	@mkdir -p $(@D)
	VIEW=.spef VIEW_OUT=$(abspath $@) $(PARASITIC_VIEW_RUN) run RUN_SCRIPT=$(abspath flow/views.tcl) \
	  RUN_LOG_NAME_STEM=view_$(notdir $@)

$(VIEWS)/%.sdc: $(VIEWS)/$(DESIGN).spef
	VIEW=.sdc VIEW_OUT=$(abspath $@) VIEW_SDC=$(abspath $(SDC_DIR)/$*.sdc) VIEW_SPEF=$(abspath $(VIEWS)/$(DESIGN).spef) \
	  $(PARASITIC_VIEW_RUN) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=view_$(notdir $@)

# The Liberty views are timed without drivers, and with the budgets counted from the clock pins, so that the
# derate share of each port leaves out that of the reference register's clock.
$(VIEWS)/liberty.sdc: $(VIEWS)/func.sdc
	grep -v '^set_driving_cell' $< | sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' > $@
	@! grep -q reference_pin $@

# With VIEW_INPUT_DRIVERS = 1 (releases 1.6, 2.0 and 2.1), the data inputs are timed behind the block's own
# driving cell, whose delay then comes off their arcs, in place of a sharp edge at the pin, and the outputs'
# early derate is taken against the arcs as written. Without it, the views are made as releases 1.0 to 1.5
# made theirs.
$(VIEWS)/drivers.sdc: $(VIEWS)/func.sdc
	grep '^set_driving_cell .* \[all_inputs\]$$' $< | sed 's/\[all_inputs\]$$/$$::vrs_data_inputs/' > $@
	@grep -q 'vrs_data_inputs' $@ || { echo "$<: no driving cell for the inputs"; rm $@; exit 1; }

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/liberty.sdc $(VIEWS)/$(DESIGN).spef $(if $(VIEW_INPUT_DRIVERS),$(VIEWS)/drivers.sdc)
	VIEW=.lib VIEW_CORNER=$(flow_corner_$*) VIEW_LIBRARY=$* VIEW_OUT=$(abspath $@) VIEW_SDC=$(abspath $<) \
	  VIEW_SPEF=$(abspath $(VIEWS)/$(DESIGN).spef) VIEW_DRIVER_SDC=$(if $(VIEW_INPUT_DRIVERS),$(abspath $(VIEWS)/drivers.sdc)) \
	  $(PARASITIC_VIEW_RUN) CORNERS=$(flow_corner_$*) \
	  run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=view_$(notdir $@)

views: $(VIEW_FILES)

# The abstract and the timing views of a release are committed; sign-off holds them to the ones built.
RELEASE_VIEWS = $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib)

RELEASE_VIEW_DIR ?= views

release-views: $(addprefix $(VIEWS)/,$(RELEASE_VIEWS))
	@mkdir -p $(RELEASE_VIEW_DIR)
	cp $^ $(RELEASE_VIEW_DIR)/

# RELEASE 1.1 VIEWS
# The same views from the ECO's layout, in a folder of their own.

eco1-views: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views VIEWS=$(ECO1_VIEWS) VIEW_SOURCE=$(ECO1_DIR) VIEW_VARIANT=$(ECO1_VARIANT) \
	  VIEW_STAMP=build/eco1/stamps/views

release-views-1.1: eco1-views
	@mkdir -p views/1.1
	cp $(addprefix $(ECO1_VIEWS)/,$(RELEASE_VIEWS)) views/1.1/

# VIEW CHECK
# A context of our own places the block from its LEF and times it from each Liberty view with the functional
# budgets, driver and load. Every port's setup and hold slack must match the block's own at that corner
# within the tolerance, but outputs may be pessimistic (tests/context/README.rst).
VIEW_CHECK_DIR ?= $(BUILD)/view-check
VIEW_CHECK_CORNERS = ss ff
VIEW_CHECK_TOLERANCE = 8
VIEW_CHECK_SDC ?= tests/context/context.sdc
VIEW_CHECK_DEF ?= $(RESULTS)/6_final.def
VIEW_CHECK_NETLIST = $(VIEW_CHECK_DIR)/$(DESIGN)_context.v
view_check_library_ss = SS
view_check_library_ff = FF

$(VIEW_CHECK_NETLIST): $(VIEWS)/$(DESIGN).lef tests/context/top_netlist.py
	@mkdir -p $(@D)
	python3 tests/context/top_netlist.py --lef $< --cell $(DESIGN) --top $(DESIGN)_context --out $@

# Besides the slack, the block's session writes the clock arrival at each reference pin for the context.
$(VIEW_CHECK_DIR)/block_%.tsv $(VIEW_CHECK_DIR)/reference_%.tsv: $(VIEW_CHECK_DEF) $(VIEWS)/$(DESIGN).spef \
  $(SDC_DIR)/func.sdc tests/context/block_slack.tcl tests/context/port_slack.tcl
	@mkdir -p $(@D)
	BLOCK_DEF=$(VIEW_CHECK_DEF) BLOCK_SPEF=$(VIEWS)/$(DESIGN).spef BLOCK_SDC=$(SDC_DIR)/func.sdc \
	  BLOCK_CORNER=$(view_check_library_$*) PLATFORM_DIR=$(PLATFORM_DIR) SLACK_OUT=$(VIEW_CHECK_DIR)/block_$*.tsv.tmp \
	  ARRIVAL_OUT=$(VIEW_CHECK_DIR)/reference_$*.tsv.tmp \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit tests/context/block_slack.tcl > $(VIEW_CHECK_DIR)/block_$*.log 2>&1 \
	  || { tail -5 $(VIEW_CHECK_DIR)/block_$*.log; exit 1; }
	mv $(VIEW_CHECK_DIR)/reference_$*.tsv.tmp $(VIEW_CHECK_DIR)/reference_$*.tsv
	mv $(VIEW_CHECK_DIR)/block_$*.tsv.tmp $(VIEW_CHECK_DIR)/block_$*.tsv

$(VIEW_CHECK_DIR)/context_%.tsv: $(VIEW_CHECK_NETLIST) $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_%.lib \
  $(VIEW_CHECK_DIR)/reference_%.tsv tests/context/context_slack.tcl $(VIEW_CHECK_SDC) tests/context/port_slack.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) CONTEXT_CORNER=$(view_check_library_$*) BLOCK_LEF=$(VIEWS)/$(DESIGN).lef \
	  BLOCK_LIB=$(VIEWS)/$(DESIGN)_$*.lib CONTEXT_NETLIST=$(VIEW_CHECK_NETLIST) CONTEXT_SDC=$(VIEW_CHECK_SDC) \
	  REFERENCE_ARRIVAL=$(VIEW_CHECK_DIR)/reference_$*.tsv SLACK_OUT=$@.tmp \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit tests/context/context_slack.tcl > $(VIEW_CHECK_DIR)/context_$*.log 2>&1 \
	  || { tail -5 $(VIEW_CHECK_DIR)/context_$*.log; exit 1; }
	mv $@.tmp $@

VIEW_CHECK_TABLES = $(foreach corner,$(VIEW_CHECK_CORNERS),$(addprefix $(VIEW_CHECK_DIR)/,block_$(corner).tsv \
  reference_$(corner).tsv context_$(corner).tsv))

view-check: $(VIEW_CHECK_TABLES)
	python3 tests/context/compare_slack.py --tolerance $(VIEW_CHECK_TOLERANCE) \
	  $(foreach corner,$(VIEW_CHECK_CORNERS),--pair $(view_check_library_$(corner)) \
	  $(VIEW_CHECK_DIR)/block_$(corner).tsv $(VIEW_CHECK_DIR)/context_$(corner).tsv) | tee $(VIEW_CHECK_DIR)/compare.log

# COLUMN CHECK
# The view check in the column slot's context: the block between a west and an east neighbour whose pins
# face its links, with the view check's block tables (tests/context/README.rst).
COLUMN_CHECK_DIR ?= $(VIEW_CHECK_DIR)/column
COLUMN_CHECK_NEIGHBOURS = $(COLUMN_CHECK_DIR)/neighbours.lef

$(COLUMN_CHECK_NEIGHBOURS): $(VIEWS)/$(DESIGN).lef tests/context/neighbour_lef.py
	@mkdir -p $(@D)
	python3 tests/context/neighbour_lef.py --lef $< --cell $(DESIGN) --out $@

$(COLUMN_CHECK_DIR)/pins.log: $(VIEW_CHECK_NETLIST) $(COLUMN_CHECK_NEIGHBOURS) $(VIEWS)/$(DESIGN).lef \
  tests/context/column_pins.tcl tests/context/column_die.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEF=$(VIEWS)/$(DESIGN).lef NEIGHBOUR_LEF=$(COLUMN_CHECK_NEIGHBOURS) \
	  CONTEXT_NETLIST=$(VIEW_CHECK_NETLIST) \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit tests/context/column_pins.tcl > $@.tmp 2>&1 \
	  || { sed -n '/^link/,$$p' $@.tmp; exit 1; }
	mv $@.tmp $@

$(COLUMN_CHECK_DIR)/context_%.tsv: $(VIEW_CHECK_NETLIST) $(COLUMN_CHECK_NEIGHBOURS) $(VIEWS)/$(DESIGN).lef \
  $(VIEWS)/$(DESIGN)_%.lib $(VIEW_CHECK_DIR)/reference_%.tsv tests/context/context_column_slack.tcl \
  tests/context/column_die.tcl $(VIEW_CHECK_SDC) tests/context/port_slack.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) CONTEXT_CORNER=$(view_check_library_$*) BLOCK_LEF=$(VIEWS)/$(DESIGN).lef \
	  BLOCK_LIB=$(VIEWS)/$(DESIGN)_$*.lib NEIGHBOUR_LEF=$(COLUMN_CHECK_NEIGHBOURS) \
	  CONTEXT_NETLIST=$(VIEW_CHECK_NETLIST) CONTEXT_SDC=$(VIEW_CHECK_SDC) \
	  REFERENCE_ARRIVAL=$(VIEW_CHECK_DIR)/reference_$*.tsv SLACK_OUT=$@.tmp \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit tests/context/context_column_slack.tcl \
	  > $(COLUMN_CHECK_DIR)/context_$*.log 2>&1 || { tail -5 $(COLUMN_CHECK_DIR)/context_$*.log; exit 1; }
	mv $@.tmp $@

# The pin check runs first, and the slack comparison only on a LEF that passes it.
column-check: $(COLUMN_CHECK_DIR)/pins.log $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK_DIR)/block_$(corner).tsv \
  $(COLUMN_CHECK_DIR)/context_$(corner).tsv)
	@sed -n '/^link/,$$p' $<
	python3 tests/context/compare_slack.py --tolerance $(VIEW_CHECK_TOLERANCE) \
	  $(foreach corner,$(VIEW_CHECK_CORNERS),--pair $(view_check_library_$(corner)) \
	  $(VIEW_CHECK_DIR)/block_$(corner).tsv $(COLUMN_CHECK_DIR)/context_$(corner).tsv) | tee $(COLUMN_CHECK_DIR)/compare.log

# CLOSURE REPORT
# Margins by path class, hold near zero, the clock tree and the macro clocks, for each mode at each corner.
CLOSURE_DIR = $(BUILD)/closure
CLOSURE_LOGS = $(foreach mode,$(VIEW_MODES),$(foreach corner,SS TT FF,$(CLOSURE_DIR)/$(mode)_$(corner).log))

$(CLOSURE_DIR)/%.log: $(VIEWS)/$(DESIGN).spef scripts/closure_report.tcl $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc
	@mkdir -p $(@D)
	CLOSURE_DEF=$(RESULTS)/6_final.def CLOSURE_SPEF=$< CLOSURE_SDC=$(SDC_DIR)/$(word 1,$(subst _, ,$*)).sdc \
	  CLOSURE_MODE=$(word 1,$(subst _, ,$*)) CLOSURE_CORNER=$(word 2,$(subst _, ,$*)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/closure_report.tcl > $@.tmp 2>&1 || { tail -5 $@.tmp; exit 1; }
	@grep -q '^CLOSURE END' $@.tmp || { echo "$*: the report did not finish"; exit 1; }
	mv $@.tmp $@

closure-report: $(CLOSURE_LOGS)
	@grep -h '^CLOSURE\|^setup\|^hold\|^clock\|^skew\|^macro' $^ | grep -v '^CLOSURE END'

# HOLD REPORT
# Hold buffers by the pins that they serve, scan links by the clock leaves of their flops, and hold slack
# with the buffers taken out (in the report's session only).
HOLD_REPORT_STAGE ?= 4_cts

hold-report: $(RESULTS)/$(HOLD_REPORT_STAGE).odb flow/hold_report.tcl flow/scan_chains.tcl
	REPORT_ODB=$(HOLD_REPORT_STAGE).odb REPORT_SDC=$(HOLD_REPORT_STAGE).sdc REPORT_UNBUFFERED=1 \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/hold_report.tcl) RUN_LOG_NAME_STEM=hold_report_$(HOLD_REPORT_STAGE)

# PICTURES
# The router draws none, so OpenROAD draws the placed layout from its DEF.
OPENROAD ?= $(shell command -v openroad)

$(BUILD)/pictures/placed.png: $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_OUT=$(abspath $@) \
	  $(ORFS) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=picture

# The unit picture is labelled in OpenROAD's Python and drawn with KLayout's, which the platform's Python
# holds. OpenROAD writes the routed picture in full colour, so it is cut to a palette to stay small.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_DIR = $(BUILD)/pictures

$(PICTURE_DIR)/units.json: $(RESULTS)/6_final.gds scripts/unit_picture.py scripts/layout_db.py
	@mkdir -p $(@D)
	$(OPENROAD) -python -exit scripts/unit_picture.py --def $(RESULTS)/6_final.def --out $@ | tee $(@D)/units.log

$(PICTURE_DIR)/layout_units.png: $(PICTURE_DIR)/units.json scripts/unit_picture_draw.py
	$(KLAYOUT_PYTHON) scripts/unit_picture_draw.py $< --out $@

$(PICTURE_DIR)/layout_routed.png: $(RESULTS)/6_final.gds scripts/routed_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(RESULTS)/6_final.def) \
	  PICTURE_OUT=$(abspath $(@:.png=_rgb.png)) $(OPENROAD) -no_init -exit scripts/routed_picture.tcl
	magick $(@:.png=_rgb.png) +dither -colors 64 PNG8:$@

# The Vt picture marks the SLVT cells of the routed layout.
$(PICTURE_DIR)/layout_vt.png: $(RESULTS)/6_final.gds scripts/vt_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(RESULTS)/6_final.def) \
	  PICTURE_OUT=$(abspath $(@:.png=_rgb.png)) $(OPENROAD) -no_init -exit scripts/vt_picture.tcl
	magick $(@:.png=_rgb.png) +dither -colors 64 PNG8:$@

pictures: $(BUILD)/pictures/placed.png $(PICTURE_DIR)/layout_units.png $(PICTURE_DIR)/layout_routed.png $(PICTURE_DIR)/layout_vt.png

# The picture marks the macro clock gates and the spares of release 1.5's layout, whole and over bank group W.
$(PICTURE_DIR)/layout_gates.png: $(ECO_RESULTS)/6_final.gds scripts/gate_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(ECO_RESULTS)/6_final.def) \
	  PICTURE_OUT=$(abspath $(@:.png=_rgb.png)) PICTURE_DETAIL_OUT=$(abspath $(@:.png=_detail_rgb.png)) \
	  $(OPENROAD) -no_init -exit scripts/gate_picture.tcl
	magick $(@:.png=_rgb.png) +dither -colors 64 PNG8:$@
	magick $(@:.png=_detail_rgb.png) +dither -colors 64 PNG8:$(@:.png=_detail.png)

gate-picture: $(PICTURE_DIR)/layout_gates.png

# Release 2.0's routed layout by unit, and its macro clock gates and spares
release-2.0-pictures: $(ECO_RESULTS)/6_final.gds scripts/unit_picture.py scripts/unit_picture_draw.py scripts/gate_picture.tcl
	@mkdir -p $(PICTURE_DIR)
	$(OPENROAD) -python -exit scripts/unit_picture.py --def $(ECO_RESULTS)/6_final.def --out $(PICTURE_DIR)/units.json \
	  > $(PICTURE_DIR)/units.log 2>&1 || { tail -5 $(PICTURE_DIR)/units.log; exit 1; }
	$(KLAYOUT_PYTHON) scripts/unit_picture_draw.py $(PICTURE_DIR)/units.json --out $(PICTURE_DIR)/layout_units.png
	$(MAKE) --no-print-directory $(PICTURE_DIR)/layout_gates.png

# CI: SYNTHESIS TO GLOBAL PLACEMENT
CI_DIR = $(BUILD)/ci

CHECK_SDCS = $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc $(FLOW_SDC)

# Checks of a layout against each SDC: names that match nothing, check_setup, macros and supplies.
define layout_checks
	@mkdir -p $(2)
	for sdc in $(CHECK_SDCS); do \
	  name=$$(basename $$sdc .sdc); \
	  CHECK_SDC=$(abspath .)/$$sdc CHECK_DEF=$(abspath $(1)) CHECK_REPORT=$(abspath $(2))/$$name.rpt $(3) \
	    $(ORFS) run RUN_SCRIPT=$(abspath flow/checks.tcl) RUN_LOG_NAME_STEM=checks_$$name || exit 1; \
	done
endef

ci-flow: $(PLACED_DEF) $(FLOW_SDC)
	$(call layout_checks,$(PLACED_DEF),$(CI_DIR)/checks)
	$(EQUIV_RUN) --rtl "$(RTL_FILES)" --netlist $(PLACED_NETLIST) --hints $(SYNTH_DIR)/stages --out $(CI_DIR)/equivalence
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_DIR)/signoff-early

# CI: FUNCTION, MODEL, FLOORPLAN AND SCAN TARGETS
FLOORPLAN_DEF = $(BUILD)/floorplan/$(DESIGN).def
$(FLOORPLAN_DEF): $(RESULTS)/2_floorplan.odb flow/export.tcl
	@mkdir -p $(@D)
	ODB=$(abspath $<) DEF=$(abspath $@) NETLIST=$(abspath $(@D))/$(DESIGN).v $(ORFS) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=export_floorplan

CHECK_PYTHON = $(OPENROAD) -python -exit

# Holds the placed block and the flow's settings to the floorplan and scan targets. Global placement
# leaves cells over the macro keep-outs until they are legalized, so the check reads the detailed placement.
# The clock tree stage reorders the chains, so that placement is held to the chain list of its own stage.
DETAILED_DEF = $(BUILD)/detailed/$(DESIGN).def
$(DETAILED_DEF): $(RESULTS)/3_place.odb flow/export.tcl
	@mkdir -p $(@D)
	ODB=$(abspath $<) DEF=$(abspath $@) NETLIST=$(abspath $(@D))/$(DESIGN).v $(ORFS) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=export_detailed

# The routed layout before the final stage, for comparing trial floorplans
ROUTED_DEF = $(BUILD)/routed/$(DESIGN).def
$(ROUTED_DEF): $(RESULTS)/5_route.odb flow/export.tcl
	@mkdir -p $(@D)
	ODB=$(abspath $<) DEF=$(abspath $@) NETLIST=$(abspath $(@D))/$(DESIGN).v $(ORFS) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=export_routed

FLOORPLAN_SLOT ?= strip
FLOORPLAN_ASPECT ?= 4.0
# The settings files that the flow reads, base first, since the check does not follow include lines
FLOW_SETTINGS ?= flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG))
check-floorplan: $(DETAILED_DEF) $(FLOORPLAN_DEF)
	$(CHECK_PYTHON) scripts/check_floorplan.py --def $(DETAILED_DEF) --floorplan $(FLOORPLAN_DEF) \
	  --settings $(FLOW_SETTINGS) --chains $(RESULTS)/3_scan_chains.json \
	  --slot $(FLOORPLAN_SLOT) --aspect $(FLOORPLAN_ASPECT)

# Each bad copy of release 2.0's placement must fail the floorplan check at its own step.
check-bad-floorplans: $(DETAILED_DEF) $(FLOORPLAN_DEF)
	@mkdir -p $(BUILD)/ci/floorplan-cases
	python3 tests/cases/checks/make_floorplan_cases.py $(DETAILED_DEF) $(BUILD)/ci/floorplan-cases
	for case in north_port:"port ray_data\[3\] is on the north edge, planned west" \
	  regfile_r180:"u_ray_queue.u_regfile_lo.u_mem stands R180, where only R0 and MY are planned" \
	  bus_order:"ray_data\[3\] follows ray_data\[4\] out of order on the west edge"; do \
	  name=$${case%%:*}; log=$(BUILD)/ci/floorplan-cases/$$name.log; \
	  if $(CHECK_PYTHON) scripts/check_floorplan.py --def $(BUILD)/ci/floorplan-cases/$$name.def --floorplan $(FLOORPLAN_DEF) \
	    --settings $(FLOW_SETTINGS) --chains $(RESULTS)/3_scan_chains.json --slot column --aspect 2 > $$log 2>&1; then \
	    echo "check_floorplan passed the bad layout $$name"; exit 1; fi; \
	  grep -q "^FAIL .*$${case#*:}" $$log || { echo "$$name failed for another reason:"; grep FAIL $$log; exit 1; }; \
	  echo "$$name: $$(grep '^FAIL' $$log)"; done

# The strip's placement fails the column slot's aspect.
check-strip-as-column: $(DETAILED_DEF) $(FLOORPLAN_DEF)
	@mkdir -p $(BUILD)/ci
	if $(CHECK_PYTHON) scripts/check_floorplan.py --def $(DETAILED_DEF) --floorplan $(FLOORPLAN_DEF) --settings flow/config.mk \
	  --chains $(RESULTS)/3_scan_chains.json --slot column --aspect 2 > $(BUILD)/ci/strip_as_column.log 2>&1; then \
	  echo "check_floorplan passed the strip as a column"; exit 1; fi
	grep -q "^FAIL     core aspect: .* north-south, target 2.0:1 within 2%" $(BUILD)/ci/strip_as_column.log

# Each own check must reject its bad input in tests/cases/checks.
check-bad-inputs:
	@mkdir -p $(BUILD)/ci
	if $(CHECK_PYTHON) scripts/report_vt_share.py --def tests/cases/checks/vt_share_high.def > $(BUILD)/ci/bad_vt_share.log 2>&1; then \
	  echo "report_vt_share passed a bad input"; exit 1; fi
	grep -q "above 32" $(BUILD)/ci/bad_vt_share.log
	python3 scripts/power_plan.py tests/cases/power/good --netlist tests/cases/power/good.v --out $(BUILD)/ci/power-good \
	  > $(BUILD)/ci/power_good.log
	if python3 scripts/power_plan.py tests/cases/power/good --netlist tests/cases/power/good.v \
	  --activity tests/cases/power/garbled_activity.tcl --out $(BUILD)/ci/power-garbled > $(BUILD)/ci/bad_power.log 2>&1; \
	  then echo "power_plan passed a garbled activity file"; exit 1; fi
	grep -q "garbled_activity.tcl:24: cannot read activity line" $(BUILD)/ci/bad_power.log
	python3 scripts/eco_plan.py --new tests/cases/checks/eco_plan_new.v --layout tests/cases/checks/eco_plan_layout.v \
	  --liberty $(ECO1_LIBERTY) --prove n1 m2
	if python3 scripts/eco_plan.py --new tests/cases/checks/eco_plan_new.v --layout tests/cases/checks/eco_plan_layout.v \
	  --liberty $(ECO1_LIBERTY) --prove n1 m3; then echo "eco_plan proved unequal nets equal"; exit 1; fi

# The checks of release 1.4's metal change must reject their bad inputs. They run with that release, outside
# CI.
check-bad-eco-inputs:
	@mkdir -p $(BUILD)/ci
	$(KLAYOUT_PYTHON) tests/cases/checks/make_eco2_cases.py $(BUILD)/ci/eco2-cases
	$(KLAYOUT_PYTHON) scripts/mask_diff.py $(BUILD)/ci/eco2-cases/mask_before.gds $(BUILD)/ci/eco2-cases/mask_after.gds --frozen M6 M7
	if $(KLAYOUT_PYTHON) scripts/mask_diff.py $(BUILD)/ci/eco2-cases/mask_before.gds $(BUILD)/ci/eco2-cases/mask_after.gds \
	  --frozen M5 M7 > $(BUILD)/ci/bad_masks.log 2>&1; then echo "mask_diff passed a changed frozen layer"; exit 1; fi
	grep -q "frozen layers changed: M5" $(BUILD)/ci/bad_masks.log
	python3 scripts/route_violations.py --report $(BUILD)/ci/eco2-cases/route_good_drc.rpt --nets $(BUILD)/ci/eco2-cases/route_nets.txt \
	  --branches $(BUILD)/ci/eco2-cases/route_branches.txt --log $(BUILD)/ci/eco2-cases/route_good_route.txt
	if python3 scripts/route_violations.py --report $(BUILD)/ci/eco2-cases/route_bad_drc.rpt --nets $(BUILD)/ci/eco2-cases/route_nets.txt \
	  --branches $(BUILD)/ci/eco2-cases/route_branches.txt --log $(BUILD)/ci/eco2-cases/route_bad_route.txt > $(BUILD)/ci/bad_route.log 2>&1; \
	  then echo "route_violations passed a violation on a changed net"; exit 1; fi
	grep -q "FAIL: 1 violations on changed nets" $(BUILD)/ci/bad_route.log

# CI covers the parts that the chips take: releases 1.6 and 2.1, which share ECO 4's sources, and the 1.1 GHz
# grade, which is release 1.1's function.
ci:
	python3 -m pytest -p no:cacheprovider -q model/test_model.py
	$(MAKE) --no-print-directory rel16-src
	signoff run signoff/$(DESIGN)_1_6.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(BUILD)/ci/signoff-function
	$(MAKE) --no-print-directory eco1-src
	signoff run $(G1100_SIGNOFF_CONFIG) --only design,bench,coverage -j $(NUM_CORES) --out $(BUILD)/ci/signoff-function-1.2
	$(MAKE) --no-print-directory rel16-ci-flow
	$(MAKE) --no-print-directory rel16-check-floorplan
	$(MAKE) --no-print-directory rel16-check-strip-as-column
	$(MAKE) --no-print-directory rel21-ci-flow
	$(MAKE) --no-print-directory rel21-check-floorplan
	$(MAKE) --no-print-directory rel21-check-bad-floorplans
	$(MAKE) --no-print-directory g1100-ci-flow
	$(MAKE) --no-print-directory g1100-check-floorplan
	$(MAKE) --no-print-directory check-bad-inputs
	$(MAKE) --no-print-directory check-spare-inputs
	$(MAKE) --no-print-directory reset-check RTL_FILES="$(REL16_RTL_FILES)" RESET_CHECK_DIR=$(BUILD)/ci/reset-check

# SIGN-OFF
# Our own checks and sign-off, for a release: 1 its final layout, 2 its views, 3 its RTL, 4 its synthesis
# stages, 5 a work folder, 6 its sign-off configuration and 7 that configuration's name.
define release_signoff
	$(call layout_checks,$(1)/6_final.def,$(5)/signoff-checks,CHECK_TREE_BUILT=1 CHECK_PLACED=1)
	$(EQUIV_RUN) --rtl "$(3)" --netlist $(2)/$(DESIGN).v --hints $(4) --out $(5)/signoff-equivalence
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(2)/$(DESIGN).v SCAN_CHAIN_LIST=$(2)/scan_chains.json \
	  SCAN_SHIFT_DIR=$(5)/scan-shift SCAN_MACRO_MODELS="$(wildcard sim/fakeram7_256x32.sv sim/fakeregfile_128x64.sv)"
	$(MAKE) --no-print-directory reset-check RESET_NETLIST=$(2)/$(DESIGN).v RESET_CHECK_DIR=$(5)/reset-check
	$(CHECK_PYTHON) scripts/report_vt_share.py --def $(1)/6_final.def
	$(CHECK_PYTHON) scripts/report_utilization.py --def $(1)/6_final.def
	signoff run $(6) $(SIGNOFF_ARGS)
	$(CHECK_PYTHON) scripts/report_clock_tree.py --def $(1)/6_final.def --sdc $(SDC_DIR)/func.sdc \
	  --lib $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeregfile_128x64.lib --corners slow fast typical \
	  --spef $(foreach corner,slow=SS fast=FF typical=TT,$(firstword $(subst =, ,$(corner)))=build/signoff/$(7)/parasitics/$(lastword $(subst =, ,$(corner))).spef)
endef

ECO1_SIGNOFF_CONFIG = signoff/$(DESIGN)_1_1.toml
ECO2_SIGNOFF_CONFIG = signoff/$(DESIGN)_1_4.toml

# The parts that the chips take, each from its own layout in a build folder of its own, side by side: the
# 1.0 GHz part (release 1.6), the column slot's part (release 2.1) and the 1.1 GHz grade (release 1.2). A
# sign-off run, sampled once a minute, held at most 12 GB, so three fit in the machine's 48.
# The tables that both parts read are written first. Release 2.1's spare plan counts ECO 1's gates, for which
# its stream lays release 1.0 out to the router. Releases 1.0, 1.1, 1.3, 1.4, 1.5 and 2.0, and the ECO scripts
# that only they use, keep their targets below; this target builds them at commit faf18f8.
signoff:
	$(MAKE) --no-print-directory rel16-src
	$(MAKE) --no-print-directory $(MACRO_DIR)/pins.txt $(FINDER_DIR)/delay_endpoints.txt
	$(MAKE) --no-print-directory -j3 signoff-1.6 signoff-2.1 signoff-1.2

signoff-stream-rel14:
	$(MAKE) --no-print-directory signoff-1.3
	$(MAKE) --no-print-directory signoff-1.4

signoff-stream-rel20:
	$(MAKE) --no-print-directory signoff-1.2
	$(MAKE) --no-print-directory signoff-2.0

signoff-1.0: views
	$(call release_signoff,$(RESULTS),$(VIEWS),$(RTL_FILES),$(SYNTH_DIR)/stages,$(BUILD),$(SIGNOFF_CONFIG),$(DESIGN))

signoff-1.1: eco1-views
	$(call release_signoff,$(ECO1_RESULTS),$(ECO1_VIEWS),$(ECO1_RTL_FILES),$(ECO1_SYNTH_DIR)/stages,build/eco1,$(ECO1_SIGNOFF_CONFIG),$(DESIGN)-1.1)

# Release 1.3 runs the release's checks on its own layout, and the spare checks and the floorplan and scan
# target check on it.
signoff-1.3: spares-views
	$(call release_signoff,$(SPARES_RESULTS),$(SPARES_VIEWS),$(ECO1_RTL_FILES),$(ECO1_SYNTH_DIR)/stages,build/rel13,signoff/$(DESIGN)_1_3.toml,$(DESIGN)-1.3)
	$(MAKE) --no-print-directory spare-plan
	$(MAKE) --no-print-directory spare-check
	$(MAKE) --no-print-directory spare-finder
	$(MAKE) --no-print-directory spares-floorplan
	$(MAKE) --no-print-directory spares-congestion
	$(MAKE) --no-print-directory spare-leaves

# Release 1.4 runs the release's checks on its own layout, then the plan's rebuild, the spare check, the
# wire table, the floorplan and scan target check, the mask comparison, global route from scratch, the
# arrival and slack tables and the Liberty arcs.
signoff-1.4: eco2-views
	$(call release_signoff,$(ECO2_RESULTS),$(ECO2_VIEWS),$(ECO2_RTL_FILES),$(ECO2_SYNTH_DIR)/stages,build/rel14,signoff/$(DESIGN)_1_4.toml,$(DESIGN)-1.4)
	$(MAKE) --no-print-directory eco2-plan
	$(MAKE) --no-print-directory eco2-spare-check
	$(MAKE) --no-print-directory eco2-wires
	$(MAKE) --no-print-directory eco2-floorplan
	$(MAKE) --no-print-directory eco2-masks
	$(MAKE) --no-print-directory eco2-congestion
	$(MAKE) --no-print-directory eco2-leaves
	$(MAKE) --no-print-directory eco2-slack
	$(MAKE) --no-print-directory eco2-arcs

# The 1.1 GHz grade, from its own layout and views in its own build folder
signoff-1.2:
	$(MAKE) --no-print-directory g1100-signoff-grade

signoff-grade: views
	$(call release_signoff,$(RESULTS),$(VIEWS),$(RTL_FILES),$(SYNTH_DIR)/stages,$(BUILD),$(SIGNOFF_CONFIG),$(DESIGN)_1100)

clean:
	rm -rf $(BUILD)

FORCE:
