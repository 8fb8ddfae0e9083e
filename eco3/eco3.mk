# ------------------------------------------------------------------------------
# eco3.mk : ECO 3, DONE in metal on the derivative's layout
# ------------------------------------------------------------------------------
#
# The derivative's sources, layout and checks stay as release 3.0 builds them.
# The ECO's changes are patches in eco3/, applied by eco3/derive.py to a copy
# of the derivative's sources under build/eco3/src.

ECO3         := build/eco3
ECO3_SRC     := $(ECO3)/src
ECO3_PATCHES := $(sort $(wildcard eco3/*.patch))

.PHONY: eco3-source

eco3-source: $(ECO3_SRC)/design.json

$(ECO3_SRC)/inputs.sha256: FORCE $(PDV4_SRC)/design.json
	$(call stamp,$(ECO3_PATCHES) eco3/derive.py $(PDV4_SRC)/design.json $(shell find $(addprefix $(PDV4_SRC)/,$(ECO_COPIED)) -type f | sort))

$(ECO3_SRC)/design.json: $(ECO3_SRC)/inputs.sha256
	python3 eco3/derive.py $(PDV4_SRC) $(ECO3_SRC) > $@.new
	mv $@.new $@

ECO3_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_SRC)/design.json"))["files"]))' 2>/dev/null)
PDV4_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PDV4_SRC)/design.json"))["files"]))' 2>/dev/null)

# ==============================================================================
# The change's own runs
# ==============================================================================

# The bench's DONE run on release 3.0's derivative must fail, DONE reading 0:
# the reason for the change. The same run passes on the patched RTL.
ECO3_BENCH_FILES = $(ECO3_SRC)/model/pdv_model_pkg.sv $(ECO3_SRC)/tb/pdv_frame_pkg.sv $(ECO3_SRC)/tb/inkster_pdv_tb.sv

.PHONY: done done-release

done: $(ECO3_SRC)/design.json
	$(call simulate,inkster_pdv_tb,$(ECO3_BENCH_FILES) $(ECO3_RTL_FILES) +test=done,$(ECO3)/done/patched)
	tail -n 3 $(ECO3)/done/patched/sim.log
	$(call bench_passed,$(ECO3)/done/patched)

done-release: $(ECO3_SRC)/design.json
	$(call simulate,inkster_pdv_tb,$(ECO3_BENCH_FILES) $(PDV4_RTL_FILES) +test=done,$(ECO3)/done/release)
	tail -n 1 $(ECO3)/done/release/sim.log
	if $(call bench_passed,$(ECO3)/done/release); then \
	    echo "done-release: the DONE run passed on release 3.0's derivative"; exit 1; fi
	tail -n 1 $(ECO3)/done/release/sim.log | grep -q '^BENCH FAIL'
	echo "done-release: the run failed on release 3.0's derivative, as it must:"
	grep -m 3 '^ERROR.*DONE' $(ECO3)/done/release/sim.log

# ==============================================================================
# Synthesis of the patched RTL
# ==============================================================================

# With the derivative's script and settings; its netlist is the reference of
# the ECO's equivalence check
ECO3_REF      := $(ECO3)/ref
ECO3_REF_MAKE  = $(MAKE) --no-print-directory THREADS=$(PDV4_THREADS) DESIGN=$(PDV4_DESIGN) BUILD=$(ECO3_REF) \
                 CHECKS=$(ECO3_REF) DESIGN_JSON=$(ECO3_SRC)/design.json FLOW_BLOCK_SETTINGS=pdv4/settings \
                 SOURCE_DIR=$(ECO3_SRC)

.PHONY: eco3-synth

eco3-synth: $(ECO3_SRC)/design.json
	$(ECO3_REF_MAKE) synth

# ==============================================================================
# Layout
# ==============================================================================

# The ECO on the derivative's routed database (run 39): the patch on spare
# cells, routing of the touched nets alone on met1 to met3 in a session of
# its own, the routed nets spliced into the patched DEF, then the checks,
# the database for the hand-off views, parasitics and GDS. The rules run in
# the derivative's make, whose BUILD holds run 39's layout.
ECO3_FLOW  := $(ECO3)/flow
ECO3_FINAL := $(ECO3_FLOW)/final

.PHONY: eco3-layout eco3-gds

eco3-layout eco3-gds: $(PDV4_SRC)/design.json
	$(PDV4_MAKE) $@-derivative

ifeq ($(abspath $(BUILD)),$(abspath $(PDV4_FLOW)))

ECO3_SCRIPTS := flow/eco3.tcl flow/eco2_route.tcl flow/eco2_finish.tcl scripts/def_splice.py scripts/def_pin_order.py scripts/route_detours.py \
                flow/settings pdv4/settings flow/setup.tcl flow/extract.tcl

.PHONY: eco3-layout-derivative eco3-gds-derivative

eco3-layout-derivative: $(ECO3_FINAL)/$(DESIGN).def

$(ECO3_FINAL)/inputs.sha256: FORCE $(BUILD)/final/$(DESIGN).def
	$(call stamp,$(BUILD)/final/$(DESIGN).odb $(SDC_FILES) $(SDC_INCLUDES) $(ECO3_SCRIPTS),$(TOOL_VERSIONS) $(ECO_LAYERS))

# The patch and the routing of the touched nets, with the nets of
# $(@D)/room_held.txt keeping their wires
define eco3_patch_and_route
	ECO3_ROOM_HELD=$(@D)/room_held.txt FLOW_DB=$(BUILD)/final/$(DESIGN).odb FLOW_SDC="$(SDC_FILES)" FLOW_OUT=$(@D) \
	    $(call layout,flow/eco3.tcl,$(@D)/eco3.log)
	ECO_LABEL=eco3 ECO_ALLOW_CONGESTION=1 ECO_DEF=$(@D)/patched.def ECO_TOUCHED=$(@D)/touched_nets.txt ECO_LAYERS=$(ECO_LAYERS) FLOW_OUT=$(@D) \
	    $(call layout,flow/eco2_route.tcl,$(@D)/eco3_route.log)
	test -f $(@D)/drc.rpt && test ! -s $(@D)/drc.rpt
	python3 scripts/def_splice.py $(@D)/patched.def $(@D)/routed.def $(@D)/touched_nets.txt $(@D)/spliced.def
endef

# Nets routed again for room that a pass took far round the groups keep
# their wires in the next
define eco3_hold_detours
	python3 scripts/route_detours.py $(BUILD)/final/$(DESIGN).def $(@D)/spliced.def $(@D)/room_nets.txt > $(@D)/room_held.new
	cat $(@D)/room_held.new >> $(@D)/room_held.txt
	echo "eco3: $$(wc -l < $(@D)/room_held.new) more nets routed again for room went far round, and keep their wires"
	rm $(@D)/spliced.def $(@D)/room_held.new
endef

# The ECO runs three times, each pass holding the detours of the ones before.
$(ECO3_FINAL)/$(DESIGN).def: $(ECO3_FINAL)/inputs.sha256
	rm -f $(@D)/$(DESIGN).gds $(@D)/*.spef $(@D)/spliced.def $(@D)/room_held.txt
	touch $(@D)/room_held.txt
	$(eco3_patch_and_route)
	$(eco3_hold_detours)
	$(eco3_patch_and_route)
	$(eco3_hold_detours)
	$(eco3_patch_and_route)
	python3 scripts/def_pin_order.py $(@D)/spliced.def $(@D)/pin_order.txt $(@D)/database.def
	ECO_LABEL=eco3 ECO_DEF=$(@D)/database.def FLOW_OUT=$(@D) \
	    $(call layout,flow/eco2_finish.tcl,$(@D)/eco3_finish.log)
	grep -q '^eco3: 0 antenna faults' $(@D)/eco3_finish.log
	for corner in ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80; do \
	    FLOW_DEF=$(@D)/spliced.def FLOW_CORNER=$$corner FLOW_SPEF=$(@D)/$$corner.spef \
	        openroad -no_splash -exit flow/extract.tcl > $(@D)/extract_$$corner.log 2>&1 & \
	done; wait
	test -s $(@D)/ss_100C_1v60.spef && test -s $(@D)/ff_n40C_1v95.spef && test -s $(@D)/tt_025C_1v80.spef
	! grep -E '^(\[ERROR|Error)' $(@D)/extract_*.log
	grep '^eco3:' $(@D)/eco3.log $(@D)/eco3_route.log $(@D)/eco3_finish.log
	cat $(@D)/spares_used.rpt
	mv $(@D)/spliced.def $@

eco3-gds-derivative: $(ECO3_FINAL)/$(DESIGN).gds

$(ECO3_FINAL)/$(DESIGN).gds: $(ECO3_FINAL)/$(DESIGN).def scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd def_file=$< -rd out=$@ -rd top=$(DESIGN) \
	    -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    -rd lefs="$(CELL_LEFS) $(abspath $(SRAM_LEF))" -rd gds="$(CELL_GDS) $(SRAM_GDS)" > $(@D)/gds_merge.log
	tail -2 $(@D)/gds_merge.log
endif

include eco3/checks.mk

# ==============================================================================
# Reports for the run record
# ==============================================================================

# Worst slew at ss of every net that the ECO routes, and the table of used
# spares with the routed length and slew of each one's output net
.PHONY: eco3-net-slews

eco3-net-slews: eco3-gds
	mkdir -p $(ECO3)/check
	FLOW_BLOCK_SETTINGS=pdv4/settings SLEW_DEF=$(ECO3_FINAL)/$(PDV4_DESIGN).def SLEW_SPEF=$(ECO3_FINAL)/ss_100C_1v60.spef \
	    SLEW_NETS=$(ECO3_FINAL)/touched_nets.txt SLEW_REPORT=$(ECO3)/check/net_slews.rpt \
	    openroad -no_splash -exit scripts/net_slews.tcl > $(ECO3)/check/net_slews.log
	python3 scripts/eco_spare_table.py $(ECO3_FINAL)/spares_used.rpt $(ECO3_FINAL)/$(PDV4_DESIGN).def \
	    $(ECO3)/check/net_slews.rpt > $(ECO3)/check/spare_table.rst
	tail -n 1 $(ECO3)/check/net_slews.rpt

# Spares left after the ECO by region and kind, and the count of those left
# with an input off a tie net
.PHONY: eco3-spares-left

eco3-spares-left: eco3-gds
	mkdir -p $(ECO3)/check
	python3 scripts/eco_spares_left.py $(ECO3_FINAL)/$(PDV4_DESIGN).def $(ECO3_FINAL)/spares_used.rpt \
	    > $(ECO3)/check/spares_left.rst
	tail -n 1 $(ECO3)/check/spares_left.rst

# ==============================================================================
# Released layouts rebuilt by this checkout
# ==============================================================================

# Release 3.0's and ECO 3's routed DEFs against the hashes of runs 39 and 45
.PHONY: derivative-defs-equal

derivative-defs-equal:
	test -s $(PDV4_FLOW)/final/$(PDV4_DESIGN).def && test -s $(ECO3_FINAL)/$(PDV4_DESIGN).def
	sha256sum --check runs/derivative_defs.sha256
