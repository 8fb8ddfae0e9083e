# ------------------------------------------------------------------------------
# reset_values.mk : register values across a core reset
# ------------------------------------------------------------------------------

RESET_VALUES         = $(CHECKS)/reset_values
RESET_VALUES_BENCH   = $(SOURCE_DIR)/tests/reset_values/reset_values_tb.sv
RESET_VALUES_MUTANTS = flow_base flow_seed table_gate

.PHONY: reset-values reset-values-fails

# $(1) design sources, $(2) run folder
define reset_values_sim
	$(call simulate,reset_values_tb,$(1) $(RESET_VALUES_BENCH),$(2))
	$(call verdict,$(2),reset values)
endef

reset-values:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or names none"; exit 1; }
	$(call reset_values_sim,$(RTL_FILES),$(RESET_VALUES)/rtl)
	@$(call passed,$(RESET_VALUES)/rtl)

# The check must fail on three copies of the RTL, each with one change to
# the delay generator, and name the mismatch of each: AB's FLOW_BASE reset
# to 2, AB's PRNG state kept through the core reset, and BA's target table
# entry 21 clocked by a commit to slot 17 as well.
reset_values_mutant = $(RESET_VALUES)/mutants/$(1)
reset_values_sources = $(addprefix $(call reset_values_mutant,$(1))/,$(RTL_FILES))

reset-values-fails:
	@test -n "$(filter rtl/pdv_delay.sv,$(RTL_FILES))" || \
	    { echo "reset-values-fails: rtl/pdv_delay.sv is not among the RTL files"; exit 1; }
	for mutant in $(RESET_VALUES_MUTANTS); do \
	    rm -rf $(call reset_values_mutant,$$mutant); \
	    mkdir -p $(call reset_values_mutant,$$mutant); \
	    cp -r rtl $(call reset_values_mutant,$$mutant)/; \
	    python3 tests/reset_values/mutate.py $$mutant rtl/pdv_delay.sv \
	        $(call reset_values_mutant,$$mutant)/rtl/pdv_delay.sv; \
	done
	$(call reset_values_sim,$(call reset_values_sources,flow_base),$(call reset_values_mutant,flow_base)/run)
	$(call reset_values_sim,$(call reset_values_sources,flow_seed),$(call reset_values_mutant,flow_seed)/run)
	$(call reset_values_sim,$(call reset_values_sources,table_gate),$(call reset_values_mutant,table_gate)/run)
	for mutant in $(RESET_VALUES_MUTANTS); do \
	    if $(call passed,$(call reset_values_mutant,$$mutant)/run); then \
	        echo "reset-values-fails: the check passed the mutant $$mutant"; exit 1; fi; \
	    grep -qE '^FAIL reset values: [1-9][0-9]* mismatch(es)?, the first: ' \
	        $(call reset_values_mutant,$$mutant)/run/verdict; \
	done
	grep -qx 'mismatch: AB FLOW_BASE 1 after core reset: 0x00000002, expected 0x00000000' \
	    $(call reset_values_mutant,flow_base)/run/sim.log
	grep -qx 'mismatch: AB FLOW_SEED 1 after core reset: 0x12345678, expected 0x00000001' \
	    $(call reset_values_mutant,flow_seed)/run/sim.log
	grep -qE '^mismatch: BA queued frame: 0x55 (starts [0-9]+ cycles after|not sent within)' \
	    $(call reset_values_mutant,table_gate)/run/sim.log
	echo "reset-values-fails: the check failed on each mutant with its own mismatch, as it must"
