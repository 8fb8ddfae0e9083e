# ------------------------------------------------------------------------------
# wrap.mk : release compare across the wrap of the core time value
# ------------------------------------------------------------------------------
#
# The wrap bench of the patched copy sets the core time a few microseconds
# before the wrap and checks each frame against the patched reference model.
# On the RTL the time registers are deposited by name. A netlist keeps those
# names on its flops, and an include generated from it forces their D pins
# for one clock edge. The file is included at the end of eco.mk, whose
# settings it uses.

WRAP                = $(ECO)/wrap
WRAP_BENCH          = $(ECO_SRC)/model/pdv_model_pkg.sv $(ECO_SRC)/tb/pdv_frame_pkg.sv $(ECO_SRC)/tests/wrap/wrap_tb.sv
ECO_SYNTH_NETLIST   = $(ECO)/synth/$(DESIGN).v
ECO_ROUTED_NETLIST  = $(ECO)/flow/final/$(DESIGN).v
RELEASE_NETLIST     = $(BUILD)/final/$(DESIGN).v

.PHONY: wrap-sim wrap-sim-release wrap-sim-synth wrap-sim-final wrap-sim-release-final

# ==============================================================================
# Runs
# ==============================================================================

# $(1) design sources, $(2) run folder
define wrap_sim
	$(call simulate,wrap_tb,$(1) $(WRAP_BENCH),$(2))
	$(call verdict,$(2),wrap)
endef

# The netlist is never built from here: a missing one fails the run.
# $(1) netlist, $(2) folder of the include and the run
define wrap_sim_netlist
	@test -f $(1) || { echo "FAIL wrap: no netlist $(1)"; exit 1; }
	mkdir -p $(2)
	python3 $(ECO_SRC)/tests/wrap/time_registers.py $(1) $(2)/time_registers.svh
	$(call wrap_sim,-DNETLIST +incdir+$(2) $(1),$(2)/run)
endef

# Release 1.0 must fail in both ways, each named by the bench: the early
# release of a frame whose target lies beyond the wrap, and the stall of the
# flow whose head frame has its target in the last step before the wrap.
# This is also the check that the bench fails on a bad design.
# $(1) run folder, $(2) name of the target
define wrap_fails
	@if $(call passed,$(1)); then echo "$(2): the wrap bench passed release 1.0"; exit 1; fi
	@grep -qE '^FAIL wrap: [1-9][0-9]* failures' $(1)/verdict
	@grep -E 'early release: ' $(1)/sim.log | sed -E 's/^ERROR: [^ ]+: //'
	@grep -E 'stall: ' $(1)/sim.log | sed -E 's/^ERROR: [^ ]+: //'
	@echo "$(2): the wrap bench failed on release 1.0 in both ways, as it must"
endef

# ==============================================================================
# Targets
# ==============================================================================

# Patched RTL
wrap-sim: $(ECO_SRC)/design.json
	$(call wrap_sim,$(ECO_RTL_FILES),$(WRAP)/rtl)
	@$(call passed,$(WRAP)/rtl)

# Release 1.0's RTL against the patched model
wrap-sim-release: $(ECO_SRC)/design.json
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or names none"; exit 1; }
	$(call wrap_sim,$(RTL_FILES),$(WRAP)/release)
	$(call wrap_fails,$(WRAP)/release,wrap-sim-release)

# Synthesized netlist of the patched RTL
wrap-sim-synth: $(ECO_SRC)/design.json
	$(call wrap_sim_netlist,$(ECO_SYNTH_NETLIST),$(WRAP)/synth)
	@$(call passed,$(WRAP)/synth/run)

# Routed netlist of the ECO
wrap-sim-final: $(ECO_SRC)/design.json
	$(call wrap_sim_netlist,$(ECO_ROUTED_NETLIST),$(WRAP)/final)
	@$(call passed,$(WRAP)/final/run)

# Release 1.0's routed netlist, which must fail as its RTL does
wrap-sim-release-final: $(ECO_SRC)/design.json
	$(call wrap_sim_netlist,$(RELEASE_NETLIST),$(WRAP)/release_final)
	$(call wrap_fails,$(WRAP)/release_final/run,wrap-sim-release-final)
