# Ingham-RLP build

SHELL := /bin/bash
.DEFAULT_GOAL := rlp_bank-place
.PHONY: ci layout-picture rlp_bank-synth rlp_bank-floorplan rlp_bank-place rlp_bank-cts rlp_bank-route rlp_bank-finish \
        rlp_bank-gds rlp_bank-views rlp_bank-signoff rlp_bank-equiv

include tools/tools.mk
include flow/common/checks.mk

# Platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
vt_tag = $(patsubst %VT,%,$(1))
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
cell_lef = $(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(1))_1x_220121a.lef
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
macro_lefs = $(foreach macro,$(1),$(LEF_DIR)/$(macro).lef)
macro_libs = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)

# Cells kept out of every netlist
# DFFHQx4 has no scan twin, the falling-edge flops would need lockup latches
# in the chains, and the scan flops come only from the scan swap. The top's
# clock buffer and clock mux are RVT cells, so both levels read the RVT
# sequential views as well, with every RVT cell barred from new use.
BARRED_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* ICG* *_ASAP7_75t_R

# Threshold flavours
# Synthesis, scan and placement map to LVT alone. From the clock tree on,
# setup repair may swap a cell on a late path to its SLVT twin, which has the
# same footprint and pins. With LVT alone the repair ran out of moves about
# 15 ps short of its margin in the bank (release 1.3). The requirements allow
# up to 28% SLVT, and scripts/check_vt_share.py counts it.
REPAIR_VT := SLVT
EARLY_STAGES := synth floorplan scan place
early_dont_use = $(BARRED_CELLS)$(if $(filter $(addprefix $(1)-,$(EARLY_STAGES)),$@), *_ASAP7_75t_SL)
CLOCK_GATE_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
CLOCK_GATE_LEF := $(call cell_lef,RVT)

# Run one stage when the content of its inputs or its settings changed
# $(call stage,OUTPUT,INPUT FILES,SETTINGS,COMMAND)
define stage
@mkdir -p $(dir $(1))
@sum=$$( { sha256sum $(2); printf '%s\n' '$(subst ','\'',$(3))'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ -f $(1).sha256 ] && [ "$$(cat $(1).sha256)" = "$$sum" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(1).sha256; \
	    echo "$(1): building"; \
	    { $(4); } && echo "$$sum" > $(1).sha256; \
	fi; \
	[ -f $(1).sha256 ]
endef

# Check a layout log for constraints that matched nothing
define clean_log
@if grep -E "WARNING STA-[0-9]+\].* not found" $(1); then \
	    echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# rlp_bank
BANK := build/rlp_bank
BANK_MACROS := fakeregfile_128x64 fakeram7_256x32
BANK_VT := LVT $(REPAIR_VT)
BANK_RTL = $(sort $(wildcard rtl/rlp_bank*.sv)) \
           $(addprefix rtl/,rlp_clock_gate.sv rlp_sram_128x64.sv rlp_sram_256x32.sv)
BANK_SDC := constraints/rlp_bank.func.sdc constraints/rlp_bank.shift.sdc
BANK_LIBS_SS = $(foreach vt,$(BANK_VT),$(call cell_libs,$(vt),SS)) $(call CLOCK_GATE_LIB,SS) $(call macro_libs,$(BANK_MACROS))
BANK_LIBS_FF = $(foreach vt,$(BANK_VT),$(call cell_libs,$(vt),FF)) $(call CLOCK_GATE_LIB,FF) $(call macro_libs,$(BANK_MACROS))
BANK_LIBS_TT = $(foreach vt,$(BANK_VT),$(call cell_libs,$(vt),TT)) $(call CLOCK_GATE_LIB,TT) $(call macro_libs,$(BANK_MACROS))
BANK_LEFS = $(TECH_LEF) $(foreach vt,$(BANK_VT),$(call cell_lef,$(vt))) $(CLOCK_GATE_LEF) $(call macro_lefs,$(BANK_MACROS))
BANK_FLOW = $(wildcard flow/common/*.tcl) flow/rlp_bank/setup.tcl

rlp_bank-%: export LEVEL := rlp_bank
rlp_bank-%: export BUILD_DIR := $(BANK)
rlp_bank-%: export PLATFORM_DIR := $(PLATFORM_DIR)
rlp_bank-%: export LIB_FILES = $(BANK_LIBS_SS)
rlp_bank-%: export FAST_LIB_FILES = $(BANK_LIBS_FF)
rlp_bank-%: export LEF_FILES = $(BANK_LEFS)
rlp_bank-%: export DONT_USE = $(call early_dont_use,rlp_bank)
rlp_bank-%: export THREADS := $(THREADS)
rlp_bank-%: export SDC_FILE := constraints/rlp_bank.func.sdc
rlp_bank-%: export SHIFT_SDC_FILE := constraints/rlp_bank.shift.sdc
rlp_bank-%: export CTS_ARGS := $(CTS_ARGS)
rlp_bank-%: export RTL_FILES = $(BANK_RTL)
rlp_bank-%: export RESET_INPUTS := rst_n
rlp_bank-%: export EQUIV_RESETS := rst_n=0

BANK_SETTINGS = $(LIB_FILES) | $(FAST_LIB_FILES) | $(LEF_FILES) | $(DONT_USE) | threads $(THREADS)

# Synthesis reads the LVT views alone
rlp_bank-synth: export LIB_FILES = $(call cell_libs,LVT,SS) $(call CLOCK_GATE_LIB,SS) $(call macro_libs,$(BANK_MACROS))
rlp_bank-synth:
	$(call stage,$(BANK)/synth.v,$(BANK_RTL) tools/synth.tcl $(SDC_FILE),$(BANK_SETTINGS) | $(RTL_FILES),\
	    $(call SYNTH,rlp_bank,$(BANK)) > $(BANK)/synth.log 2>&1 || { tail -n 30 $(BANK)/synth.log; false; })
	@$(call SYNTH_SUMMARY,$(BANK)/synth.log)

rlp_bank-floorplan: rlp_bank-synth
	$(call stage,$(BANK)/floorplan.odb,$(BANK)/synth.v $(BANK_SDC) $(BANK_FLOW) flow/rlp_bank/floorplan.tcl flow/rlp_bank/pdn.tcl,$(BANK_SETTINGS),\
	    $(call PNR,flow/rlp_bank/floorplan.tcl,$(BANK)/floorplan.log) > /dev/null || { tail -n 30 $(BANK)/floorplan.log; false; })
	$(call clean_log,$(BANK)/floorplan.log)

rlp_bank-place: rlp_bank-floorplan
	$(call stage,$(BANK)/placed.odb,$(BANK)/floorplan.odb $(BANK_SDC) $(BANK_FLOW) flow/rlp_bank/place.tcl scripts/spare_sites.py,$(BANK_SETTINGS),\
	    $(call PNR,flow/rlp_bank/place.tcl,$(BANK)/place.log) > /dev/null || { tail -n 30 $(BANK)/place.log; false; })
	$(call clean_log,$(BANK)/place.log)
	@cat $(BANK)/place.rpt

BANK_BACKEND = $(BANK_FLOW) flow/rlp_bank/modes.tcl

rlp_bank-cts: rlp_bank-place
	$(call stage,$(BANK)/cts.odb,$(BANK)/placed.odb $(BANK_SDC) $(BANK_BACKEND) flow/rlp_bank/cts.tcl,$(BANK_SETTINGS) | $(CTS_ARGS),\
	    $(call PNR,flow/rlp_bank/cts.tcl,$(BANK)/cts.log) > /dev/null || { tail -n 30 $(BANK)/cts.log; false; })
	$(call clean_log,$(BANK)/cts.log)
	@cat $(BANK)/cts.rpt

rlp_bank-route: rlp_bank-cts
	$(call stage,$(BANK)/route.odb,$(BANK)/cts.odb $(BANK_SDC) $(BANK_BACKEND) flow/rlp_bank/route.tcl,$(BANK_SETTINGS),\
	    $(call PNR,flow/rlp_bank/route.tcl,$(BANK)/route.log) > /dev/null || { tail -n 30 $(BANK)/route.log; false; })
	$(call clean_log,$(BANK)/route.log)
	@cat $(BANK)/route.rpt

# Fill, final database, netlist and parasitics
rlp_bank-finish: rlp_bank-route
	$(call stage,$(BANK)/final.odb,$(BANK)/route.odb $(BANK_SDC) $(BANK_BACKEND) flow/rlp_bank/finish.tcl,$(BANK_SETTINGS),\
	    $(call PNR,flow/rlp_bank/finish.tcl,$(BANK)/finish.log) > /dev/null || { tail -n 30 $(BANK)/finish.log; false; })
	$(call clean_log,$(BANK)/finish.log)
	@head -n 7 $(BANK)/final.rpt

# The kit ships no layout for the fakeram and fakeregfile macros, so they
# stay empty cells in the stream.
BANK_GDS = $(foreach vt,$(BANK_VT) RVT,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

rlp_bank-gds: rlp_bank-finish
	$(call stage,$(BANK)/final.gds,$(BANK)/final.def flow/common/gds.py,$(BANK_LEFS) | $(BANK_GDS),\
	    python3 flow/common/gds.py --def $(BANK)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	        --lef $(BANK_LEFS) --gds $(BANK_GDS) --allow-empty $(BANK_MACROS) --out $(BANK)/final.gds)

# Abstract and timing views, one corner a session
BANK_VIEWS := $(BANK)/views

# $(call bank_view,CORNER)
define bank_view
$(call stage,$(BANK_VIEWS)/rlp_bank_$(1).lib,$(BANK)/final.odb $(BANK)/final.spef $(SDC_FILE) $(BANK_FLOW) flow/rlp_bank/views.tcl,$(BANK_LIBS_$(call upper,$(1))) | $(LEF_FILES),\
    VIEW_CORNER=$(1) LIB_FILES="$(BANK_LIBS_$(call upper,$(1)))" \
    $(call PNR,flow/rlp_bank/views.tcl,$(BANK_VIEWS)/$(1).log) > /dev/null || { tail -n 30 $(BANK_VIEWS)/$(1).log; false; })
$(call clean_log,$(BANK_VIEWS)/$(1).log)
endef

rlp_bank-views: rlp_bank-finish
	$(call bank_view,ss)
	$(call bank_view,tt)
	$(call bank_view,ff)
	@grep -h "^views: .* setup" $(BANK_VIEWS)/ss.log $(BANK_VIEWS)/tt.log $(BANK_VIEWS)/ff.log

# Sign-off of the routed bank
# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv.
# SIGNOFF_JOBS sets its parallel runs apart from the layout's threads.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(THREADS)
rlp_bank-signoff: rlp_bank-gds rlp_bank-views
	$(PIN) signoff run signoff/rlp_bank.toml --out build/signoff/rlp_bank -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Equivalence of the placed netlist, scan stitched, with the RTL
rlp_bank-equiv: export SCAN_OUTPUTS := scan_out
rlp_bank-equiv: rlp_bank-place
	$(call stage,$(BANK)/equiv.json,$(BANK)/placed.v $(BANK)/ref.v $(BANK_RTL) tools/equiv.sh,$(BANK_SETTINGS),\
	    $(call EQUIV,rlp_bank,$(BANK),$(BANK)/placed.v,$(BANK_LIBS_SS)) && cp $(BANK)/equiv/report.json $(BANK)/equiv.json)

# Spare clusters of the routed bank
.PHONY: rlp_bank-check-spares spare-check-negative spare-tables
rlp_bank-check-spares: rlp_bank-finish
	python3 scripts/check_spares.py --level rlp_bank --def $(BANK)/final.def

# Show the spare check failing on each level with its weakest cluster dropped
spare-check-negative:
	@mkdir -p build/spares
	@for level in rlp_bank ingham_rlp; do \
	    python3 scripts/drop_cluster.py --def build/$$level/final.def --out build/spares/$$level.def || exit 1; \
	    if python3 scripts/check_spares.py --level $$level --def build/spares/$$level.def; then \
	        echo "spare-check-negative: $$level passed without a cluster"; exit 1; fi; \
	done; echo "spare-check-negative: both levels fail without their weakest cluster, as they must"

# Write the cluster lists of the integration notes from the routed levels
spare-tables:
	python3 scripts/check_spares.py --level rlp_bank --def $(BANK)/final.def --table doc/spares_rlp_bank.rst
	python3 scripts/check_spares.py --level ingham_rlp --def $(TOP)/final.def --table doc/spares_ingham_rlp.rst

# Metal-only ECO on spare cells
# The patches of eco/ were made for release 1.6's layout and run at its
# commit, 83a969a. No later layout needs them, so neither make signoff nor CI
# runs them.
# The RTL change of a level's eco/ folder is applied to a copy of rtl/ in the
# build folder and synthesized on its own. The patch script then finds the
# registers whose next state changed and maps their cones onto free spares,
# and eco.tcl rewires those spares in the routed database and routes the
# touched nets again. ECO_REPAIR=1 adds a repair round, which adds and
# resizes cells, so the layout is then no longer metal-only.
ECO_REPAIR ?= 0
ECO_PATCHER = python3 scripts/eco_patch.py
ECO_SIGNOFF_GROUPS := logic,layout,decks,timing

# $(call eco_rtl,LEVEL_DIR,LEVEL)
define eco_rtl
$(call stage,$(1)/eco/rtl/.patched,$(sort $(wildcard rtl/*.sv)) $(sort $(wildcard eco/$(2)/*.patch)),,\
    rm -rf $(1)/eco/rtl && mkdir -p $(1)/eco/rtl && cp rtl/*.sv $(1)/eco/rtl/ && \
    for patch in $(sort $(wildcard eco/$(2)/*.patch)); do patch -s -d $(1)/eco/rtl -p1 < $$patch || exit 1; done && \
    touch $(1)/eco/rtl/.patched)
endef

# $(call eco_patch,LEVEL_DIR,LIBERTY FILES)
define eco_patch
$(call stage,$(1)/eco/patch.tcl,$(1)/synth.v $(1)/eco/synth.v $(1)/final.v $(1)/final.def scripts/eco_patch.py tools/map_cone.tcl,$(2),\
    $(ECO_PATCHER) --release $(1)/synth.v --patched $(1)/eco/synth.v --layout $(1)/final.v --def $(1)/final.def \
        --lib $(2) --mapper '$(MAP_CONE)' --out $(1)/eco)
endef

# rlp_bank ECO
.PHONY: rlp_bank-eco-synth rlp_bank-eco rlp_bank-eco-gds rlp_bank-eco-sim rlp_bank-eco-signoff
BANK_ECO := $(BANK)/eco
BANK_ECO_RTL = $(patsubst rtl/%,$(BANK_ECO)/rtl/%,$(BANK_RTL))

# The patched RTL is set on the synthesis target alone, since target
# variables reach every prerequisite and the release must keep its own.
rlp_bank-eco-synth: export RTL_FILES = $(BANK_ECO_RTL)
rlp_bank-eco rlp_bank-eco-gds rlp_bank-eco-sim rlp_bank-eco-signoff: export ECO_DIR := $(BANK_ECO)
rlp_bank-eco rlp_bank-eco-gds rlp_bank-eco-sim rlp_bank-eco-signoff: export ECO_REPAIR := $(ECO_REPAIR)

rlp_bank-eco-synth:
	$(call eco_rtl,$(BANK),rlp_bank)
	$(call stage,$(BANK_ECO)/synth.v,$(BANK_ECO)/rtl/.patched tools/synth.tcl $(SDC_FILE),$(BANK_SETTINGS) | $(RTL_FILES),\
	    $(call SYNTH,rlp_bank,$(BANK_ECO)) > $(BANK_ECO)/synth.log 2>&1 || { tail -n 30 $(BANK_ECO)/synth.log; false; })
	@$(call SYNTH_SUMMARY,$(BANK_ECO)/synth.log)

rlp_bank-eco: rlp_bank-eco-synth rlp_bank-finish
	$(call eco_patch,$(BANK),$(BANK_LIBS_SS))
	$(call stage,$(BANK_ECO)/final.odb,$(BANK)/final.odb $(BANK)/final.spef $(BANK_ECO)/patch.tcl $(BANK_SDC) $(BANK_BACKEND) flow/rlp_bank/eco.tcl,$(BANK_SETTINGS) | repair $(ECO_REPAIR),\
	    $(call PNR,flow/rlp_bank/eco.tcl,$(BANK_ECO)/eco.log) > /dev/null || { tail -n 30 $(BANK_ECO)/eco.log; false; })
	$(call clean_log,$(BANK_ECO)/eco.log)
	@cat $(BANK_ECO)/eco.rpt

rlp_bank-eco-gds: rlp_bank-eco
	$(call stage,$(BANK_ECO)/final.gds,$(BANK_ECO)/final.def flow/common/gds.py,$(BANK_LEFS) | $(BANK_GDS),\
	    python3 flow/common/gds.py --def $(BANK_ECO)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	        --lef $(abspath $(BANK_LEFS)) --gds $(BANK_GDS) --allow-empty $(BANK_MACROS) --out $(BANK_ECO)/final.gds)

# Directed simulation of the patched netlist, and of the release's, which must fail
rlp_bank-eco-sim: rlp_bank-eco
	$(CHECK_ENV) python3 scripts/eco_sim.py rlp_bank --netlist $(BANK_ECO)/final.v --out $(BANK_ECO)/sim
	$(CHECK_ENV) python3 scripts/eco_sim.py rlp_bank --netlist $(BANK)/final.v --out $(BANK_ECO)/sim_release --expect-fail

rlp_bank-eco-signoff: rlp_bank-eco-gds
	$(PIN) signoff run signoff/rlp_bank_eco.toml --only $(ECO_SIGNOFF_GROUPS) --out build/signoff/rlp_bank_eco -j $(SIGNOFF_JOBS)

# Landing checks
ci:
	bash scripts/ci.sh

# Full sign-off from a clean checkout
# The bank is built first, so that the top is built on the bank's own views
# rather than on the provisional abstract. The bank's sign-off then runs
# beside the top's build, and the top's sign-off starts once the bank's has
# judged the bank's GDS, which the top's levels check reads. Every step runs
# even when an earlier one fails, and the call fails if any did. A release
# passes SIGNOFF_ARGS=--release, and figures are recorded beforehand in a run
# of their own, because a release compares them with the record. The hand-off
# set follows both sign-off runs, whose parasitics it carries, and its SDCs
# are checked last, against both runs. The ECO stages of eco/ are not part of
# it: their patches were made for release 1.6's layout.
.PHONY: signoff
signoff:
	status=0; mkdir -p build/logs; \
	$(MAKE) -k rlp_bank-gds rlp_bank-views || status=1; \
	{ $(MAKE) -k rlp_bank-signoff rlp_bank-shift-sim rlp_bank-equiv rlp_bank-check-spares \
	    > build/logs/bank.log 2>&1; echo $$? > build/logs/bank.status; } & bank=$$!; \
	$(MAKE) -k ingham_rlp-gds || status=1; \
	wait $$bank; cat build/logs/bank.log; [ "$$(cat build/logs/bank.status)" = 0 ] || status=1; \
	$(MAKE) -k ingham_rlp-signoff ingham_rlp-checks ingham_rlp-shift-sim reset-x-sim crossing-reset-sim || status=1; \
	$(MAKE) -k handoff || status=1; \
	$(MAKE) -k handoff-sdc-check || status=1; \
	exit $$status

# Picture of the top's layout for the README
# Faint M2 and M3 under the outlines of the banks, the map macros, the PLL
# with its keep-out and the notch, all taken from the DEF.
PYTHON_EXE ?= python3
layout-picture:
	$(PYTHON_EXE) scripts/draw_layout.py $(TOP)/final.gds doc/layout.png --def $(TOP)/final.def --lef $(TOP_LEFS) --layers 20/0,30/0

-include flow/ingham_rlp/ingham_rlp.mk
-include model/model.mk
include flow/handoff.mk
