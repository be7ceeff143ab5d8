# ingham_rlp

.PHONY: ingham_rlp-views ingham_rlp-synth ingham_rlp-floorplan ingham_rlp-scan ingham_rlp-place \
        ingham_rlp-cts ingham_rlp-route ingham_rlp-finish ingham_rlp-gds

TOP := build/ingham_rlp
TOP_MACROS := fakeram7_2048x39
TOP_VT := LVT $(REPAIR_VT)
TOP_RTL = rtl/ingham_rlp.sv $(filter-out rtl/rlp_bank% rtl/rlp_sram_128x64.sv rtl/rlp_sram_256x32.sv,$(sort $(wildcard rtl/rlp_*.sv)))
TOP_SDC := constraints/ingham_rlp.func.sdc constraints/ingham_rlp.shift.sdc
TOP_FLOW = $(wildcard flow/common/*.tcl) flow/ingham_rlp/setup.tcl

# Bank abstract
# BANK_ABSTRACT names the folder of the bank's LEF and Liberty views. The
# bank flow's own views are used once they exist. Until then a provisional
# abstract of the planned size stands in, built under build/ and never kept.
BANK_ABSTRACT := $(BANK)/views
ifeq ($(wildcard $(BANK_ABSTRACT)/rlp_bank.lef),)
BANK_ABSTRACT := $(TOP)/provisional
endif
BANK_ABSTRACT_LEF := $(BANK_ABSTRACT)/rlp_bank.lef
BANK_ABSTRACT_SS := $(BANK_ABSTRACT)/rlp_bank_ss.lib

# Views by corner
# The clock muxes and the PLL output buffer are RVT cells, so the RVT views
# are read too, with every RVT cell barred from new use.
# $(call top_libs,CORNER)
top_libs = $(foreach vt,$(TOP_VT) RVT,$(call cell_libs,$(vt),$(1))) $(call macro_libs,$(TOP_MACROS)) \
           views/rlp_pll_$(call lower,$(1)).lib $(BANK_ABSTRACT)/rlp_bank_$(call lower,$(1)).lib
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
TOP_LIBS_SS = $(call top_libs,SS)
TOP_LIBS_TT = $(call top_libs,TT)
TOP_LIBS_FF = $(call top_libs,FF)
TOP_LEFS = $(TECH_LEF) $(foreach vt,$(TOP_VT) RVT,$(call cell_lef,$(vt))) $(call macro_lefs,$(TOP_MACROS)) \
           views/rlp_pll.lef $(BANK_ABSTRACT_LEF)

ingham_rlp-%: export LEVEL := ingham_rlp
ingham_rlp-%: export BUILD_DIR := $(TOP)
ingham_rlp-%: export PLATFORM_DIR := $(PLATFORM_DIR)
ingham_rlp-%: export LIB_FILES = $(TOP_LIBS_SS)
ingham_rlp-%: export FAST_LIB_FILES = $(TOP_LIBS_FF)
ingham_rlp-%: export LEF_FILES = $(TOP_LEFS)
ingham_rlp-%: export DONT_USE = $(call early_dont_use,ingham_rlp)
ingham_rlp-%: export THREADS := $(THREADS)
ingham_rlp-%: export SDC_FILE := constraints/ingham_rlp.func.sdc
ingham_rlp-%: export SHIFT_SDC_FILE := constraints/ingham_rlp.shift.sdc
ingham_rlp-%: export RTL_FILES = $(TOP_RTL)
ingham_rlp-%: export RESET_INPUTS := core_rst_n ring_rst_n
ingham_rlp-%: export BANK_LATENCY_FILES = ss $(BANK_ABSTRACT)/rlp_bank_ss.latency ff $(BANK_ABSTRACT)/rlp_bank_ff.latency

TOP_SETTINGS = $(LIB_FILES) | $(LEF_FILES) | $(DONT_USE) | threads $(THREADS)
TOP_BACKEND_SETTINGS = $(TOP_SETTINGS) | $(FAST_LIB_FILES)

$(TOP)/provisional/rlp_bank.lef: flow/ingham_rlp/bank_views.tcl
	tclsh flow/ingham_rlp/bank_views.tcl $(TOP)/provisional

ingham_rlp-views: $(BANK_ABSTRACT_LEF)

# Synthesis reads the LVT views alone
ingham_rlp-synth: export LIB_FILES = $(call cell_libs,LVT,SS) $(call cell_libs,RVT,SS) $(call macro_libs,$(TOP_MACROS)) \
    views/rlp_pll_ss.lib $(BANK_ABSTRACT_SS)
ingham_rlp-synth: ingham_rlp-views
	$(call stage,$(TOP)/synth.v,$(TOP_RTL) $(BANK_ABSTRACT_SS) views/rlp_pll_ss.lib tools/synth.tcl $(SDC_FILE),$(TOP_SETTINGS) | $(RTL_FILES),\
	    $(call SYNTH,ingham_rlp,$(TOP)) > $(TOP)/synth.log 2>&1 || { tail -n 30 $(TOP)/synth.log; false; })
	@$(call SYNTH_SUMMARY,$(TOP)/synth.log) | tail -n 3

ingham_rlp-floorplan: ingham_rlp-synth
	$(call stage,$(TOP)/floorplan.odb,$(TOP)/synth.v $(TOP_SDC) $(TOP_FLOW) $(BANK_ABSTRACT_LEF) views/rlp_pll.lef flow/ingham_rlp/floorplan.tcl flow/ingham_rlp/pdn.tcl flow/ingham_rlp/pins.tcl,$(TOP_SETTINGS),\
	    $(call PNR,flow/ingham_rlp/floorplan.tcl,$(TOP)/floorplan.log) > /dev/null || { tail -n 30 $(TOP)/floorplan.log; false; })
	$(call clean_log,$(TOP)/floorplan.log)

# Scan swap, first placement and chains
ingham_rlp-scan: ingham_rlp-floorplan
	$(call stage,$(TOP)/scan.odb,$(TOP)/floorplan.odb $(TOP_SDC) $(TOP_FLOW) flow/common/scan.tcl flow/ingham_rlp/scan.tcl,$(TOP_SETTINGS),\
	    $(call PNR,flow/ingham_rlp/scan.tcl,$(TOP)/scan.log) > /dev/null || { tail -n 30 $(TOP)/scan.log; false; })
	$(call clean_log,$(TOP)/scan.log)
	@grep "^scan: " $(TOP)/scan.log

ingham_rlp-place: ingham_rlp-scan
	$(call stage,$(TOP)/placed.odb,$(TOP)/scan.odb $(TOP_SDC) $(TOP_FLOW) flow/common/spares.tcl flow/ingham_rlp/place.tcl scripts/spare_sites.py,$(TOP_SETTINGS),\
	    $(call PNR,flow/ingham_rlp/place.tcl,$(TOP)/place.log) > /dev/null || { tail -n 30 $(TOP)/place.log; false; })
	$(call clean_log,$(TOP)/place.log)
	@cat $(TOP)/place.rpt

TOP_BACKEND = $(TOP_FLOW) flow/ingham_rlp/modes.tcl

ingham_rlp-cts: ingham_rlp-place
	$(call stage,$(TOP)/cts.odb,$(TOP)/placed.odb $(TOP_SDC) $(TOP_BACKEND) flow/ingham_rlp/cts.tcl,$(TOP_BACKEND_SETTINGS),\
	    $(call PNR,flow/ingham_rlp/cts.tcl,$(TOP)/cts.log) > /dev/null || { tail -n 30 $(TOP)/cts.log; false; })
	$(call clean_log,$(TOP)/cts.log)
	@cat $(TOP)/cts.rpt

ingham_rlp-route: ingham_rlp-cts
	$(call stage,$(TOP)/route.odb,$(TOP)/cts.odb $(TOP_SDC) $(TOP_BACKEND) flow/ingham_rlp/route.tcl $(BANK_ABSTRACT)/rlp_bank_ss.latency $(BANK_ABSTRACT)/rlp_bank_ff.latency,$(TOP_BACKEND_SETTINGS),\
	    $(call PNR,flow/ingham_rlp/route.tcl,$(TOP)/route.log) > /dev/null || { tail -n 30 $(TOP)/route.log; false; })
	$(call clean_log,$(TOP)/route.log)
	@cat $(TOP)/route.rpt

# Fill, final database, netlist and parasitics
ingham_rlp-finish: ingham_rlp-route
	$(call stage,$(TOP)/final.odb,$(TOP)/route.odb $(TOP_SDC) $(TOP_BACKEND) flow/ingham_rlp/finish.tcl,$(TOP_BACKEND_SETTINGS),\
	    $(call PNR,flow/ingham_rlp/finish.tcl,$(TOP)/finish.log) > /dev/null || { tail -n 30 $(TOP)/finish.log; false; })
	$(call clean_log,$(TOP)/finish.log)
	@head -n 7 $(TOP)/final.rpt

# Stream with the banks merged
# Each bank instance takes the bank's own stream. The map macros have no
# layout in the kit and stay empty cells, as they do inside the banks.
TOP_GDS = $(foreach vt,$(TOP_VT) RVT,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) $(BANK)/final.gds

ingham_rlp-gds: ingham_rlp-finish
	$(call stage,$(TOP)/final.gds,$(TOP)/final.def flow/common/gds.py $(BANK)/final.gds,$(TOP_LEFS) | $(TOP_GDS),\
	    python3 flow/common/gds.py --def $(TOP)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	        --lef $(abspath $(TOP_LEFS)) --gds $(TOP_GDS) --allow-empty $(TOP_MACROS) rlp_pll --out $(TOP)/final.gds)

# Own checks of the routed top
.PHONY: ingham_rlp-check-vt ingham_rlp-check-pll ingham_rlp-pll-timing ingham_rlp-flat ingham_rlp-vdda ingham_rlp-checks

ingham_rlp-check-vt:
	python3 scripts/check_vt_share.py rlp_bank=$(BANK)/final.def ingham_rlp=$(TOP)/final.def

ingham_rlp-check-pll:
	python3 scripts/check_pll_layout.py --def $(TOP)/final.def --lef $(TOP_LEFS)

# Flat timing reads each level's own netlist, so the bank's Liberty view is
# left out and the bank's macros and clock gate are read instead.
flat_libs = $(foreach vt,$(TOP_VT) RVT,$(call cell_libs,$(vt),$(1))) $(call macro_libs,$(TOP_MACROS) $(BANK_MACROS)) \
            views/rlp_pll_$(call lower,$(1)).lib
FLAT_RUN = FLAT_LIBS_SS="$(call flat_libs,SS)" FLAT_LIBS_FF="$(call flat_libs,FF)" \
           FLAT_NETLISTS="$(BANK)/final.v $(TOP)/final.v" FLAT_TOP_SPEF=$(TOP)/final.spef FLAT_BANK_SPEF=$(BANK)/final.spef \
           FLAT_SDC_FUNC=constraints/ingham_rlp.func.sdc FLAT_SDC_SHIFT=constraints/ingham_rlp.shift.sdc \
           FLAT_TOP_NETLIST=$(TOP)/final.v FLAT_BANK_VIEW_SS=$(BANK_ABSTRACT)/rlp_bank_ss.lib \
           FLAT_BANK_VIEW_FF=$(BANK_ABSTRACT)/rlp_bank_ff.lib \
           python3 scripts/flat_timing.py --timer '$(call PNR,scripts/flat_timing.tcl,{log})'

ingham_rlp-flat:
	$(FLAT_RUN) --out $(TOP)/flat

ingham_rlp-pll-timing:
	$(FLAT_RUN) --out $(TOP)/pll_timing --modes func --pll-only

# $(call vdda_drop,CORNER)
define vdda_drop
@mkdir -p $(TOP)/drop
@set -o pipefail; DROP_CORNER=$(1) DROP_LIBS="$(call top_libs,$(call upper,$(1)))" DROP_DB=$(TOP)/final.odb DROP_BUMPS=$(TOP)/bumps.toml \
    DROP_OUT=$(TOP)/drop/$(1) $(call PNR,scripts/vdda_drop.tcl,$(TOP)/drop/$(1).log) | grep "^vdda_drop:"
endef

ingham_rlp-vdda:
	$(call vdda_drop,ss)
	$(call vdda_drop,ff)

ingham_rlp-checks: ingham_rlp-check-vt ingham_rlp-check-pll ingham_rlp-pll-timing ingham_rlp-flat ingham_rlp-vdda

# Hand-off abstract and timing views, one corner a session
.PHONY: ingham_rlp-handoff
TOP_VIEWS := $(TOP)/views

# $(call top_view,CORNER)
define top_view
$(call stage,$(TOP_VIEWS)/ingham_rlp_$(1).lib,$(TOP)/final.odb $(TOP)/final.spef $(SDC_FILE) $(TOP_FLOW) flow/ingham_rlp/views.tcl,$(call top_libs,$(call upper,$(1))) | $(LEF_FILES),\
    VIEW_CORNER=$(1) LIB_FILES="$(call top_libs,$(call upper,$(1)))" \
    $(call PNR,flow/ingham_rlp/views.tcl,$(TOP_VIEWS)/$(1).log) > /dev/null || { tail -n 30 $(TOP_VIEWS)/$(1).log; false; })
$(call clean_log,$(TOP_VIEWS)/$(1).log)
endef

ingham_rlp-handoff: ingham_rlp-gds
	$(call top_view,ss)
	$(call top_view,tt)
	$(call top_view,ff)
	@grep -h "^views: .* setup" $(TOP_VIEWS)/ss.log $(TOP_VIEWS)/tt.log $(TOP_VIEWS)/ff.log

# Sign-off of the routed top, on the bank's own views
.PHONY: ingham_rlp-signoff ingham_rlp-check-floorplan
ingham_rlp-signoff: ingham_rlp-gds
	$(PIN) signoff run signoff/ingham_rlp.toml --out build/signoff/ingham_rlp -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

ingham_rlp-check-floorplan: ingham_rlp-gds
	python3 scripts/check_floorplan.py --level ingham_rlp --def $(TOP)/final.def

ingham_rlp-checks: ingham_rlp-check-floorplan

# Spare clusters of the routed top
.PHONY: ingham_rlp-check-spares
ingham_rlp-check-spares: ingham_rlp-gds
	python3 scripts/check_spares.py --level ingham_rlp --def $(TOP)/final.def

ingham_rlp-checks: ingham_rlp-check-spares

# Metal-only ECO of the routed top onto its spare cells, on the banks' views
.PHONY: ingham_rlp-eco-synth ingham_rlp-eco ingham_rlp-eco-gds ingham_rlp-eco-sim ingham_rlp-eco-signoff
TOP_ECO := $(TOP)/eco
TOP_ECO_RTL = $(patsubst rtl/%,$(TOP_ECO)/rtl/%,$(TOP_RTL))

# The patched RTL is set on the synthesis target alone, since target
# variables reach every prerequisite and the release must keep its own.
ingham_rlp-eco-synth: export RTL_FILES = $(TOP_ECO_RTL)
ingham_rlp-eco ingham_rlp-eco-gds ingham_rlp-eco-sim ingham_rlp-eco-signoff: export ECO_DIR := $(TOP_ECO)
ingham_rlp-eco ingham_rlp-eco-gds ingham_rlp-eco-sim ingham_rlp-eco-signoff: export ECO_REPAIR := $(ECO_REPAIR)

ingham_rlp-eco-synth: ingham_rlp-views
	$(call eco_rtl,$(TOP),ingham_rlp)
	$(call stage,$(TOP_ECO)/synth.v,$(TOP_ECO)/rtl/.patched $(BANK_ABSTRACT_SS) views/rlp_pll_ss.lib tools/synth.tcl $(SDC_FILE),$(TOP_SETTINGS) | $(RTL_FILES),\
	    $(call SYNTH,ingham_rlp,$(TOP_ECO)) > $(TOP_ECO)/synth.log 2>&1 || { tail -n 30 $(TOP_ECO)/synth.log; false; })
	@$(call SYNTH_SUMMARY,$(TOP_ECO)/synth.log) | tail -n 3

ingham_rlp-eco: ingham_rlp-eco-synth ingham_rlp-finish
	$(call eco_patch,$(TOP),$(TOP_LIBS_SS))
	$(call stage,$(TOP_ECO)/final.odb,$(TOP)/final.odb $(TOP)/final.spef $(TOP_ECO)/patch.tcl $(TOP_SDC) $(TOP_BACKEND) flow/ingham_rlp/eco.tcl,$(TOP_BACKEND_SETTINGS) | repair $(ECO_REPAIR),\
	    $(call PNR,flow/ingham_rlp/eco.tcl,$(TOP_ECO)/eco.log) > /dev/null || { tail -n 30 $(TOP_ECO)/eco.log; false; })
	$(call clean_log,$(TOP_ECO)/eco.log)
	@cat $(TOP_ECO)/eco.rpt

ingham_rlp-eco-gds: ingham_rlp-eco rlp_bank-gds
	$(call stage,$(TOP_ECO)/final.gds,$(TOP_ECO)/final.def flow/common/gds.py $(BANK)/final.gds,$(TOP_LEFS) | $(TOP_GDS),\
	    python3 flow/common/gds.py --def $(TOP_ECO)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	        --lef $(abspath $(TOP_LEFS)) --gds $(TOP_GDS) --allow-empty $(TOP_MACROS) rlp_pll --out $(TOP_ECO)/final.gds)

# Directed simulation of the patched netlist, and of the release's, which must fail
ingham_rlp-eco-sim: ingham_rlp-eco
	$(CHECK_ENV) python3 scripts/eco_sim.py ingham_rlp --netlist $(BANK)/final.v $(TOP_ECO)/final.v --out $(TOP_ECO)/sim
	$(CHECK_ENV) python3 scripts/eco_sim.py ingham_rlp --netlist $(BANK)/final.v $(TOP)/final.v --out $(TOP_ECO)/sim_release --expect-fail

ingham_rlp-eco-signoff: ingham_rlp-eco-gds
	$(PIN) signoff run signoff/ingham_rlp_eco.toml --only $(ECO_SIGNOFF_GROUPS) --out build/signoff/ingham_rlp_eco -j $(SIGNOFF_JOBS)
