# ------------------------------------------------------------------------------
# sim.mk : simulator command lines of the scan and four-state checks
# ------------------------------------------------------------------------------

SIM_THREADS := 2
SIM_TIMEOUT := 600
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL  := tb/models/$(SRAM).sv

# ==============================================================================
# Simulation and verdict
# ==============================================================================

# Four-state simulation with the kit's functional cell models and no delays:
# $(1) testbench top, $(2) sources and plusargs, $(3) run folder. The exit
# status goes to $(3)/status, so that a failing run can be judged as well.
define simulate
	rm -rf $(3)
	mkdir -p $(3)
	status=0; \
	timeout $(SIM_TIMEOUT) poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top $(1) \
	    -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODEL) $(2) \
	    > $(3)/sim.log 2> $(3)/sim.err || status=$$?; \
	echo $$status > $(3)/status
endef

# The testbench's last line is its verdict, printed last here. A run passes
# only with exit status 0 and a last line PASS; a crash or a time-out (status
# 124) that leaves no verdict gets a FAIL line of its own. $(1) run folder,
# $(2) name of the check
define verdict
	@head -n -1 $(1)/sim.log
	@status=$$(cat $(1)/status); \
	last=$$(tail -n 1 $(1)/sim.log); \
	if [ "$$status" = 0 ] && [[ "$$last" == PASS* ]]; then echo "$$last" > $(1)/verdict; \
	elif [[ "$$last" == FAIL* ]]; then echo "$$last (exit status $$status)" > $(1)/verdict; \
	else echo "FAIL $(2): exit status $$status and no verdict of the testbench (see $(1)/sim.err)" > $(1)/verdict; fi; \
	cat $(1)/verdict
endef

# $(1) run folder
passed = test "$$(cat $(1)/status)" = 0 && [[ "$$(tail -n 1 $(1)/sim.log)" == PASS* ]]

# ==============================================================================
# Scan shift
# ==============================================================================

.PHONY: scan-shift-fails xcheck-fails

# Expected chain lengths, from the placement's chain report
build/scan/chains.f: $(BUILD)/place/placed.odb tests/scan/chain_lengths.py
	mkdir -p $(@D)
	python3 tests/scan/chain_lengths.py $(BUILD)/place/scan_chains.rpt $(BUILD)/place/$(DESIGN).v $@ \
	    > build/scan/chains.log

# $(1) netlist, $(2) run folder
define scan_shift
	$(call simulate,scan_shift_tb,$(1) tests/scan/scan_shift_tb.sv -f build/scan/chains.f,$(2))
	$(call verdict,$(2),scan shift)
endef

# The check must fail on a copy of the stitched netlist with one chain cut,
# and on one with two scan inputs swapped.
scan-shift-fails: build/scan/chains.f
	for mode in cut swap; do \
	    python3 tests/scan/break_chain.py $$mode $(BUILD)/place/$(DESIGN).v build/scan/$$mode.v; \
	    if cmp -s $(BUILD)/place/$(DESIGN).v build/scan/$$mode.v; then echo "scan-shift-fails: $$mode changed nothing"; exit 1; fi; \
	done
	$(call scan_shift,build/scan/cut.v,build/scan/cut)
	$(call scan_shift,build/scan/swap.v,build/scan/swap)
	for mode in cut swap; do \
	    if $(call passed,build/scan/$$mode); then \
	        echo "scan-shift-fails: the check passed the netlist with scan inputs $$mode"; exit 1; fi; \
	    grep -qE '^FAIL scan shift: [1-9][0-9]* of 8 chains broken' build/scan/$$mode/verdict; \
	done
	echo "scan-shift-fails: the check failed on both broken netlists, as it must"

# ==============================================================================
# Four-state check
# ==============================================================================

# $(1) RTL files, $(2) run folder
define xcheck_run
	$(call simulate,xcheck_tb,$(1) tests/xcheck/xcheck_tb.sv,$(2))
	$(call verdict,$(2),xcheck)
endef

# The check must fail on the RTL with the reset of axil_bvalid taken out, and
# must name that output.
XCHECK_MUTANT := build/xcheck/mutant/pdv_regs.sv

xcheck-fails:
	test -n "$(filter rtl/pdv_regs.sv,$(RTL_FILES))"
	mkdir -p $(dir $(XCHECK_MUTANT))
	awk '!cut && /^ +axil_bvalid   <= 1.b0;/ { cut = 1; next } { print }' rtl/pdv_regs.sv > $(XCHECK_MUTANT)
	test "$$(diff rtl/pdv_regs.sv $(XCHECK_MUTANT) | grep -c '^<')" = 1
	$(call xcheck_run,$(patsubst rtl/pdv_regs.sv,$(XCHECK_MUTANT),$(RTL_FILES)),build/xcheck/mutant/run)
	if $(call passed,build/xcheck/mutant/run); then \
	    echo "xcheck-fails: the check passed the RTL without the reset of axil_bvalid"; exit 1; fi
	grep -qE '^FAIL xcheck: [1-9]' build/xcheck/mutant/run/verdict
	grep -q '^unknown: axil_bvalid in' build/xcheck/mutant/run/sim.log
	echo "xcheck-fails: the check failed and named axil_bvalid, as it must"

# ==============================================================================
# Clock controllers
# ==============================================================================

.PHONY: controller-sim-fails

# $(1) design sources, $(2) run folder
define controller_sim
	$(call simulate,controller_tb,$(1) tests/controller/controller_tb.sv,$(2))
	$(call verdict,$(2),controller)
endef

# The routed netlist is flat and keeps the instance names escaped:
# $(1) netlist, $(2) run folder
define controller_sim_routed
	$(call controller_sim,-DROUTED $(1),$(2))
endef

# The check must fail on a controller that gives its capture pulse one edge
# late, and on one that turns its mux back to scan_clk at the edge that starts
# the capture pulse. Each must be named in the first failure.
CONTROLLER_RTL := rtl/pdv_clock_controller.sv

controller_mutant = $(patsubst $(CONTROLLER_RTL),build/controller/$(1)/pdv_clock_controller.sv,$(RTL_FILES))

controller-sim-fails:
	test -n "$(filter $(CONTROLLER_RTL),$(RTL_FILES))"
	for mode in late switch; do \
	    mkdir -p build/controller/$$mode; \
	    python3 tests/controller/mutate.py $$mode $(CONTROLLER_RTL) build/controller/$$mode/pdv_clock_controller.sv; \
	done
	$(call controller_sim,$(call controller_mutant,late),build/controller/late/run)
	$(call controller_sim,$(call controller_mutant,switch),build/controller/switch/run)
	for mode in late switch; do \
	    if $(call passed,build/controller/$$mode/run); then \
	        echo "controller-sim-fails: the check passed the controller with mutant $$mode"; exit 1; fi; \
	done
	grep -qE '^FAIL controller: [1-9][0-9]* failures, the first: capture 1: core root pulses at edges 12, expected 11' \
	    build/controller/late/run/verdict
	grep -qE '^FAIL controller: [1-9][0-9]* failures, the first: capture 1: glitch, core root high for 0.000 ns' \
	    build/controller/switch/run/verdict
	echo "controller-sim-fails: the check failed on both broken controllers, as it must"
