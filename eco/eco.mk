# ------------------------------------------------------------------------------
# eco.mk : ECO 2, sequence-once mode in metal only on release 2.0's layout
# ------------------------------------------------------------------------------
#
# The RTL, model and testbench of release 2.0 stay as they are. The ECO's
# changes are patches, applied here to a copy under build/eco/src, which is
# synthesized for equivalence and whose change flow/eco2.tcl makes on release
# 2.0's routed database with spare cells alone.

ECO         := build/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := rtl model tb tests
ECO_RUNS    := +test=delay:+then=once

.PHONY: eco-source eco-synth

# Patched copy of the sources and its design description
eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ECO_PATCHES) eco/design_copy.py $(DESIGN_JSON) $(shell find $(ECO_COPIED) -type f | sort),$(ECO_RUNS))

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha256
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED))
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; done
	python3 eco/design_copy.py $(DESIGN_JSON) $(ECO_SRC) $(ECO_RUNS) > $@

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# Synthesis of the patched RTL, with the script and settings of release 2.0.
# Its netlist is the reference of the ECO's equivalence check.
eco-synth: $(ECO)/synth/$(DESIGN).v

$(ECO)/synth/inputs.sha256: FORCE $(ECO_SRC)/design.json $(SRAM_LEF) $(SRAM_LIB)
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILES) $(SDC_INCLUDES) tools/synth.tcl flow/settings $(SRAM_LEF) $(SRAM_LIB) $(SLOW_LIB) $(CELL_LEFS),$(TOOL_VERSIONS))

$(ECO)/synth/$(DESIGN).v: $(ECO)/synth/inputs.sha256
	rm -rf $(@D)/stages
	printf '%s\n' $(ECO_RTL_FILES) > $(@D)/files.txt
	$(call synthesize,$(@D)/files.txt,$(SDC_FILES),$(@D))
	$(call synthesis_finished,$(@D))
# ==============================================================================
# Layout
# ==============================================================================

# The ECO on release 2.0's routed database: the patch on spare cells, routing
# of the touched nets alone on the ECO's layers in a session of its own, the
# routed nets spliced into the patched DEF, then the checks, the database for
# the hand-off views (read from the DEF with release 2.0's order of pins),
# parasitics and GDS.
ECO_FLOW   := $(ECO)/flow
ECO_FINAL  := $(ECO_FLOW)/final

# New wiring stays on met1 to met3, so that via3 and the layers above it keep
# release 2.0's masks.
ECO_LAYERS := met1-met3

.PHONY: eco-layout eco-gds

eco-layout: $(ECO_FINAL)/$(DESIGN).def

# In the makes of the checks below, BUILD is the ECO's folder and release
# 2.0's rules of the final stage name the same files: these rules are then
# left out.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_FLOW)))

ECO_SCRIPTS := flow/eco2.tcl flow/eco2_route.tcl flow/eco2_finish.tcl scripts/def_splice.py scripts/def_pin_order.py flow/settings \
               flow/setup.tcl flow/extract.tcl

$(ECO_FINAL)/inputs.sha256: FORCE $(BUILD)/final/$(DESIGN).def
	$(call stamp,$(BUILD)/final/$(DESIGN).odb $(SDC_FILES) $(SDC_INCLUDES) $(ECO_SCRIPTS),$(TOOL_VERSIONS) $(ECO_LAYERS))

$(ECO_FINAL)/$(DESIGN).def: $(ECO_FINAL)/inputs.sha256
	rm -f $(@D)/$(DESIGN).gds $(@D)/*.spef $(@D)/spliced.def
	FLOW_DB=$(BUILD)/final/$(DESIGN).odb FLOW_SDC="$(SDC_FILES)" FLOW_OUT=$(@D) \
	    $(call layout,flow/eco2.tcl,$(@D)/eco2.log)
	ECO_DEF=$(@D)/patched.def ECO_TOUCHED=$(@D)/touched_nets.txt ECO_LAYERS=$(ECO_LAYERS) FLOW_OUT=$(@D) \
	    $(call layout,flow/eco2_route.tcl,$(@D)/eco2_route.log)
	test -f $(@D)/drc.rpt && test ! -s $(@D)/drc.rpt
	python3 scripts/def_splice.py $(@D)/patched.def $(@D)/routed.def $(@D)/touched_nets.txt $(@D)/spliced.def
	python3 scripts/def_pin_order.py $(@D)/spliced.def $(@D)/pin_order.txt $(@D)/database.def
	ECO_DEF=$(@D)/database.def FLOW_OUT=$(@D) \
	    $(call layout,flow/eco2_finish.tcl,$(@D)/eco2_finish.log)
	grep -q '^eco2: 0 antenna faults' $(@D)/eco2_finish.log
	for corner in ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80; do \
	    FLOW_DEF=$(@D)/spliced.def FLOW_CORNER=$$corner FLOW_SPEF=$(@D)/$$corner.spef \
	        openroad -no_splash -exit flow/extract.tcl > $(@D)/extract_$$corner.log 2>&1 & \
	done; wait
	test -s $(@D)/ss_100C_1v60.spef && test -s $(@D)/ff_n40C_1v95.spef && test -s $(@D)/tt_025C_1v80.spef
	! grep -E '^(\[ERROR|Error)' $(@D)/extract_*.log
	grep '^eco2:' $(@D)/eco2.log $(@D)/eco2_route.log $(@D)/eco2_finish.log
	cat $(@D)/spares_used.rpt
	mv $(@D)/spliced.def $@

eco-gds: $(ECO_FINAL)/$(DESIGN).gds

$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/$(DESIGN).def scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd def_file=$< -rd out=$@ -rd top=$(DESIGN) \
	    -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    -rd lefs="$(CELL_LEFS) $(abspath $(SRAM_LEF))" -rd gds="$(CELL_GDS) $(SRAM_GDS)" > $(@D)/gds_merge.log
	tail -2 $(@D)/gds_merge.log
endif

# ==============================================================================
# Checks of the ECO's layout
# ==============================================================================

# The project's checks run on the ECO's layout as on release 2.0's, each in a
# make of its own with the ECO's folders. Release 2.0's views, synthesis and
# placement stand beside the ECO's final folder, and no stage of the layout
# is made again there.
$(ECO_FLOW)/views $(ECO_FLOW)/synth $(ECO_FLOW)/place:
	mkdir -p $(ECO_FLOW)
	ln -sfn $(abspath $(BUILD))/$(notdir $@) $@

ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_FLOW) CHECKS=$(ECO) \
           SIGNOFF_CONFIG=signoff/$(DESIGN)_eco2.toml DESIGN_JSON=$(ECO_SRC)/design.json \
           -o $(ECO_FINAL)/$(DESIGN).def -o $(ECO_FINAL)/$(DESIGN).gds -o $(ECO_FLOW)/place/placed.odb \
           -o $(ECO_FLOW)/synth/$(DESIGN).v

ECO_CHECKS := handoff signoff-full clock-report clock-budget sram-timing scan-shift-final xcheck controller-sim \
              controller-sim-final controller-sim-timed proof check-floorplan-final gray-skew-final \
              handoff-sdc-compare handoff-sdc-compare-corners lef-compare wrap-sim wrap-sim-final

.PHONY: $(addprefix eco-,$(ECO_CHECKS)) eco-signoff-record

# The patched RTL's netlist is the reference of the ECO's equivalence check.
$(addprefix eco-,$(ECO_CHECKS) signoff-record): eco-%: $(ECO_FINAL)/$(DESIGN).gds $(ECO_SRC)/design.json \
        $(ECO)/synth/$(DESIGN).v | $(ECO_FLOW)/views $(ECO_FLOW)/synth $(ECO_FLOW)/place
	$(ECO_MAKE) $*

# The abstract of the ECO's layout must equal release 2.0's, byte for byte
# past its first line, which names the run
.PHONY: eco-lef-equal

eco-lef-equal:
	test -f $(ECO_FLOW)/handoff/$(DESIGN).lef && test -f $(BUILD)/handoff/$(DESIGN).lef
	cmp <(tail -n +2 $(BUILD)/handoff/$(DESIGN).lef) <(tail -n +2 $(ECO_FLOW)/handoff/$(DESIGN).lef)
	echo "eco-lef-equal: the ECO's abstract equals release 2.0's"

# Worst setup and hold paths through the gates of the used spares and through
# each touched net, in func and capture, on the extracted wires
.PHONY: eco-paths

eco-paths: $(ECO_FINAL)/$(DESIGN).def
	mkdir -p $(ECO)/check
	PATHS_DEF=$< PATHS_SPEF_DIR=$(ECO_FINAL) PATHS_REPORT=$(ECO)/check/eco_paths.rpt PATHS_MODES="func capture" \
	    PATHS_CELLS="$$(awk 'NR > 1 {print $$3}' $(ECO_FINAL)/spares_used.rpt)" PATHS_NETS=$(ECO_FINAL)/touched_nets.txt \
	    openroad -no_splash -exit scripts/eco_paths.tcl > $(ECO)/check/eco_paths.log
	grep '^ECO paths' $(ECO)/check/eco_paths.rpt

# Layers on which the ECO's GDS differs from release 2.0's, by XOR of each
# layer: the masks that the change cuts
.PHONY: eco-mask-layers

eco-mask-layers: $(ECO_FINAL)/$(DESIGN).gds
	mkdir -p $(ECO)/check
	klayout -zz -r scripts/gds_layer_diff.py -rd before_gds=$(BUILD)/final/$(DESIGN).gds -rd after_gds=$< \
	    -rd top=$(DESIGN) -rd report=$(ECO)/check/mask_layers.rpt
	awk 'NR == 1 || $$3 > 0' $(ECO)/check/mask_layers.rpt

# Picture of the ECO's layout with the used spares marked, 400 px wide
.PHONY: eco-picture

eco-picture: $(ECO_FINAL)/$(DESIGN).def scripts/picture.tcl scripts/picture_marks.py
	mkdir -p $(ECO)/picture
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) PICTURE_DEF=$< PICTURE_PNG=$(ECO)/picture/layout.png \
	    openroad -no_splash -exit scripts/picture.tcl > $(ECO)/picture/picture.log
	awk 'NR > 1 {print $$3}' $(ECO_FINAL)/spares_used.rpt > $(ECO)/picture/used.txt
	grep -v -w -F -f $(ECO)/picture/used.txt $< > $(ECO)/picture/without_used.def
	python3 scripts/picture_marks.py $(ECO)/picture/layout.png $(ECO)/picture/without_used.def $< \
	    $(ECO)/picture/marked.png 14
	convert $(ECO)/picture/marked.png -resize 400x -colors 64 $(ECO)/picture/marked_small.png

# ==============================================================================
# The change's own runs
# ==============================================================================

# The bench's sequence-once run on release 2.0's RTL must fail, its MODE 3
# frames leaving with zero delay: the reason for the change. The same run
# passes on the patched RTL.
ECO_BENCH_FILES = $(ECO_SRC)/model/pdv_model_pkg.sv $(ECO_SRC)/tb/pdv_frame_pkg.sv $(ECO_SRC)/tb/inkster_pdv_tb.sv

.PHONY: once once-release

bench_passed = test "$$(cat $(1)/status)" = 0 && test "$$(tail -n 1 $(1)/sim.log)" = "BENCH PASS"

once: $(ECO_SRC)/design.json
	$(call simulate,inkster_pdv_tb,$(ECO_BENCH_FILES) $(ECO_RTL_FILES) +test=once,$(ECO)/once/patched)
	tail -n 3 $(ECO)/once/patched/sim.log
	$(call bench_passed,$(ECO)/once/patched)

once-release: $(ECO_SRC)/design.json
	$(call simulate,inkster_pdv_tb,$(ECO_BENCH_FILES) $(RTL_FILES) +test=once,$(ECO)/once/release)
	tail -n 1 $(ECO)/once/release/sim.log
	if $(call bench_passed,$(ECO)/once/release); then \
	    echo "once-release: the sequence-once run passed on release 2.0's RTL"; exit 1; fi
	tail -n 1 $(ECO)/once/release/sim.log | grep -q '^BENCH FAIL'
	grep -qE 'AB frame [0-9]+ \(flow 1, .*applied as 0\.0 ns' $(ECO)/once/release/sim.log
	grep -qE 'BA frame [0-9]+ \(flow 1, ' $(ECO)/once/release/sim.log
	echo "once-release: the run failed on release 2.0's RTL, as it must:"
	grep -m 1 'applied as 0\.0 ns' $(ECO)/once/release/sim.log

# Steps of make signoff for ECO 2, after release 2.0's
ECO_SIGNOFF_STEPS := once once-release $(addprefix eco-,$(ECO_CHECKS)) eco-lef-equal eco-paths eco-mask-layers

# ==============================================================================
# CI
# ==============================================================================

# Lock, design and bench of the patched copy
.PHONY: eco-bench

eco-bench: $(ECO_SRC)/design.json
	signoff run signoff/$(DESIGN)_eco2.toml --only lock,design,bench -j $(THREADS) --out $(ECO)/signoff/bench

# Cells of one release compare alone, the basis of the spare cells kept for a
# metal-only change of that size
.PHONY: eco-spare-estimate

eco-spare-estimate:
	mkdir -p $(ECO)/spares
	$(call synthesize_alone,release_compare,eco/release_compare.sv,$(ECO)/spares/release_compare.v)
	grep -o 'sky130_fd_sc_hd__[a-z0-9_]*' $(ECO)/spares/release_compare.v | sort | uniq -c | sort -rn \
	    > $(ECO)/spares/release_compare.rpt
	echo "eco-spare-estimate: $$(awk '{n += $$1} END {print n}' $(ECO)/spares/release_compare.rpt) cells a compare"
	cat $(ECO)/spares/release_compare.rpt
