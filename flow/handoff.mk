# Hand-off set

.PHONY: handoff rlp_bank-parasitics ingham_rlp-parasitics integration-figures

HANDOFF := build/handoff
MODES := func shift

# Parasitics, one corner a session
# $(call parasitics,BUILD_DIR,CORNER,LIBERTY FILES)
define parasitics
$(call stage,$(1)/views/$(LEVEL)_$(2).spef,$(1)/final.odb flow/$(LEVEL)/setup.tcl flow/parasitics.tcl,$(3) | $(LEF_FILES),\
    VIEW_CORNER=$(2) LIB_FILES="$(3)" \
    $(call PNR,flow/parasitics.tcl,$(1)/views/spef_$(2).log) > /dev/null || { tail -n 30 $(1)/views/spef_$(2).log; false; })
endef

rlp_bank-parasitics: rlp_bank-finish
	$(call parasitics,$(BANK),ss,$(BANK_LIBS_SS))
	$(call parasitics,$(BANK),tt,$(BANK_LIBS_TT))
	$(call parasitics,$(BANK),ff,$(BANK_LIBS_FF))

ingham_rlp-parasitics: ingham_rlp-finish
	$(call parasitics,$(TOP),ss,$(TOP_LIBS_SS))
	$(call parasitics,$(TOP),tt,$(TOP_LIBS_TT))
	$(call parasitics,$(TOP),ff,$(TOP_LIBS_FF))

# Copy a file into the set
# $(call handoff_copy,SOURCE,TARGET)
define handoff_copy
$(2): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(2)
endef

# Views of each level
# $(call level_files,LEVEL,BUILD_DIR)
define level_files
$(call handoff_copy,$(2)/final.gds,$(HANDOFF)/$(1)/$(1).gds)
$(call handoff_copy,$(2)/views/$(1).lef,$(HANDOFF)/$(1)/$(1).lef)
$(call handoff_copy,$(2)/final.v,$(HANDOFF)/$(1)/$(1).v)
$(foreach corner,ss tt ff,$(call handoff_copy,$(2)/views/$(1)_$(corner).lib,$(HANDOFF)/$(1)/$(1)_$(corner).lib)
$(call handoff_copy,$(2)/views/$(1)_$(corner).spef,$(HANDOFF)/$(1)/$(1)_$(corner).spef)
)
$(foreach mode,$(MODES),$(call handoff_copy,constraints/$(1).$(mode).sdc,$(HANDOFF)/$(1)/$(1).$(mode).sdc)
)
endef

$(eval $(call level_files,rlp_bank,$(BANK)))
$(eval $(call level_files,ingham_rlp,$(TOP)))

# PLL views
$(eval $(call handoff_copy,views/rlp_pll.lef,$(HANDOFF)/rlp_pll/rlp_pll.lef))
$(foreach corner,ss tt ff,$(eval $(call handoff_copy,views/rlp_pll_$(corner).lib,$(HANDOFF)/rlp_pll/rlp_pll_$(corner).lib)))
$(eval $(call handoff_copy,models/rlp_pll.sv,$(HANDOFF)/rlp_pll/rlp_pll.sv))

# Bank port budgets by mode
# Each file keeps the units, the clock, the drive and load at the partition
# edge and the port delays of the bank's own mode constraints, and leaves out
# case analysis and derates. The budgets count from registers at both ends,
# so they hold for the R0 and the MY banks alike.
define bank_budgets
$(HANDOFF)/rlp_bank/rlp_bank.$(1).budgets.sdc: constraints/rlp_bank.$(1).sdc
	@mkdir -p $$(@D)
	{ echo "# rlp_bank port budgets, $(1) mode"; echo; \
	  sed -n -e '/^set_units/,/^$$$$/p' -e '/^# clk_/,/^$$$$/p' -e '/^# Drive and load/,/^$$$$/p' -e '/^# Port budgets/,$$$$p' $$<; } > $$@.new
	@grep -q "^set_input_delay" $$@.new && grep -q "^set_output_delay" $$@.new || \
	    { echo "$$<: no port budgets found"; rm -f $$@.new; false; }
	mv $$@.new $$@
HANDOFF_FILES += $(HANDOFF)/rlp_bank/rlp_bank.$(1).budgets.sdc
endef
$(foreach mode,$(MODES),$(eval $(call bank_budgets,$(mode))))

# List every file with its size and checksum
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	cd $(HANDOFF) && for file in $(patsubst $(HANDOFF)/%,%,$^); do \
	    printf '%s  %10d  %s\n' $$(sha256sum $$file | cut -c1-64) $$(stat -c %s $$file) $$file; \
	done > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "handoff: $(words $^) files in $(HANDOFF), listed in $@"

# Whole set
# The top is made in a second call, so that it is built on the bank's own
# views once they exist, as in the sign-off target.
handoff:
	$(MAKE) rlp_bank-gds rlp_bank-views rlp_bank-parasitics
	$(MAKE) ingham_rlp-gds ingham_rlp-handoff ingham_rlp-parasitics
	$(MAKE) $(HANDOFF)/MANIFEST

# Figures of the integration notes
# TOP_SIGNOFF_REPORT names the top's sign-off report, which gives the power.
TOP_SIGNOFF_REPORT ?= build/signoff/ingham_rlp/report.json
integration-figures:
	python3 scripts/integration_figures.py --top-def $(TOP)/final.def --bank-def $(BANK)/final.def \
	    --top-netlist $(TOP)/final.v --bank-netlist $(BANK)/final.v --bumps $(TOP)/bumps.toml --report $(TOP_SIGNOFF_REPORT)
