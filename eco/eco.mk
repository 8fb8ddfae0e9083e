# ------------------------------------------------------------------------------
# eco.mk : ECO 1, the release compare across the wrap, on release 1.0's layout
# ------------------------------------------------------------------------------
#
# The RTL, model and testbench of release 1.0 stay as they are. The ECO's
# changes are patches, applied here to a copy under build/eco/src, which is
# synthesized and brought into release 1.0's routed database by flow/eco1.tcl.

ECO         := build/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := rtl model tb tests

.PHONY: eco-source eco-synth eco-layout eco-gds

# Patched copy of the sources and its design description
eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ECO_PATCHES) eco/design_copy.py $(DESIGN_JSON) $(shell find $(ECO_COPIED) -type f | sort))

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha256
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED))
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; done
	python3 eco/design_copy.py $(DESIGN_JSON) $(ECO_SRC) > $@

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# Synthesis of the patched RTL, with the script and settings of release 1.0
eco-synth: $(ECO)/synth/$(DESIGN).v

$(ECO)/synth/inputs.sha256: FORCE $(ECO_SRC)/design.json $(SRAM_LEF) $(SRAM_LIB)
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILES) $(SDC_INCLUDES) tools/synth.tcl flow/settings $(SRAM_LEF) $(SRAM_LIB) $(SLOW_LIB) $(CELL_LEFS),$(TOOL_VERSIONS))

$(ECO)/synth/$(DESIGN).v: $(ECO)/synth/inputs.sha256
	rm -rf $(@D)/stages
	printf '%s\n' $(ECO_RTL_FILES) > $(@D)/files.txt
	$(call synthesize,$(@D)/files.txt,$(SDC_FILES),$(@D))
	$(call synthesis_finished,$(@D))

# Gates of the changed registers' cones (eco/changed_registers.txt), copied
# from the patched netlist, with the registers, macros and ports of release
# 1.0's routed layout as their leaves
ECO_PATCH := $(ECO)/patch/patch.tsv

$(ECO)/patch/inputs.sha256: FORCE $(ECO)/synth/$(DESIGN).v $(BUILD)/final/$(DESIGN).def
	$(call stamp,$(BUILD)/synth/$(DESIGN).v $(ECO)/synth/$(DESIGN).v $(BUILD)/final/$(DESIGN).v scripts/eco_cones.py eco/changed_registers.txt)

$(ECO_PATCH): $(ECO)/patch/inputs.sha256
	python3 scripts/eco_cones.py $(BUILD)/synth/$(DESIGN).v $(ECO)/synth/$(DESIGN).v $(BUILD)/final/$(DESIGN).v \
	    eco/changed_registers.txt $@ $(@D)/cones.rpt

# The ECO on release 1.0's routed database, then fill, views and parasitics
ECO_FLOW  := $(ECO)/flow
ECO_FINAL := $(ECO_FLOW)/final

eco-layout: $(ECO_FINAL)/$(DESIGN).def

# In the makes of the checks below, BUILD is the ECO's folder and release
# 1.0's rules of the final stage name the same files: these rules are then
# left out.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_FLOW)))

$(ECO_FINAL)/inputs.sha256: FORCE $(ECO_PATCH) $(BUILD)/final/$(DESIGN).def
	$(call stamp,$(ECO_PATCH) $(BUILD)/final/$(DESIGN).odb $(SDC_FILES) $(SDC_INCLUDES) flow/eco1.tcl flow/settings flow/setup.tcl flow/corners.tcl flow/legalize.tcl flow/summary.tcl flow/extract.tcl eco/removed_toml.py signoff/$(DESIGN)_eco1.removed.toml,$(TOOL_VERSIONS))

$(ECO_FINAL)/$(DESIGN).def: $(ECO_FINAL)/inputs.sha256
	rm -f $(@D)/$(DESIGN).gds $(@D)/*.spef
	FLOW_DB=$(BUILD)/final/$(DESIGN).odb FLOW_SDC="$(SDC_FILES)" FLOW_OUT=$(@D) ECO_PATCH=$(ECO_PATCH) \
	    $(call layout,flow/eco1.tcl,$(@D)/eco1.log)
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    FLOW_DEF=$@ FLOW_CORNER=$$corner FLOW_SPEF=$(@D)/$$corner.spef \
	        openroad -no_splash -exit flow/extract.tcl > $(@D)/extract_$$corner.log 2>&1 & \
	done; wait
	test -s $(@D)/ss_100C_1v60.spef && test -s $(@D)/ff_n40C_1v95.spef
	! grep -E '^(\[ERROR|Error)' $(@D)/extract_*.log
	grep '^eco1:' $(@D)/eco1.log
	python3 eco/removed_toml.py $(@D)/removed_cells.txt > $(@D)/removed.toml
	cmp -s $(@D)/removed.toml signoff/$(DESIGN)_eco1.removed.toml || \
	    { echo "eco-layout: the removed cells differ from signoff/$(DESIGN)_eco1.removed.toml; copy $(@D)/removed.toml there"; exit 1; }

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

# The project's checks run on the ECO's layout as on release 1.0's, each in
# a make of its own with the ECO's folders. Release 1.0's views, synthesis
# and placement stand beside the ECO's final folder, and no stage of the
# layout is made again there.
$(ECO_FLOW)/views $(ECO_FLOW)/synth $(ECO_FLOW)/place:
	mkdir -p $(ECO_FLOW)
	ln -sfn $(abspath $(BUILD))/$(notdir $@) $@

ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_FLOW) CHECKS=$(ECO) \
           SIGNOFF_CONFIG=signoff/$(DESIGN)_eco1.toml DESIGN_JSON=$(ECO_SRC)/design.json \
           -o $(ECO_FINAL)/$(DESIGN).def -o $(ECO_FINAL)/$(DESIGN).gds -o $(ECO_FLOW)/place/placed.odb \
           -o $(ECO_FLOW)/synth/$(DESIGN).v

ECO_CHECKS := handoff signoff-full clock-report clock-budget sram-timing scan-shift-final xcheck \
              controller-sim-final controller-sim-timed check-floorplan-final gray-skew-final handoff-sdc-compare \
              handoff-sdc-compare-corners

.PHONY: $(addprefix eco-,$(ECO_CHECKS)) eco-signoff-record

$(addprefix eco-,$(ECO_CHECKS) signoff-record): eco-%: $(ECO_FINAL)/$(DESIGN).gds $(ECO_SRC)/design.json \
        | $(ECO_FLOW)/views $(ECO_FLOW)/synth $(ECO_FLOW)/place
	$(ECO_MAKE) $*

# Worst setup and hold paths through the copied gates, on the extracted wires
.PHONY: eco-paths

eco-paths: $(ECO_FINAL)/$(DESIGN).def
	mkdir -p $(ECO)/check
	PATHS_DEF=$< PATHS_SPEF_DIR=$(ECO_FINAL) PATHS_REPORT=$(ECO)/check/eco_paths.rpt \
	    openroad -no_splash -exit scripts/eco_paths.tcl > $(ECO)/check/eco_paths.log
	grep '^ECO paths' $(ECO)/check/eco_paths.rpt

# Cells of one release compare alone, the basis of the spare cells that a
# metal-only version of the ECO would have needed
.PHONY: eco-spare-estimate

eco-spare-estimate:
	mkdir -p $(ECO)/spares
	$(call synthesize_alone,release_compare,eco/release_compare.sv,$(ECO)/spares/release_compare.v)
	grep -o 'sky130_fd_sc_hd__[a-z0-9_]*' $(ECO)/spares/release_compare.v | sort | uniq -c | sort -rn \
	    > $(ECO)/spares/release_compare.rpt
	echo "eco-spare-estimate: $$(awk '{n += $$1} END {print n}' $(ECO)/spares/release_compare.rpt) cells a compare"
	cat $(ECO)/spares/release_compare.rpt

# Picture of the ECO's layout with its new cells marked
.PHONY: eco-picture

eco-picture: $(ECO_FINAL)/$(DESIGN).def scripts/picture.tcl scripts/picture_marks.py
	mkdir -p $(ECO)/picture
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) PICTURE_DEF=$< PICTURE_PNG=$(ECO)/picture/layout.png \
	    openroad -no_splash -exit scripts/picture.tcl > $(ECO)/picture/picture.log
	python3 scripts/picture_marks.py $(ECO)/picture/layout.png $(BUILD)/final/$(DESIGN).def $< $(ECO)/picture/$(DESIGN).png

# Steps of make signoff for ECO 1, after release 1.0's
ECO_SIGNOFF_STEPS := $(addprefix eco-,$(ECO_CHECKS)) eco-paths wrap-sim wrap-sim-release wrap-sim-final wrap-sim-release-final

# ==============================================================================
# CI
# ==============================================================================

# Lock, design and bench of the patched copy
.PHONY: eco-bench

eco-bench: $(ECO_SRC)/design.json
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench -j $(THREADS) --out $(ECO)/signoff/bench

include eco/wrap.mk
