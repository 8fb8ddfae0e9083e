# ------------------------------------------------------------------------------
# pdv4.mk : the four-flow derivative inkster_pdv4
# ------------------------------------------------------------------------------
#
# inkster_pdv4 is the block at FLOWS = 4. pdv4/derive.py builds its sources
# from the block's copy under build/src, and revision B's take them with DONE
# added (pdv4b.mk).

PDV4        := build/pdv4
PDV4_SRC    := $(PDV4)/src
PDV4_DESIGN := inkster_pdv4

.PHONY: pdv4-source

pdv4-source: $(PDV4_SRC)/design.json

$(PDV4_SRC)/inputs.sha256: FORCE $(BLOCK_SRC)/design.json
	$(call stamp,pdv4/derive.py pdv4/tb.patch $(BLOCK_SRC)/design.json $(shell find $(addprefix $(BLOCK_SRC)/,$(BLOCK_COPIED)) -type f 2> /dev/null | sort))

$(PDV4_SRC)/design.json: $(PDV4_SRC)/inputs.sha256
	python3 pdv4/derive.py $(BLOCK_SRC) $(PDV4_SRC) > $@.new
	mv $@.new $@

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
