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
$(CHECKS)/scan/chains.f: $(BUILD)/place/placed.odb tests/scan/chain_lengths.py
	mkdir -p $(@D)
	python3 tests/scan/chain_lengths.py $(BUILD)/place/scan_chains.rpt $(BUILD)/place/$(DESIGN).v $@ \
	    > $(CHECKS)/scan/chains.log

# $(1) netlist, $(2) run folder
define scan_shift
	$(call simulate,scan_shift_tb,$(1) $(SOURCE_DIR)/tests/scan/scan_shift_tb.sv -f $(CHECKS)/scan/chains.f,$(2))
	$(call verdict,$(2),scan shift)
endef

# The check must fail on a copy of the stitched netlist with one chain cut,
# and on one with two scan inputs swapped.
scan-shift-fails: $(CHECKS)/scan/chains.f
	for mode in cut swap; do \
	    python3 tests/scan/break_chain.py $$mode $(BUILD)/place/$(DESIGN).v $(CHECKS)/scan/$$mode.v; \
	    if cmp -s $(BUILD)/place/$(DESIGN).v $(CHECKS)/scan/$$mode.v; then echo "scan-shift-fails: $$mode changed nothing"; exit 1; fi; \
	done
	$(call scan_shift,$(CHECKS)/scan/cut.v,$(CHECKS)/scan/cut)
	$(call scan_shift,$(CHECKS)/scan/swap.v,$(CHECKS)/scan/swap)
	for mode in cut swap; do \
	    if $(call passed,$(CHECKS)/scan/$$mode); then \
	        echo "scan-shift-fails: the check passed the netlist with scan inputs $$mode"; exit 1; fi; \
	    grep -qE '^FAIL scan shift: [1-9][0-9]* of 8 chains broken' $(CHECKS)/scan/$$mode/verdict; \
	done
	echo "scan-shift-fails: the check failed on both broken netlists, as it must"

# ==============================================================================
# Four-state check
# ==============================================================================

# $(1) RTL files, $(2) run folder
define xcheck_run
	$(call simulate,xcheck_tb,$(1) $(SOURCE_DIR)/tests/xcheck/xcheck_tb.sv,$(2))
	$(call verdict,$(2),xcheck)
endef

# The check must fail on the RTL with the reset of axil_bvalid taken out, and
# must name that output.
XCHECK_MUTANT := $(CHECKS)/xcheck/mutant/pdv_regs.sv

xcheck-fails:
	test -n "$(filter rtl/pdv_regs.sv,$(RTL_FILES))"
	mkdir -p $(dir $(XCHECK_MUTANT))
	awk '!cut && /^ +axil_bvalid   <= 1.b0;/ { cut = 1; next } { print }' rtl/pdv_regs.sv > $(XCHECK_MUTANT)
	test "$$(diff rtl/pdv_regs.sv $(XCHECK_MUTANT) | grep -c '^<')" = 1
	$(call xcheck_run,$(patsubst rtl/pdv_regs.sv,$(XCHECK_MUTANT),$(RTL_FILES)),$(CHECKS)/xcheck/mutant/run)
	if $(call passed,$(CHECKS)/xcheck/mutant/run); then \
	    echo "xcheck-fails: the check passed the RTL without the reset of axil_bvalid"; exit 1; fi
	grep -qE '^FAIL xcheck: [1-9]' $(CHECKS)/xcheck/mutant/run/verdict
	grep -q '^unknown: axil_bvalid in' $(CHECKS)/xcheck/mutant/run/sim.log
	echo "xcheck-fails: the check failed and named axil_bvalid, as it must"

# ==============================================================================
# Clock controllers
# ==============================================================================

.PHONY: controller-sim-fails

# $(1) design sources, $(2) run folder
define controller_sim
	$(call simulate,controller_tb,$(1) $(SOURCE_DIR)/tests/controller/controller_tb.sv,$(2))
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

controller_mutant = $(patsubst $(CONTROLLER_RTL),$(CHECKS)/controller/$(1)/pdv_clock_controller.sv,$(RTL_FILES))

controller-sim-fails:
	test -n "$(filter $(CONTROLLER_RTL),$(RTL_FILES))"
	for mode in late switch; do \
	    mkdir -p $(CHECKS)/controller/$$mode; \
	    python3 tests/controller/mutate.py $$mode $(CONTROLLER_RTL) $(CHECKS)/controller/$$mode/pdv_clock_controller.sv; \
	done
	$(call controller_sim,$(call controller_mutant,late),$(CHECKS)/controller/late/run)
	$(call controller_sim,$(call controller_mutant,switch),$(CHECKS)/controller/switch/run)
	for mode in late switch; do \
	    if $(call passed,$(CHECKS)/controller/$$mode/run); then \
	        echo "controller-sim-fails: the check passed the controller with mutant $$mode"; exit 1; fi; \
	done
	grep -qE '^FAIL controller: [1-9][0-9]* failures, the first: capture 1: core root pulses at edges 12, expected 11' \
	    $(CHECKS)/controller/late/run/verdict
	grep -qE '^FAIL controller: [1-9][0-9]* failures, the first: capture 1: glitch, core root high for 0.000 ns' \
	    $(CHECKS)/controller/switch/run/verdict
	echo "controller-sim-fails: the check failed on both broken controllers, as it must"

# ==============================================================================
# Clock controllers with the routed delays
# ==============================================================================

.PHONY: controller-sim-timed controller-sim-timed-fails

# Each corner's folder holds a copy of the routed netlist, the SDF that the
# timer wrote from it and the leaves that it chose (Makefile, SDF rule).
TIMED_CORNERS := ss_100C_1v60 ff_n40C_1v95
TIMED_DIR     := $(CHECKS)/controller_timed

# The kit's cell models without FUNCTIONAL carry the specify paths that the
# SDF annotates. Timing checks only report, so a sampled edge near a data
# change keeps its value and the check report lists it. SDF values are
# rounded to the picosecond: truncated, a port wire of 0.4 ps at ff was left
# out of the annotation. -sdf_port_wires times the wires to the block's ports.
# $(1) corner folder, $(2) SDF, $(3) run folder, $(4) plusargs, $(5) testbench
# top, whose instance dut is the block, $(6) testbench sources, $(7) time
# limit in seconds
define simulate_timed_bench
	rm -rf $(3)
	mkdir -p $(3)
	status=0; start=$$SECONDS; \
	timeout $(7) poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps --top $(5) \
	    -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODEL) $(1)/$(DESIGN).v \
	    +incdir+$(1) $(6) $(4) \
	    -sdf_port_wires --sdf-round-to-precision -sdf max:$(5).dut=$(2) \
	    -tchk_report $(3)/timing_checks.rpt > $(3)/sim.log 2> $(3)/sim.err || status=$$?; \
	echo $$status > $(3)/status; \
	echo "compile and run: $$((SECONDS - start)) s" | tee $(3)/elapsed
endef

# The clock controllers' bench. $(1) corner folder, $(2) SDF, $(3) run
# folder, $(4) plusargs
simulate_timed = $(call simulate_timed_bench,$(1),$(2),$(3),$(4),controller_timed_tb,$(SOURCE_DIR)/tests/controller/controller_timed_tb.sv,$(SIM_TIMEOUT))

# A failed guard puts its own line at the head of the verdict and keeps the
# testbench's below it. $(1) run folder, $(2) message, $(3) name of the check
guard_failed_for = { echo "FAIL $(3): $(2)"; cat $(1)/verdict; } > $(1)/verdict.new; \
	mv $(1)/verdict.new $(1)/verdict; echo 1 > $(1)/status; head -n 1 $(1)/verdict

# $(1) run folder, $(2) message
guard_failed = $(call guard_failed_for,$(1),$(2),controller timed)

# Every cell, path, wire and check of the SDF must be annotated, as the
# simulator's summary line says. $(1) run folder, $(2) name of the check
define annotated_for
	@line=$$(grep '^\[sdf\]' $(1)/sim.err || true); echo "$$line" > $(1)/annotation; \
	complete() { [[ "$$line" =~ $$1 ]] && [ "$${BASH_REMATCH[1]}" = "$${BASH_REMATCH[2]}" ]; }; \
	if complete 'cells ([0-9]+)/([0-9]+) matched \(0 not found, 0 CELLTYPE mismatch\)' \
	    && complete 'IOPATH ([0-9]+) \(([0-9]+) applied\)' \
	    && complete 'INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied, 0 unresolved\)' \
	    && complete 'TIMINGCHECK ([0-9]+) \(([0-9]+) applied\)' \
	    && [[ "$$line" =~ 'skipped constructs 0;' && "$$line" =~ 'parse errors 0;' ]]; then \
	    echo "SDF annotated in full: $$(grep -oE '(cells [0-9/]+|IOPATH [0-9]+|INTERCONNECT/PORT [0-9]+|TIMINGCHECK [0-9]+) ' \
	        $(1)/annotation | head -4 | paste -sd ' ')"; \
	else $(call guard_failed_for,$(1),SDF not annotated in full: $${line:-no annotation line},$(2)); fi
endef

# The clock controllers' check. $(1) run folder
annotated = $(call annotated_for,$(1),controller timed)

# Every timing check must have a known cause, or it fails the run. A check at
# the controllers' own cells fails the run, except at the first stage of the
# scan_en synchronizers and before the bench starts watching, while the
# controllers' unreset flops still settle from the simulator's unknown start
# (revision B's run 63 gave one at the first ts_clk edge, 7.4 ns in). The
# causes that are allowed elsewhere are the start from unknown values before
# reset, the first stage of a synchronizer, which samples another clock's data
# as it comes, the release of a reset, which the tester makes at any time
# against the clock, at the removal and recovery checks of the two flops of a
# reset synchronizer, and the fast edges that still reach the domains at entry
# while the rise of scan_en settles at the scan cells (the state is lost at
# entry), and the first edges at exit, from the fall of test_mode to the
# release of the resets, while its fall settles (every domain is held in reset
# then, and a register without a reset is unknown after test mode until it is
# written). Each check's cause is written to timing_checks_causes.rpt. $(1) run
# folder
define controller_checks
	@if [ ! -f $(1)/timing_checks.rpt ]; then $(call guard_failed,$(1),no timing check report); exit 0; fi; \
	watch=$$(sed -n 's/^watching from \([0-9]*\) ps$$/\1/p' $(1)/sim.log); \
	entry=$$(sed -n 's/^entry edges from \([0-9]*\) ps to \([0-9]*\) ps$$/\1 \2/p' $(1)/sim.log); \
	exit_window=$$(sed -n 's/^exit edges from \([0-9]*\) ps to \([0-9]*\) ps$$/\1 \2/p' $(1)/sim.log); \
	if [ -z "$$watch" ] || [ -z "$$entry" ] || [ -z "$$exit_window" ]; then \
	    $(call guard_failed,$(1),no reset or entry or exit window in sim.log); exit 0; fi; \
	if [ "$$(head -n 1 $(1)/timing_checks.rpt)" != "$$(printf 't\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by')" ]; then \
	    $(call guard_failed,$(1),unknown header in the timing check report); exit 0; fi; \
	tail -n +2 $(1)/timing_checks.rpt | awk -F'\t' -v OFS='\t' -v watch=$$watch -v entry="$$entry" -v exit_window="$$exit_window" ' \
	    BEGIN { split(entry, window, " "); split(exit_window, leaving, " ") } \
	    NF != 8 || $$1 !~ /^[0-9]+$$/ || $$5 !~ /^[0-9]+$$/ || $$6 !~ /^[0-9]+$$/ { print "unparsed", $$0; next } \
	    { first = $$5 < $$6 ? $$5 : $$6; last = $$5 < $$6 ? $$6 : $$5 } \
	    $$1 < watch { print "start", $$0; next } \
	    $$2 ~ /\.u_clk_(core|ts|axi)\./ && $$2 !~ /u_scan_en_sync\.stage1/ { print "controller", $$0; next } \
	    $$2 ~ /_sync\.stage1\$$/ { print "synchronizer", $$0; next } \
	    $$2 ~ /\.u_rst_(core|ts|axi)\.release_stage\[[01]\]/ && $$4 ~ /(removal|recovery)/ { print "reset_release", $$0; next } \
	    first >= window[1] && last <= window[2] { print "entry", $$0; next } \
	    first >= leaving[1] && last <= leaving[2] { print "exit", $$0; next } \
	    { print "unknown", $$0 }' > $(1)/timing_checks_causes.rpt; \
	count() { awk -F'\t' -v cause="$$1" '$$1 == cause' $(1)/timing_checks_causes.rpt | wc -l; }; \
	awk -F'\t' '$$1 == "controller"' $(1)/timing_checks_causes.rpt | cut -f2- > $(1)/controller_checks.rpt; \
	awk -F'\t' '$$1 == "unknown" || $$1 == "unparsed"' $(1)/timing_checks_causes.rpt > $(1)/unknown_checks.rpt; \
	echo "timing checks: $$(wc -l < $(1)/timing_checks_causes.rpt) violations, $$(count start) before reset," \
	    "$$(count synchronizer) at first synchronizer stages, $$(count reset_release) at reset release," \
	    "$$(count entry) at entry, $$(count exit) at exit," \
	    "$$(count controller) at the controllers' cells, $$(wc -l < $(1)/unknown_checks.rpt) without a known cause"; \
	if [ -s $(1)/controller_checks.rpt ]; then \
	    $(call guard_failed,$(1),timing checks at the controllers: $$(cut -f2,4 $(1)/controller_checks.rpt | head -2 | paste -sd ' ')); \
	elif [ -s $(1)/unknown_checks.rpt ]; then \
	    $(call guard_failed,$(1),timing checks without a known cause: $$(cut -f3,5,6 $(1)/unknown_checks.rpt | head -2 | paste -sd ' ')); fi
endef

timed_passed = test "$$(cat $(1)/status)" = 0 && [[ "$$(head -n 1 $(1)/verdict)" == PASS* ]]

# $(1) corner, $(2) SDF, $(3) run folder, $(4) plusargs
define controller_sim_timed
	$(call simulate_timed,$(TIMED_DIR)/$(1),$(2),$(3),$(4))
	$(call verdict,$(3),controller timed)
	$(call annotated,$(3))
	$(call controller_checks,$(3))
endef

controller-sim-timed: $(foreach corner,$(TIMED_CORNERS),$(TIMED_DIR)/$(corner)/$(DESIGN).sdf)
	$(call controller_sim_timed,ss_100C_1v60,$(TIMED_DIR)/ss_100C_1v60/$(DESIGN).sdf,$(TIMED_DIR)/ss_100C_1v60/run)
	$(call controller_sim_timed,ff_n40C_1v95,$(TIMED_DIR)/ff_n40C_1v95/$(DESIGN).sdf,$(TIMED_DIR)/ff_n40C_1v95/run)
	@failed=0; for corner in $(TIMED_CORNERS); do \
	    echo "$$corner: $$(head -n 1 $(TIMED_DIR)/$$corner/run/verdict)"; \
	    $(call timed_passed,$(TIMED_DIR)/$$corner/run) || failed=1; \
	done; test $$failed = 0

# The check must fail at ss on each bad input and name it first: test_mode,
# the axi mux select, moved while axi_clk is high; the core mux select 40 ns
# late, inside a launch pulse; a setup limit of 12 ns at a register of the
# core controller, and of 12.7 ns at a core register outside the controllers;
# an SDF cell that the netlist lacks. The short axi pulse and the lost cell
# are looked for among the verdict's first lines, since what they do also
# breaks timing checks (of the axi registers and of the core reset
# synchronizer), whose guard line can come first.
TIMED_FAILS := $(TIMED_DIR)/fails
TIMED_SS    := $(TIMED_DIR)/ss_100C_1v60/$(DESIGN).sdf

controller-sim-timed-fails: $(TIMED_SS)
	rm -rf $(TIMED_FAILS)
	mkdir -p $(TIMED_FAILS)
	for mode in slow_select tight_setup tight_outside lost_cell; do \
	    python3 tests/controller/bad_sdf.py $$mode $(TIMED_SS) $(TIMED_FAILS)/$$mode.sdf || exit 1; \
	done
	$(call controller_sim_timed,ss_100C_1v60,$(TIMED_SS),$(TIMED_FAILS)/axi_high,+mode_edge_in_axi_high)
	$(call controller_sim_timed,ss_100C_1v60,$(TIMED_FAILS)/slow_select.sdf,$(TIMED_FAILS)/slow_select)
	$(call controller_sim_timed,ss_100C_1v60,$(TIMED_FAILS)/tight_setup.sdf,$(TIMED_FAILS)/tight_setup)
	$(call controller_sim_timed,ss_100C_1v60,$(TIMED_FAILS)/tight_outside.sdf,$(TIMED_FAILS)/tight_outside)
	$(call controller_sim_timed,ss_100C_1v60,$(TIMED_FAILS)/lost_cell.sdf,$(TIMED_FAILS)/lost_cell)
	for mode in axi_high slow_select tight_setup tight_outside lost_cell; do \
	    if $(call timed_passed,$(TIMED_FAILS)/$$mode); then \
	        echo "controller-sim-timed-fails: the check passed the bad input $$mode"; exit 1; fi; \
	done
	grep -qE '^FAIL controller timed: [1-9][0-9]* failures, the first: entry: short pulse, axi root high for' \
	    $(TIMED_FAILS)/axi_high/verdict
	head -n 1 $(TIMED_FAILS)/slow_select/verdict \
	    | grep -qE '^FAIL controller timed: [1-9][0-9]* failures, the first: capture [0-9]+: short pulse, core root high for'
	head -n 1 $(TIMED_FAILS)/tight_setup/verdict \
	    | grep -qE '^FAIL controller timed: timing checks at the controllers: \S*u_clk_core\.gate_enable_q\S*\s+\$$setup'
	head -n 1 $(TIMED_FAILS)/tight_outside/verdict \
	    | grep -qE '^FAIL controller timed: timing checks without a known cause: \S*u_timebase\.g_tick_sync\[0\]\.u_sync\.q\S*\s+\$$setup'
	grep -qE '^FAIL controller timed: SDF not annotated in full: .*cells [0-9]+/[0-9]+ matched \(1 not found' \
	    $(TIMED_FAILS)/lost_cell/verdict
	echo "controller-sim-timed-fails: the check failed on every bad input, as it must"
