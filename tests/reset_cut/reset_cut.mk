# ------------------------------------------------------------------------------
# reset_cut.mk : resets asserted against transfers, with the routed delays
# ------------------------------------------------------------------------------
#
# The bench asserts each reset at instants swept across the edge that loads a
# register write, a ToD write, a profile write, a register read's completion
# and a ToD read. It runs on each corner's copy of the routed netlist and its
# SDF, the same that the clock controllers' timed check reads.

RESET_CUT         = $(CHECKS)/reset_cut
RESET_CUT_BENCH   = $(SOURCE_DIR)/tests/reset_cut/reset_cut_tb.sv
RESET_CUT_SS      = $(TIMED_DIR)/ss_100C_1v60
RESET_CUT_FAILS   = $(RESET_CUT)/fails
RESET_CUT_CORNERS = $(foreach corner,$(TIMED_CORNERS),$(TIMED_DIR)/$(corner)/$(DESIGN).sdf)

# Register whose data input the bad input takes through an AND with the
# output of the ts reset's first release stage, which the pin clears at once
RESET_CUT_REGISTER := u_tod.reg_rdata[0]
RESET_CUT_RESET    := u_rst_ts.release_stage[1]

.PHONY: reset-cut reset-cut-fails

# Domain crossings of the netlist, the run, its verdict, the annotation
# guard and the causes of its timing checks. $(1) folder of the netlist and
# its SDF, $(2) output folder, $(3) plusargs
define reset_cut
	mkdir -p $(2)/points
	python3 tests/reset_cut/transfer_registers.py $(1)/$(DESIGN).v $(SLOW_LIB) $(2)/points/registers.tsv \
	    $(2)/points/transfer_points.vh
	$(call simulate_timed_bench,$(1),$(1)/$(DESIGN).sdf,$(2)/run,+incdir+$(2)/points $(3),reset_cut_tb,$(RESET_CUT_BENCH),$(SIM_TIMEOUT))
	$(call verdict,$(2)/run,reset cut)
	$(call annotated_for,$(2)/run,reset cut)
	$(call reset_cut_checks,$(2))
endef

# $(1) output folder
define reset_cut_checks
	@status=0; python3 tests/reset_cut/timing_checks.py $(1)/run $(1)/points/registers.tsv > $(1)/run/causes.log \
	    || status=$$?; \
	grep -v '^guard: ' $(1)/run/causes.log || true; \
	if [ $$status != 0 ]; then \
	    message=$$(sed -n 's/^guard: //p' $(1)/run/causes.log); \
	    $(call guard_failed_for,$(1)/run,$${message:-the timing check causes did not run (exit status $$status)},reset cut); fi
endef

reset_cut_passed = test "$$(cat $(1)/run/status)" = 0 && [[ "$$(head -n 1 $(1)/run/verdict)" == PASS* ]]

reset-cut: $(RESET_CUT_CORNERS)
	$(call reset_cut,$(TIMED_DIR)/ss_100C_1v60,$(RESET_CUT)/ss_100C_1v60)
	$(call reset_cut,$(TIMED_DIR)/ff_n40C_1v95,$(RESET_CUT)/ff_n40C_1v95)
	@failed=0; for corner in $(TIMED_CORNERS); do \
	    echo "$$corner: $$(head -n 1 $(RESET_CUT)/$$corner/run/verdict)"; \
	    $(call reset_cut_passed,$(RESET_CUT)/$$corner) || failed=1; \
	done; test $$failed = 0

# The check must fail at ss on three bad inputs. The first is a copy of the
# routed netlist in which the data input of one ToD read register passes
# through an AND with the ts reset's release stage, which is the structure
# of the fault that the check exists for; its SDF is the corner's with the
# one wire to that input ending at the AND's input instead, so that every
# entry still applies. The timing checks must name the register. The second
# widens the bench's SRAM window to 12 ns of setup, and the first failure
# must be a macro's pin. The third is the clock controllers' bad SDF with a
# setup limit of 12.7 ns at the second stage of a tick synchronizer, a core
# register that feeds no other domain, run with axi resets only, and that
# register must be among the checks without a known cause.
reset-cut-fails: $(RESET_CUT_SS)/$(DESIGN).sdf
	rm -rf $(RESET_CUT_FAILS)
	mkdir -p $(RESET_CUT_FAILS)/cut/corner $(RESET_CUT_FAILS)/outside/corner
	python3 tests/reset_cut/cut_register.py $(RESET_CUT_SS)/$(DESIGN).v $(RESET_CUT_SS)/$(DESIGN).sdf \
	    '$(RESET_CUT_REGISTER)' '$(RESET_CUT_RESET)' $(RESET_CUT_FAILS)/cut/corner/$(DESIGN).v \
	    $(RESET_CUT_FAILS)/cut/corner/$(DESIGN).sdf
	cp $(RESET_CUT_SS)/$(DESIGN).v $(RESET_CUT_FAILS)/outside/corner/
	python3 tests/controller/bad_sdf.py tight_outside $(RESET_CUT_SS)/$(DESIGN).sdf $(RESET_CUT_FAILS)/outside/corner/$(DESIGN).sdf
	$(call reset_cut,$(RESET_CUT_FAILS)/cut/corner,$(RESET_CUT_FAILS)/cut,+case=ts_tod)
	$(call reset_cut,$(RESET_CUT_SS),$(RESET_CUT_FAILS)/window,+case=core_profile +sram_setup_ns=12)
	$(call reset_cut,$(RESET_CUT_FAILS)/outside/corner,$(RESET_CUT_FAILS)/outside,+case=axi_write)
	for mode in cut window outside; do \
	    if $(call reset_cut_passed,$(RESET_CUT_FAILS)/$$mode); then \
	        echo "reset-cut-fails: the check passed the bad input $$mode"; exit 1; fi; \
	    if grep -q 'SDF not annotated in full' $(RESET_CUT_FAILS)/$$mode/run/verdict; then \
	        echo "reset-cut-fails: the SDF of the bad input $$mode was not annotated in full"; exit 1; fi; \
	done
	head -n 1 $(RESET_CUT_FAILS)/cut/run/verdict | grep -qE '^FAIL reset cut: timing checks at transfer registers: '
	grep -qF '$(RESET_CUT_REGISTER)$$' $(RESET_CUT_FAILS)/cut/run/transfer_checks.rpt
	grep -qE '^FAIL reset cut: [1-9][0-9]* failures in [0-9]+ trials, the first: u_\S+\.u_macro: \w+ changed [0-9.]+ ns before the clk[01] edge' \
	    $(RESET_CUT_FAILS)/window/run/verdict
	head -n 1 $(RESET_CUT_FAILS)/outside/run/verdict | grep -qE '^FAIL reset cut: timing checks (at transfer registers|without a known cause): '
	grep -qF 'u_timebase.g_tick_sync[0].u_sync.q$$' $(RESET_CUT_FAILS)/outside/run/unknown_checks.rpt
	echo "reset-cut-fails: the check failed on all three bad inputs, as it must"
