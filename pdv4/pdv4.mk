# ------------------------------------------------------------------------------
# pdv4.mk : the four-flow derivative inkster_pdv4
# ------------------------------------------------------------------------------
#
# inkster_pdv4 is the block as handed off (release 2.0's RTL with ECO 2's
# patch) at FLOWS = 4, laid out in an outline of its own. Its sources are
# built from the ECO's patched copy by pdv4/derive.py; every stage and check
# of the block runs on it in a make of its own, with its folders, its
# sign-off configuration and the per-block settings in pdv4/settings.

PDV4        := build/pdv4
PDV4_SRC    := $(PDV4)/src
PDV4_DESIGN := inkster_pdv4
PDV4_FLOW   := $(PDV4)/flow

.PHONY: pdv4-source

pdv4-source: $(PDV4_SRC)/design.json

$(PDV4_SRC)/inputs.sha256: FORCE $(ECO_SRC)/design.json
	$(call stamp,pdv4/derive.py pdv4/tb.patch $(ECO_SRC)/design.json $(shell find $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) -type f | sort))

$(PDV4_SRC)/design.json: $(PDV4_SRC)/inputs.sha256
	python3 pdv4/derive.py $(ECO_SRC) $(PDV4_SRC) > $@.new
	mv $@.new $@

PDV4_MAKE = $(MAKE) --no-print-directory THREADS=$(PDV4_THREADS) DESIGN=$(PDV4_DESIGN) BUILD=$(PDV4_FLOW) CHECKS=$(PDV4) \
            SIGNOFF_CONFIG=signoff/$(PDV4_DESIGN).toml DESIGN_JSON=$(PDV4_SRC)/design.json \
            FLOW_BLOCK_SETTINGS=pdv4/settings SOURCE_DIR=$(PDV4_SRC)

# Any stage or check of the block, on the derivative: make pdv4-STAGE
pdv4-%: $(PDV4_SRC)/design.json
	$(PDV4_MAKE) $*

# The derivative's layout runs at a thread count of its own, so that it can
# run beside the block's, and its results repeat at that count
PDV4_THREADS := 6

# ==============================================================================
# Sign-off and CI steps
# ==============================================================================

# The derivative's layout to GDS, its hand-off views, sign-off and the
# project's checks on its layout
PDV4_CHECKS := handoff signoff-full clock-report clock-budget sram-timing scan-shift-final xcheck controller-sim \
               controller-sim-final controller-sim-timed proof check-floorplan-final check-floorplan-subtree-fails \
               gray-skew-final gate-timing \
               handoff-sdc-compare handoff-sdc-compare-corners wrap-sim wrap-sim-final spare-reach clock-power-levels
PDV4_SIGNOFF_STEPS := $(addprefix pdv4-,$(PDV4_CHECKS))

# Lock, design, bench, coverage and mutants of the derivative, and its
# synthesis; make signoff rebuilds its placement and layout
PDV4_CI_STEPS := pdv4-bench pdv4-synth

# Released layouts rebuilt by this checkout: release 2.0's and ECO 2's routed
# DEFs against the hashes of runs 31 and 33
.PHONY: release-defs-equal

release-defs-equal: $(BUILD)/final/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).def
	sha256sum --check runs/routed_defs.sha256

# The floorplan check traces a register's clock back through buffers and
# gates, so a synchronizer's first stage behind a gate's leaf buffer, two
# buffers below the gate, must fail it on the routed layout
.PHONY: check-floorplan-subtree-fails

SUBTREE_CHECKS := $(CHECKS)/check_subtree

check-floorplan-subtree-fails: $(BUILD)/final/$(DESIGN).def
	mkdir -p $(SUBTREE_CHECKS)
	leaf=$$(grep -m 1 -oE '^ *- core_gate_leaf_[0-9]+_0_clock ' $< | awk '{print $$2}'); test -n "$$leaf"; \
	sed -E "/^NETS/,/^END NETS/ { s/ \( u_timebase\.g_tick_sync\\\\\[0\\\\\]\.u_sync\.stage1\\\$$_DFF_P_ CLK \)//; s/^( *- $$leaf )/\1( u_timebase.g_tick_sync\\\\[0\\\\].u_sync.stage1\$$_DFF_P_ CLK ) / }" \
	    $< > $(SUBTREE_CHECKS)/sync_behind_leaf.def; \
	grep -qE "^ *- $$leaf \( u_timebase\.g_tick_sync\\\\\[0\\\\\]\.u_sync\.stage1\\\$$_DFF_P_ CLK \)" $(SUBTREE_CHECKS)/sync_behind_leaf.def
	test $$(grep -cF '( u_timebase.g_tick_sync\[0\].u_sync.stage1$$_DFF_P_ CLK )' $(SUBTREE_CHECKS)/sync_behind_leaf.def) -eq 1
	if $(call CHECK_FLOORPLAN,$(SUBTREE_CHECKS)/sync_behind_leaf.def,$(SUBTREE_CHECKS)/sync_behind_leaf.rpt) \
	    > $(SUBTREE_CHECKS)/sync_behind_leaf.log; then \
	    echo "check-floorplan-subtree-fails: the check passed a synchronizer behind a gate's leaf buffer"; exit 1; fi
	grep -E '^FAIL +clock_gates/ungated_flops ' $(SUBTREE_CHECKS)/sync_behind_leaf.rpt | grep -qF 'u_timebase.g_tick_sync[0].u_sync.stage1'
	echo "check-floorplan-subtree-fails: the check failed as it must:"
	grep -E '^FAIL' $(SUBTREE_CHECKS)/sync_behind_leaf.rpt
