# ingham_rlp

.PHONY: ingham_rlp-views ingham_rlp-synth ingham_rlp-floorplan ingham_rlp-place

TOP := build/ingham_rlp
TOP_MACROS := fakeram7_2048x39
TOP_VT := LVT
TOP_RTL = rtl/ingham_rlp.sv $(filter-out rtl/rlp_bank% rtl/rlp_sram_128x64.sv rtl/rlp_sram_256x32.sv,$(sort $(wildcard rtl/rlp_*.sv)))
TOP_SDC := constraints/ingham_rlp.func.sdc constraints/ingham_rlp.shift.sdc
TOP_FLOW = $(wildcard flow/common/*.tcl) flow/ingham_rlp/setup.tcl

# Bank abstract
# The bank flow's abstract is used once it exists. Until then a provisional
# one of the planned size stands in, built under build/ and never kept.
BANK_ABSTRACT_LEF := $(wildcard $(BANK)/abstract/rlp_bank.lef)
ifeq ($(BANK_ABSTRACT_LEF),)
BANK_ABSTRACT := $(TOP)/provisional
BANK_ABSTRACT_LEF := $(BANK_ABSTRACT)/rlp_bank.lef
else
BANK_ABSTRACT := $(BANK)/abstract
endif
BANK_ABSTRACT_SS := $(BANK_ABSTRACT)/rlp_bank_ss.lib

# Views by corner
# The clock muxes and the PLL output buffer are RVT cells, so the RVT views
# are read too, with every RVT cell barred from new use.
TOP_LIBS_SS = $(foreach vt,$(TOP_VT) RVT,$(call cell_libs,$(vt),SS)) $(call macro_libs,$(TOP_MACROS)) \
              views/rlp_pll_ss.lib $(BANK_ABSTRACT_SS)
TOP_LEFS = $(TECH_LEF) $(foreach vt,$(TOP_VT) RVT,$(call cell_lef,$(vt))) $(call macro_lefs,$(TOP_MACROS)) \
           views/rlp_pll.lef $(BANK_ABSTRACT_LEF)

ingham_rlp-%: export LEVEL := ingham_rlp
ingham_rlp-%: export BUILD_DIR := $(TOP)
ingham_rlp-%: export PLATFORM_DIR := $(PLATFORM_DIR)
ingham_rlp-%: export LIB_FILES = $(TOP_LIBS_SS)
ingham_rlp-%: export LEF_FILES = $(TOP_LEFS)
ingham_rlp-%: export DONT_USE := $(DONT_USE)
ingham_rlp-%: export THREADS := $(THREADS)
ingham_rlp-%: export SDC_FILE := constraints/ingham_rlp.func.sdc
ingham_rlp-%: export RTL_FILES = $(TOP_RTL)
ingham_rlp-%: export RESET_INPUTS := core_rst_n ring_rst_n

TOP_SETTINGS = $(LIB_FILES) | $(LEF_FILES) | $(DONT_USE)

$(TOP)/provisional/rlp_bank.lef: flow/ingham_rlp/bank_views.tcl
	tclsh flow/ingham_rlp/bank_views.tcl $(TOP)/provisional

ingham_rlp-views: $(BANK_ABSTRACT_LEF)

ingham_rlp-synth: ingham_rlp-views
	$(call stage,$(TOP)/synth.v,$(TOP_RTL) $(BANK_ABSTRACT_SS) views/rlp_pll_ss.lib tools/synth.tcl $(SDC_FILE),$(TOP_SETTINGS) | $(RTL_FILES),\
	    $(call SYNTH,ingham_rlp,$(TOP)) > $(TOP)/synth.log 2>&1 || { tail -n 30 $(TOP)/synth.log; false; })
	@$(call SYNTH_SUMMARY,$(TOP)/synth.log) | tail -n 3

ingham_rlp-floorplan: ingham_rlp-synth
	$(call stage,$(TOP)/floorplan.odb,$(TOP)/synth.v $(TOP_SDC) $(TOP_FLOW) $(BANK_ABSTRACT_LEF) views/rlp_pll.lef flow/ingham_rlp/floorplan.tcl flow/ingham_rlp/pdn.tcl flow/ingham_rlp/pins.tcl,$(TOP_SETTINGS),\
	    $(call PNR,flow/ingham_rlp/floorplan.tcl,$(TOP)/floorplan.log) > /dev/null || { tail -n 30 $(TOP)/floorplan.log; false; })
	$(call clean_log,$(TOP)/floorplan.log)

ingham_rlp-place: ingham_rlp-floorplan
	$(call stage,$(TOP)/placed.odb,$(TOP)/floorplan.odb $(TOP_SDC) $(TOP_FLOW) flow/ingham_rlp/place.tcl,$(TOP_SETTINGS),\
	    $(call PNR,flow/ingham_rlp/place.tcl,$(TOP)/place.log) > /dev/null || { tail -n 30 $(TOP)/place.log; false; })
	$(call clean_log,$(TOP)/place.log)
	@cat $(TOP)/place.rpt
