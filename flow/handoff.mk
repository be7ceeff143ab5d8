# Hand-off set

.PHONY: handoff handoff-sdcs handoff-sdc-check integration-figures

HANDOFF := build/handoff
MODES := func shift
CORNERS := ss tt ff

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
$(foreach corner,$(CORNERS),$(call handoff_copy,$(2)/views/$(1)_$(corner).lib,$(HANDOFF)/$(1)/$(1)_$(corner).lib)
$(call signoff_parasitics,$(1),$(corner))
)
endef

# Parasitics of each level and corner
# The set hands off the sign-off run's own extraction of the layout, the
# parasitics that the level was signed off with. The flow's own extraction
# (final.spef) holds 8 to 12% more capacitance, and in the set of release
# 1.1 it moved port delays by up to 7 ps against the sign-off run. The
# level's sign-off run must therefore come first, and the check below makes
# sure that it judged the same layout.
# $(call signoff_parasitics,LEVEL,CORNER)
SIGNOFF_DIR ?= build/signoff
# The copy is compared by content on every call, because a sign-off run
# rewrites its folder whether the layout changed or not.
define signoff_parasitics
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(SIGNOFF_DIR)/$(1)/report.json handoff-compare
	@test -f $(SIGNOFF_DIR)/$(1)/parasitics/$(call upper,$(2)).spef || \
	    { echo "handoff: $(SIGNOFF_DIR)/$(1)/parasitics/$(call upper,$(2)).spef is missing: run make $(1)-signoff first"; false; }
	@mkdir -p $$(@D)
	@cmp -s $(SIGNOFF_DIR)/$(1)/parasitics/$(call upper,$(2)).spef $$@ || \
	    { echo "cp $(SIGNOFF_DIR)/$(1)/parasitics/$(call upper,$(2)).spef $$@"; \
	      cp $(SIGNOFF_DIR)/$(1)/parasitics/$(call upper,$(2)).spef $$@; }
HANDOFF_FILES += $(HANDOFF)/$(1)/$(1)_$(2).spef
endef
.PHONY: handoff-compare
handoff-compare:

$(SIGNOFF_DIR)/%/report.json:
	@echo "handoff: $@ is missing: run make $*-signoff first"
	@false

$(eval $(call level_files,rlp_bank,$(BANK)))
$(eval $(call level_files,ingham_rlp,$(TOP)))

# PLL views
$(eval $(call handoff_copy,views/rlp_pll.lef,$(HANDOFF)/rlp_pll/rlp_pll.lef))
$(foreach corner,$(CORNERS),$(eval $(call handoff_copy,views/rlp_pll_$(corner).lib,$(HANDOFF)/rlp_pll/rlp_pll_$(corner).lib)))
$(eval $(call handoff_copy,models/rlp_pll.sv,$(HANDOFF)/rlp_pll/rlp_pll.sv))

# Constraints of each mode and corner
# The port budgets of the sign-off constraints count from the mean clock
# arrival, which sign-off's procedures find at run time. The generated files
# carry that arrival as a number, measured on the final database with the
# corner's parasitics, so they read without the sign-off command.
# $(call handoff_sdcs,LEVEL,BUILD_DIR,LIBERTY VARIABLE PREFIX,OPTIONS)
define handoff_sdcs
$(1)_HANDOFF_SDCS := $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(1)_$(corner).$(mode).sdc \
    $(if $(filter --budgets,$(4)),$(HANDOFF)/$(1)/$(1)_$(corner).$(mode).budgets.sdc)))
$$($(1)_HANDOFF_SDCS) &: $(2)/final.odb $(2)/final.v $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
        $(foreach mode,$(MODES),constraints/$(1).$(mode).sdc) scripts/handoff_sdc.py scripts/handoff_sdc.tcl \
        $$(sort $$($(3)_SS) $$($(3)_TT) $$($(3)_FF))
	HANDOFF_LIBS_SS="$$($(3)_SS)" HANDOFF_LIBS_TT="$$($(3)_TT)" HANDOFF_LIBS_FF="$$($(3)_FF)" \
	$(PIN) python3 scripts/handoff_sdc.py --level $(1) --database $(2)/final.odb --netlist $(2)/final.v \
	    --spef '$(HANDOFF)/$(1)/$(1)_{corner}.spef' --modes $(MODES) --corners $(CORNERS) $(4) \
	    --timer 'sta -no_init -exit' --jobs $(THREADS) --work build/handoff_sdc/$(1) --out $(HANDOFF)/$(1)
HANDOFF_FILES += $$($(1)_HANDOFF_SDCS)
HANDOFF_SDCS += $$($(1)_HANDOFF_SDCS)
endef
$(eval $(call handoff_sdcs,rlp_bank,$(BANK),BANK_LIBS,--budgets))
$(eval $(call handoff_sdcs,ingham_rlp,$(TOP),TOP_LIBS))

handoff-sdcs: $(HANDOFF_SDCS)

# Check the generated constraints against sign-off's
# Each is timed with the set's netlist and parasitics and compared with the
# sign-off constraints timed on the sign-off run's own database. Both sign-off
# runs must exist and must have judged the layouts of the set.
handoff-sdc-check: $(HANDOFF_FILES)
	$(foreach corner,SS TT FF,CHECK_LIBS_RLP_BANK_$(corner)="$(BANK_LIBS_$(corner))" \
	    CHECK_LIBS_INGHAM_RLP_$(corner)="$(TOP_LIBS_$(corner))") \
	$(PIN) python3 scripts/check_handoff_sdc.py --handoff $(HANDOFF) --signoff $(SIGNOFF_DIR) \
	    --modes $(MODES) --corners $(CORNERS) --jobs $(THREADS) --work build/handoff_check

# List every file with its size and checksum
# Files of an earlier set that the set no longer holds are removed first.
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST -printf '%P\n' | sort | while read -r file; do \
	    case " $(patsubst $(HANDOFF)/%,%,$^) " in *" $$file "*) ;; *) echo "handoff: removed $$file"; rm -f "$$file";; esac; \
	done
	cd $(HANDOFF) && for file in $(patsubst $(HANDOFF)/%,%,$^); do \
	    printf '%s  %10d  %s\n' $$(sha256sum $$file | cut -c1-64) $$(stat -c %s $$file) $$file; \
	done > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "handoff: $(words $^) files in $(HANDOFF), listed in $@"

# Whole set
# The top is made in a second call, so that it is built on the bank's own
# views once they exist, as in the sign-off target. The parasitics come from
# both levels' sign-off runs, which run first.
handoff:
	$(MAKE) rlp_bank-gds rlp_bank-views
	$(MAKE) ingham_rlp-gds ingham_rlp-handoff
	$(MAKE) $(HANDOFF)/MANIFEST

# Figures of the integration notes
# TOP_SIGNOFF_REPORT names the top's sign-off report, which gives the power.
TOP_SIGNOFF_REPORT ?= build/signoff/ingham_rlp/report.json
integration-figures:
	python3 scripts/integration_figures.py --top-def $(TOP)/final.def --bank-def $(BANK)/final.def \
	    --top-netlist $(TOP)/final.v --bank-netlist $(BANK)/final.v --bumps $(TOP)/bumps.toml --report $(TOP_SIGNOFF_REPORT)
