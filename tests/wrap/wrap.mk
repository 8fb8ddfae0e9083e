# ------------------------------------------------------------------------------
# wrap.mk : release compare across the wrap of the core time value
# ------------------------------------------------------------------------------
#
# The wrap bench sets the core time a few microseconds before the wrap and
# checks each frame against the reference model. On the RTL the time registers
# are deposited by name. A netlist keeps those names on its flops, and an
# include generated from it forces their D pins for one clock edge.

WRAP       = $(CHECKS)/wrap
WRAP_BENCH = $(SOURCE_DIR)/model/pdv_model_pkg.sv $(SOURCE_DIR)/tb/pdv_frame_pkg.sv $(SOURCE_DIR)/tests/wrap/wrap_tb.sv

.PHONY: wrap-sim wrap-sim-fails wrap-sim-synth wrap-sim-final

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
	python3 tests/wrap/time_registers.py $(1) $(2)/time_registers.svh
	$(call wrap_sim,-DNETLIST +incdir+$(2) $(1),$(2)/run)
endef

# RTL
wrap-sim:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or names none"; exit 1; }
	$(call wrap_sim,$(RTL_FILES),$(WRAP)/rtl)
	@$(call passed,$(WRAP)/rtl)

# A copy of the RTL with the unsigned compare of release 1.0 must fail in both
# ways, each named by the bench: the early release of a frame whose target
# lies beyond the wrap, and the stall of the flow whose head frame has its
# target in the last step before the wrap.
WRAP_BAD := $(WRAP)/unsigned/src

wrap-sim-fails:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or names none"; exit 1; }
	rm -rf $(WRAP_BAD)
	mkdir -p $(WRAP_BAD)
	cp -r rtl $(WRAP_BAD)/
	patch -s -p1 -d $(WRAP_BAD) --no-backup-if-mismatch < tests/wrap/unsigned_compare.patch
	$(call wrap_sim,$(addprefix $(WRAP_BAD)/,$(RTL_FILES)),$(WRAP)/unsigned/run)
	@if $(call passed,$(WRAP)/unsigned/run); then echo "wrap-sim-fails: the wrap bench passed the unsigned compare"; exit 1; fi
	@grep -qE '^FAIL wrap: [1-9][0-9]* failures' $(WRAP)/unsigned/run/verdict
	@grep -E 'early release: ' $(WRAP)/unsigned/run/sim.log | sed -E 's/^ERROR: [^ ]+: //'
	@grep -E 'stall: ' $(WRAP)/unsigned/run/sim.log | sed -E 's/^ERROR: [^ ]+: //'
	@echo "wrap-sim-fails: the wrap bench failed on the unsigned compare in both ways, as it must"

# Synthesized netlist
wrap-sim-synth:
	$(call wrap_sim_netlist,$(BUILD)/synth/$(DESIGN).v,$(WRAP)/synth)
	@$(call passed,$(WRAP)/synth/run)

# Routed netlist
wrap-sim-final:
	$(call wrap_sim_netlist,$(BUILD)/final/$(DESIGN).v,$(WRAP)/final)
	@$(call passed,$(WRAP)/final/run)
