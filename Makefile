# ------------------------------------------------------------------------------
# Makefile : Inkster-PDV implementation flow
# ------------------------------------------------------------------------------
#
# Stages write under build/flow/STAGE. A stage runs again when the content of
# one of its inputs changes (sources, scripts, settings, views, tool versions),
# whatever the file dates say: each stage has a stamp file holding the hash of
# its inputs, rewritten only when that hash changes.

SHELL  := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := inkster_pdv
BUILD  := build/flow

# Sources of the testbenches and models that the checks simulate: the
# checkout, or a derivative's built copy
SOURCE_DIR := .

# Settings of a derivative block, which flow/settings sources after its own:
# empty for the block itself
FLOW_BLOCK_SETTINGS ?=
export FLOW_BLOCK_SETTINGS

# Outputs of the checks, and the sign-off configuration of the layout in BUILD
CHECKS         := build
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# Sources come from design.json; the layout reads the constraints of all modes
# at once. Both may be given on the command line.
DESIGN_JSON := design.json
json = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))' 2>/dev/null)
RTL_FILES ?= $(call json,d["files"])
SDC_FILES ?= constraints/flow.sdc

# Files that the flow's constraints source; the mode constraints are read by
# the checks of the routed block only
SDC_INCLUDES := $(addsuffix environment.sdc,$(sort $(dir $(SDC_FILES)))) /opt/signoff/sdc.tcl

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

SRAM      := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SLOW_LIB  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
             $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAM_LEF  := $(BUILD)/views/$(SRAM).lef
SRAM_LIB  := $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib

# The block's bench reads a copy of the sources under build/src, whose model
# and testbench take the patches of sequence-once mode in eco/, since the
# checkout keeps them as release 2.0 has them. The copy's design description
# is what sign-off reads, and the derivative's sources are built from it.
BLOCK_SRC     := build/src
BLOCK_COPIED  := rtl model tb tests
BLOCK_PATCHES := eco/model.patch eco/tb.patch
BLOCK_RUNS    := +test=delay:+then=once

include tools/tools.mk
include tools/sim.mk
include pdv4/pdv4.mk
include pdv4b/pdv4b.mk
include tests/wrap/wrap.mk
include tests/reset_cut/reset_cut.mk
include tests/reset_values/reset_values.mk

# Routed delays and clock leaves of one corner, from a copy of the routed
# layout, for the clock controller simulation with delays
$(TIMED_DIR)/%/$(DESIGN).sdf: $(BUILD)/final/$(DESIGN).def scripts/write_sdf.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$*.spef $(@D)/
	SDF_DEF=$(@D)/$(DESIGN).def SDF_SPEF=$(@D)/$*.spef SDF_CORNER=$* SDF_OUT=$@ SDF_LEAVES=$(@D)/leaves.vh \
	    openroad -no_splash -exit scripts/write_sdf.tcl > $(@D)/write_sdf.log 2>&1
	grep -E '^(core|ts|axi)_clk ' $(@D)/write_sdf.log

# ==============================================================================
# Stamps
# ==============================================================================

# $(1): input files, $(2): words that count too
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(@D) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ==============================================================================
# Stages
# ==============================================================================

.PHONY: gray-skew picture-placed views bench synth floorplan place cts route final gds clock-report clock-report-fails signoff-layout early check-floorplan check-floorplan-final check-floorplan-fails clock-budget sram-timing sram-timing-fails picture equivalence ci clean \
        handoff handoff-sdc-compare handoff-sdc-compare-corners signoff signoff-full signoff-record scan-shift-final gray-skew-final controller-sim controller-sim-final proof proof-fails

views: $(SRAM_LEF) $(SRAM_LIB)

$(BUILD)/views/inputs.sha256: FORCE
	$(call stamp,scripts/sram_views.tcl $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib)

$(SRAM_LEF) $(SRAM_LIB) &: $(BUILD)/views/inputs.sha256
	tclsh scripts/sram_views.tcl $(BUILD)/views

# Sources of the block's bench
.PHONY: block-source

block-source: $(BLOCK_SRC)/design.json

$(BLOCK_SRC)/inputs.sha256: FORCE
	$(call stamp,$(BLOCK_PATCHES) eco/design_copy.py design.json $(shell find $(BLOCK_COPIED) -type f | sort),$(BLOCK_RUNS))

$(BLOCK_SRC)/design.json: $(BLOCK_SRC)/inputs.sha256
	rm -rf $(addprefix $(BLOCK_SRC)/,$(BLOCK_COPIED))
	cp -r $(BLOCK_COPIED) $(BLOCK_SRC)/
	for patch in $(BLOCK_PATCHES); do patch -s -p1 -F0 -d $(BLOCK_SRC) --no-backup-if-mismatch < $$patch; done
	python3 eco/design_copy.py design.json $(BLOCK_SRC) $(BLOCK_RUNS) > $@.new
	mv $@.new $@

# Synthesis
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/inputs.sha256: FORCE $(SRAM_LEF) $(SRAM_LIB)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or names none"; exit 1; }
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(SDC_INCLUDES) tools/synth.tcl flow/settings $(FLOW_BLOCK_SETTINGS) $(SRAM_LEF) $(SRAM_LIB) $(SLOW_LIB) $(CELL_LEFS),$(TOOL_VERSIONS) $(RTL_FILES) $(SDC_FILES))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	rm -rf $(@D)/stages
	printf '%s\n' $(RTL_FILES) > $(@D)/files.txt
	$(call synthesize,$(@D)/files.txt,$(SDC_FILES),$(@D))
	$(call elaborate,$(@D)/files.txt,$(@D)/hierarchy.v) 2> $(@D)/elaborate.log
	$(call synthesis_finished,$(@D))

# Cells per unit, from a synthesis of the same sources with every unit kept
# apart (the flow's netlist is flat)
.PHONY: units

units:
	mkdir -p $(CHECKS)/units
	printf '%s\n' $(RTL_FILES) > $(CHECKS)/units/files.txt
	$(call synthesize_units,$(CHECKS)/units/files.txt,$(SDC_FILES),$(CHECKS)/units)
	grep -E '^=== |cells$$' $(CHECKS)/units/units.rpt | paste - - | awk '{print $$2, $$4}' > $(CHECKS)/units/units_summary.txt
	cat $(CHECKS)/units/units_summary.txt

# Floorplan: outline, SRAMs, rows, blockages, pins, taps, power grid, scan flops
floorplan: $(BUILD)/floorplan/floorplan.odb

FLOORPLAN_SCRIPTS := flow/settings $(FLOW_BLOCK_SETTINGS) flow/setup.tcl flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl \
                     flow/scan_swap.tcl flow/read_registers.tcl flow/pins.txt

$(BUILD)/floorplan/inputs.sha256: FORCE $(BUILD)/synth/$(DESIGN).v
	$(call stamp,$(BUILD)/synth/$(DESIGN).v $(SDC_FILES) $(SDC_INCLUDES) $(FLOORPLAN_SCRIPTS) $(SRAM_LEF) $(SRAM_LIB),$(TOOL_VERSIONS))

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha256
	FLOW_NETLIST=$(BUILD)/synth/$(DESIGN).v FLOW_SDC="$(SDC_FILES)" FLOW_OUT=$(@D) \
	    $(call layout,flow/floorplan.tcl,$(@D)/floorplan.log)
	cat $(@D)/outline.rpt

# Placement: global placement, scan chains, repair, legal placement, checks
place: $(BUILD)/place/placed.odb

PLACE_SCRIPTS := flow/settings $(FLOW_BLOCK_SETTINGS) flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl scripts/hierarchy.tcl \
                 flow/place.tcl flow/place_reports.tcl flow/spares.tcl flow/clock_tree.tcl

# Files of a derivative's own that its placement reads
PLACE_INPUTS ?=

$(BUILD)/place/inputs.sha256: FORCE $(BUILD)/floorplan/floorplan.odb $(PLACE_INPUTS)
	$(call stamp,$(BUILD)/floorplan/floorplan.odb $(BUILD)/synth/hierarchy.v $(SDC_FILES) $(SDC_INCLUDES) $(PLACE_SCRIPTS) $(PLACE_INPUTS),$(TOOL_VERSIONS))

$(BUILD)/place/placed.odb: $(BUILD)/place/inputs.sha256
	FLOW_DB=$(BUILD)/floorplan/floorplan.odb FLOW_SDC="$(SDC_FILES)" FLOW_OUT=$(@D) \
	FLOW_HIERARCHY=$(BUILD)/synth/hierarchy.v \
	    $(call layout,flow/global_place.tcl,$(@D)/global_place.log)
	FLOW_DB=$(@D)/stitched.odb FLOW_SDC="$(SDC_FILES)" FLOW_OUT=$(@D) \
	    $(call layout,flow/place.tcl,$(@D)/place.log)
	cat $(@D)/scan_chains.rpt $(@D)/summary.rpt

# Clock trees and timing repair at both corners
cts: $(BUILD)/cts/cts.odb

CTS_SCRIPTS := flow/settings $(FLOW_BLOCK_SETTINGS) flow/setup.tcl flow/corners.tcl flow/legalize.tcl flow/summary.tcl flow/clock_tree.tcl flow/cts.tcl
FAST_LIB    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

$(BUILD)/cts/inputs.sha256: FORCE $(BUILD)/place/placed.odb
	$(call stamp,$(BUILD)/place/placed.odb $(SDC_FILES) $(SDC_INCLUDES) $(CTS_SCRIPTS) $(FAST_LIB),$(TOOL_VERSIONS))

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha256
	FLOW_DB=$(BUILD)/place/placed.odb FLOW_SDC="$(SDC_FILES)" FLOW_OUT=$(@D) \
	    $(call layout,flow/cts.tcl,$(@D)/cts.log)

# Global and detailed routing. ROUTE_ALLOW_OVERFLOW=1 makes a trial route of a
# layout whose global route overflows; its results are marked as a trial.
route: $(BUILD)/route/route.odb

ROUTE_ALLOW_OVERFLOW ?= 0

ROUTE_SCRIPTS := flow/settings $(FLOW_BLOCK_SETTINGS) flow/setup.tcl flow/corners.tcl flow/legalize.tcl flow/summary.tcl flow/clock_tree.tcl flow/route.tcl

$(BUILD)/route/inputs.sha256: FORCE $(BUILD)/cts/cts.odb
	$(call stamp,$(BUILD)/cts/cts.odb $(SDC_FILES) $(SDC_INCLUDES) $(ROUTE_SCRIPTS),$(TOOL_VERSIONS) $(ROUTE_ALLOW_OVERFLOW))

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha256
	FLOW_DB=$(BUILD)/cts/cts.odb FLOW_SDC="$(SDC_FILES)" FLOW_OUT=$(@D) FLOW_ALLOW_OVERFLOW=$(ROUTE_ALLOW_OVERFLOW) \
	    $(call layout,flow/route.tcl,$(@D)/route.log)

# Last slew repair on the routed database, from which the final stage starts
REPAIR_SCRIPTS := flow/settings $(FLOW_BLOCK_SETTINGS) flow/setup.tcl flow/corners.tcl flow/legalize.tcl flow/summary.tcl \
                  flow/repair_eco.tcl

$(BUILD)/repair/inputs.sha256: FORCE $(BUILD)/route/route.odb
	$(call stamp,$(BUILD)/route/route.odb $(SDC_FILES) $(SDC_INCLUDES) $(REPAIR_SCRIPTS),$(TOOL_VERSIONS))

$(BUILD)/repair/repair.odb: $(BUILD)/repair/inputs.sha256
	FLOW_DB=$(BUILD)/route/route.odb FLOW_SDC="$(SDC_FILES)" FLOW_OUT=$(@D) \
	    $(call layout,flow/repair_eco.tcl,$(@D)/repair.log)
	grep '^repair_eco:' $(@D)/repair.log

# Fill, final database, netlist and parasitics
final: $(BUILD)/final/$(DESIGN).def

FINAL_FROM ?= $(BUILD)/repair/repair.odb
FINAL_SCRIPTS := flow/settings $(FLOW_BLOCK_SETTINGS) flow/setup.tcl flow/corners.tcl flow/summary.tcl flow/finish.tcl flow/extract.tcl

$(BUILD)/final/inputs.sha256: FORCE $(FINAL_FROM)
	$(call stamp,$(FINAL_FROM) $(SDC_FILES) $(SDC_INCLUDES) $(FINAL_SCRIPTS),$(TOOL_VERSIONS))

$(BUILD)/final/$(DESIGN).def: $(BUILD)/final/inputs.sha256
	FLOW_DB=$(FINAL_FROM) FLOW_SDC="$(SDC_FILES)" FLOW_OUT=$(@D) \
	    $(call layout,flow/finish.tcl,$(@D)/finish.log)
	if test -f $(BUILD)/route/trial_route; then cp $(BUILD)/route/trial_route $(@D); else rm -f $(@D)/trial_route; fi
	rm -f $(@D)/ss_100C_1v60.spef $(@D)/ff_n40C_1v95.spef $(@D)/tt_025C_1v80.spef
	for corner in ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80; do \
	    FLOW_DEF=$@ FLOW_CORNER=$$corner FLOW_SPEF=$(@D)/$$corner.spef \
	        openroad -no_splash -exit flow/extract.tcl > $(@D)/extract_$$corner.log 2>&1 & \
	done; wait
	test -s $(@D)/ss_100C_1v60.spef && test -s $(@D)/ff_n40C_1v95.spef && test -s $(@D)/tt_025C_1v80.spef
	! grep -E '^(\[ERROR|Error)' $(@D)/extract_*.log
	cat $(@D)/summary.rpt

# GDS: the routed DEF with the kit's layouts of the cells and the SRAM
gds: $(BUILD)/final/$(DESIGN).gds

CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_KIT)/gds/$(SRAM).gds

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).def scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd def_file=$< -rd out=$@ -rd top=$(DESIGN) \
	    -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    -rd lefs="$(CELL_LEFS) $(abspath $(SRAM_LEF))" -rd gds="$(CELL_GDS) $(SRAM_GDS)" > $(@D)/gds_merge.log
	tail -2 $(@D)/gds_merge.log

# Insertion delay, skew and clock slew of every mode at both corners, and the
# slew at every clock pin at the typical corner, on the final layout with its
# extracted parasitics
CLOCK_MODES   := func shift capture
CLOCK_CORNERS := ss_100C_1v60 ff_n40C_1v95
CLOCK_REPORT_CORNERS := $(CLOCK_CORNERS) tt_025C_1v80
CLOCK_CHECK = CLOCK_DEF=$(BUILD)/final/$(DESIGN).def CLOCK_SPEF=$(BUILD)/final/$(2).spef CLOCK_MODE=$(1) CLOCK_CORNER=$(2) \
              CLOCK_REPORT=$(BUILD)/clocks/$(1).$(2).rpt openroad -no_splash -exit scripts/clock_report.tcl \
              > $(BUILD)/clocks/$(1).$(2).log 2>&1

clock-report: $(BUILD)/final/$(DESIGN).def
	rm -rf $(BUILD)/clocks
	mkdir -p $(BUILD)/clocks
	$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_REPORT_CORNERS),\
	    { $(call CLOCK_CHECK,$(mode),$(corner)) || touch $(BUILD)/clocks/$(mode).$(corner).failed; } &)) wait
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_REPORT_CORNERS); do \
	    cat $(BUILD)/clocks/$$mode.$$corner.rpt || echo "no report for $$mode $$corner"; echo; \
	done; done > $(BUILD)/clocks/clock_report.rpt
	cat $(BUILD)/clocks/clock_report.rpt
	test $$(ls $(BUILD)/clocks/*.rpt | wc -l) -eq 10
	! ls $(BUILD)/clocks/*.failed 2> /dev/null

# Setup and hold slack of the paths into and out of the SRAMs, apart from the
# rest, in every mode at both corners, and the slew at the SRAM inputs
sram-timing: $(BUILD)/final/$(DESIGN).def
	rm -rf $(BUILD)/check/sram_timing
	mkdir -p $(BUILD)/check/sram_timing
	$(foreach corner,$(CLOCK_CORNERS),\
	    { SRAM_CORNER=$(corner) SRAM_DEF=$< SRAM_SPEF=$(BUILD)/final/$(corner).spef \
	      SRAM_REPORT=$(BUILD)/check/sram_timing/$(corner).rpt openroad -no_splash -exit scripts/sram_timing.tcl \
	      > $(BUILD)/check/sram_timing/$(corner).log 2>&1 || touch $(BUILD)/check/sram_timing/$(corner).failed; } &) wait
	cat $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/check/sram_timing/$(corner).rpt) > $(BUILD)/check/sram_timing.rpt
	cat $(BUILD)/check/sram_timing.rpt
	! ls $(BUILD)/check/sram_timing/*.failed 2> /dev/null

# The SRAM timing report must fail where no clock reaches the SRAMs
sram-timing-fails: $(BUILD)/final/$(DESIGN).def
	rm -rf $(BUILD)/check/sram_fails
	mkdir -p $(BUILD)/check/sram_fails
	echo 'create_clock -name ts_clk -period 10.0 [get_ports ts_clk]' > $(BUILD)/check/sram_fails/func.sdc
	if SRAM_CORNER=ff_n40C_1v95 SRAM_MODES=func SRAM_SDC_DIR=$(BUILD)/check/sram_fails SRAM_DEF=$< \
	    SRAM_REPORT=$(BUILD)/check/sram_fails/ts_only.rpt openroad -no_splash -exit scripts/sram_timing.tcl \
	    > $(BUILD)/check/sram_fails/ts_only.log 2>&1; then \
	    echo "sram-timing-fails: the report passed with no clock at the SRAMs"; exit 1; fi
	grep -q "to SRAM inputs: no constrained path" $(BUILD)/check/sram_fails/ts_only.rpt
	echo "sram-timing-fails: the report failed as it must:"
	grep "no constrained path" $(BUILD)/check/sram_fails/ts_only.rpt

# core_clk insertion delay at ss in func, stage by stage, to the latest and
# the earliest sink of the tree
clock-budget: $(BUILD)/final/$(DESIGN).def
	mkdir -p $(BUILD)/clocks
	BUDGET_DEF=$(BUILD)/final/$(DESIGN).def BUDGET_SPEF=$(BUILD)/final/ss_100C_1v60.spef BUDGET_MODE=func \
	    BUDGET_CORNER=ss_100C_1v60 BUDGET_CLOCK=core_clk BUDGET_REPORT=$(BUILD)/clocks/budget.rpt \
	    openroad -no_splash -exit scripts/clock_budget.tcl > $(BUILD)/clocks/budget.log 2>&1
	cat $(BUILD)/clocks/budget.rpt

# core_clk tree power by level, summed from sign-off's power of each instance
# of the final layout, and every clock tree against sign-off's clock figure
.PHONY: clock-power-levels

CLOCK_POWER_DEF     ?= $(BUILD)/final/$(DESIGN).def
CLOCK_POWER_SIGNOFF ?= $(CHECKS)/signoff/full

clock-power-levels:
	mkdir -p $(BUILD)/clocks
	python3 scripts/clock_power_levels.py $(CLOCK_POWER_DEF) $(CLOCK_POWER_SIGNOFF)/power/instances.tsv \
	    $(CLOCK_POWER_SIGNOFF)/report.json | tee $(BUILD)/clocks/power_levels.rpt

# Enable setup and hold at every clock gate of the tree, on the final layout
.PHONY: gate-timing

gate-timing: $(BUILD)/final/$(DESIGN).def
	mkdir -p $(BUILD)/clocks
	GATE_DEF=$(BUILD)/final/$(DESIGN).def GATE_SPEF_DIR=$(BUILD)/final GATE_REPORT=$(BUILD)/clocks/gate_timing.rpt \
	    openroad -no_splash -exit scripts/gate_timing.tcl

# The same must fail where each slack must hold 6 ns, which no enable has
.PHONY: gate-timing-fails

gate-timing-fails: $(BUILD)/final/$(DESIGN).def
	mkdir -p $(BUILD)/clocks_fails
	if GATE_MARGIN=6.0 GATE_DEF=$(BUILD)/final/$(DESIGN).def GATE_SPEF_DIR=$(BUILD)/final \
	    GATE_REPORT=$(BUILD)/clocks_fails/gate_timing.rpt openroad -no_splash -exit scripts/gate_timing.tcl \
	    > $(BUILD)/clocks_fails/gate_timing.log 2>&1; then \
	    echo "gate-timing-fails: the check passed a margin of 6 ns"; exit 1; fi
	grep -q 'FAIL (below 6.000)' $(BUILD)/clocks_fails/gate_timing.rpt
	echo "gate-timing-fails: the check failed as it must:"
	grep -m 2 FAIL $(BUILD)/clocks_fails/gate_timing.rpt

# The clock report must fail on a ts_clk skew limit that no tree meets, and on
# a clock-pin slew limit at the typical corner that no tree meets
clock-report-fails: $(BUILD)/final/$(DESIGN).def
	mkdir -p $(BUILD)/clocks_fails
	if CLOCK_LIMITS="ts_clk {skew 0.001}" CLOCK_DEF=$(BUILD)/final/$(DESIGN).def \
	    CLOCK_SPEF=$(BUILD)/final/ss_100C_1v60.spef CLOCK_MODE=func CLOCK_CORNER=ss_100C_1v60 \
	    CLOCK_REPORT=$(BUILD)/clocks_fails/tight.rpt openroad -no_splash -exit scripts/clock_report.tcl \
	    > $(BUILD)/clocks_fails/tight.log 2>&1; then \
	    echo "clock-report-fails: the report passed a skew limit of 1 ps"; exit 1; fi
	grep -q "ts_clk tree on ts_clk.*skew.*over 0.001" $(BUILD)/clocks_fails/tight.rpt
	if CLOCK_PIN_SLEW=0.050 CLOCK_DEF=$(BUILD)/final/$(DESIGN).def \
	    CLOCK_SPEF=$(BUILD)/final/tt_025C_1v80.spef CLOCK_MODE=func CLOCK_CORNER=tt_025C_1v80 \
	    CLOCK_REPORT=$(BUILD)/clocks_fails/pin_slew.rpt openroad -no_splash -exit scripts/clock_report.tcl \
	    > $(BUILD)/clocks_fails/pin_slew.log 2>&1; then \
	    echo "clock-report-fails: the report passed a clock-pin slew limit of 50 ps"; exit 1; fi
	grep -q "clock pin slew .* over 0.050 at tt_025C_1v80" $(BUILD)/clocks_fails/pin_slew.rpt
	echo "clock-report-fails: the report failed as it must:"
	grep "over 0.001" $(BUILD)/clocks_fails/tight.rpt
	grep "clock pin slew" $(BUILD)/clocks_fails/pin_slew.rpt

# Sign-off of the routed layout, timing, electrical and layout groups
signoff-layout: $(BUILD)/final/$(DESIGN).def $(BLOCK_SRC)/design.json
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks,placement,routing,antenna,grid,macros \
	    --out $(CHECKS)/signoff/layout -j $(THREADS)

# Hand-off views: GDS, abstract LEF, a Liberty model for each corner (each
# written in a session of its own), netlist, parasitics and constraints. Each
# mode's constraints come as one file for a timer that loads both corners in
# one session and one file for each corner alone, whose port budgets name the
# reference pins that the project's constraints pick at that corner.
HANDOFF := $(BUILD)/handoff

handoff: $(BUILD)/final/$(DESIGN).gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/constraints
	for mode in func shift capture; do \
	    for corner in both ss_100C_1v60 ff_n40C_1v95; do \
	        { HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF)/constraints \
	          HANDOFF_DEF=$(BUILD)/final/$(DESIGN).def HANDOFF_SPEF_DIR=$(BUILD)/final \
	          openroad -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF)/handoff_sdc_$$mode.$$corner.log 2>&1 \
	          || touch $(HANDOFF)/handoff_sdc_$$mode.$$corner.failed; } & \
	    done; wait; \
	done
	if ls $(HANDOFF)/*.failed > /dev/null 2>&1; then \
	    for failed in $(HANDOFF)/*.failed; do tail -3 $${failed%.failed}.log; done; exit 1; fi
	test $$(ls $(HANDOFF)/constraints/*.sdc | wc -l) -eq 9
	sed '/^set_driving_cell/d' constraints/environment.sdc > $(HANDOFF)/environment.sdc
	sed 's|\[file join \[file dirname \[info script\]\] environment.sdc\]|$(HANDOFF)/environment.sdc|' \
	    constraints/func.sdc > $(HANDOFF)/model.sdc
	! grep -q set_driving_cell $(HANDOFF)/model.sdc $(HANDOFF)/environment.sdc
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF)/model.sdc HANDOFF_SPEF_DIR=$(BUILD)/final \
	    FLOW_DB=$(BUILD)/final/$(DESIGN).odb FLOW_OUT=$(HANDOFF) \
	        $(call layout,flow/handoff.tcl,$(HANDOFF)/handoff_$$corner.log) || exit 1; \
	done
	rm $(HANDOFF)/model.sdc $(HANDOFF)/environment.sdc
	sed -i '1s|^# generated-by: .*|# generated by flow/handoff.tcl from the routed layout (make handoff)|' $(HANDOFF)/$(DESIGN).lef
	sed -i '1s|^/\* generated-by: .* \*/|/* generated by flow/handoff.tcl from the routed layout (make handoff) */|' \
	    $(HANDOFF)/$(DESIGN)_*.lib
	head -n 1 $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_*.lib | grep -c 'generated by flow/handoff.tcl' | grep -qx 3
	cp $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).v $(BUILD)/final/ss_100C_1v60.spef $(BUILD)/final/ff_n40C_1v95.spef $(HANDOFF)/
	ls $(HANDOFF)

# The abstract's outline and pins equal release 1.1's (antenna figures and
# obstructions aside), and the comparison fails on a pin moved by one track
LEF_PINS := flow/pins.txt

.PHONY: lef-compare lef-compare-fails

lef-compare:
	@test -f $(HANDOFF)/$(DESIGN).lef || { echo "lef-compare: no $(HANDOFF)/$(DESIGN).lef; make handoff first"; exit 1; }
	mkdir -p $(CHECKS)/lef_compare
	python3 scripts/lef_pins.py $(HANDOFF)/$(DESIGN).lef | tail -n +2 > $(CHECKS)/lef_compare/built.txt
	tail -n +2 $(LEF_PINS) > $(CHECKS)/lef_compare/release.txt
	diff $(CHECKS)/lef_compare/release.txt $(CHECKS)/lef_compare/built.txt > $(CHECKS)/lef_compare/diff.txt \
	    || { echo "lef-compare: outline or pins differ from release 1.1's"; head -20 $(CHECKS)/lef_compare/diff.txt; exit 1; }
	echo "lef-compare: outline and $$(grep -vc '^$(DESIGN) ' $(CHECKS)/lef_compare/built.txt) pin shapes equal release 1.1's"

lef-compare-fails:
	@test -f $(HANDOFF)/$(DESIGN).lef || { echo "lef-compare-fails: no $(HANDOFF)/$(DESIGN).lef; make handoff first"; exit 1; }
	mkdir -p $(CHECKS)/lef_compare_fails
	awk '/^  PIN tref_pps$$/ {pin = 1} pin && /^ *RECT / && !done {$$2 = $$2 + 0.46; $$4 = $$4 + 0.46; done = 1} {print}' \
	    $(HANDOFF)/$(DESIGN).lef > $(CHECKS)/lef_compare_fails/moved.lef
	! cmp -s $(HANDOFF)/$(DESIGN).lef $(CHECKS)/lef_compare_fails/moved.lef
	python3 scripts/lef_pins.py $(CHECKS)/lef_compare_fails/moved.lef | tail -n +2 > $(CHECKS)/lef_compare_fails/built.txt
	if tail -n +2 $(LEF_PINS) | diff - $(CHECKS)/lef_compare_fails/built.txt > $(CHECKS)/lef_compare_fails/diff.txt; then \
	    echo "lef-compare-fails: the comparison passed an abstract with tref_pps moved"; exit 1; fi
	grep -q '^> tref_pps ' $(CHECKS)/lef_compare_fails/diff.txt
	echo "lef-compare-fails: the comparison failed as it must:"
	cat $(CHECKS)/lef_compare_fails/diff.txt

# The hand-off constraints give the same port slacks as the project's on the
# routed block, and the comparison fails on a changed input delay
COMPARE_LAYOUT = COMPARE_DEF=$(BUILD)/final/$(DESIGN).def COMPARE_SPEF_DIR=$(BUILD)/final

handoff-sdc-compare:
	rm -rf $(BUILD)/handoff_compare
	mkdir -p $(BUILD)/handoff_compare/bad
	$(COMPARE_LAYOUT) COMPARE_SESSIONS=both COMPARE_HANDOFF=$(HANDOFF)/constraints COMPARE_OUT=$(BUILD)/handoff_compare/both \
	    openroad -no_splash -exit scripts/port_slack_compare.tcl
	cp $(HANDOFF)/constraints/*.sdc $(BUILD)/handoff_compare/bad/
	sed -i 's/^\(set_input_delay -clock ts_clk .* -max\) 5\.0 /\1 5.1 /' $(BUILD)/handoff_compare/bad/func.sdc
	! cmp -s $(HANDOFF)/constraints/func.sdc $(BUILD)/handoff_compare/bad/func.sdc
	if $(COMPARE_LAYOUT) COMPARE_SESSIONS=both COMPARE_MODES=func COMPARE_HANDOFF=$(BUILD)/handoff_compare/bad \
	    COMPARE_OUT=$(BUILD)/handoff_compare/bad_run openroad -no_splash -exit scripts/port_slack_compare.tcl \
	    > $(BUILD)/handoff_compare/bad.log 2>&1; then \
	    echo "handoff-sdc-compare: the comparison passed a changed tref input delay"; exit 1; fi
	grep -q '^func ss_100C_1v60 tref_pps: setup' $(BUILD)/handoff_compare/bad.log
	echo "handoff-sdc-compare: the comparison failed as it must:"
	grep 'PORT SLACK COMPARE FAIL' $(BUILD)/handoff_compare/bad.log

# The same comparison with one corner loaded in each session, as sign-off
# times, against the file of each mode and corner, and the comparison fails on
# a changed input delay in the file of one corner
handoff-sdc-compare-corners:
	rm -rf $(BUILD)/handoff_compare_corners
	mkdir -p $(BUILD)/handoff_compare_corners/bad
	$(COMPARE_LAYOUT) COMPARE_SESSIONS=corner COMPARE_HANDOFF=$(HANDOFF)/constraints COMPARE_OUT=$(BUILD)/handoff_compare_corners/corner \
	    openroad -no_splash -exit scripts/port_slack_compare.tcl
	cp $(HANDOFF)/constraints/*.sdc $(BUILD)/handoff_compare_corners/bad/
	sed -i 's/^\(set_input_delay -clock ts_clk .* -max\) 5\.0 /\1 5.1 /' $(BUILD)/handoff_compare_corners/bad/func_ff_n40C_1v95.sdc
	! cmp -s $(HANDOFF)/constraints/func_ff_n40C_1v95.sdc $(BUILD)/handoff_compare_corners/bad/func_ff_n40C_1v95.sdc
	if $(COMPARE_LAYOUT) COMPARE_SESSIONS=corner COMPARE_MODES=func COMPARE_HANDOFF=$(BUILD)/handoff_compare_corners/bad \
	    COMPARE_OUT=$(BUILD)/handoff_compare_corners/bad_run openroad -no_splash -exit scripts/port_slack_compare.tcl \
	    > $(BUILD)/handoff_compare_corners/bad.log 2>&1; then \
	    echo "handoff-sdc-compare-corners: the comparison passed a changed tref input delay"; exit 1; fi
	grep -q '^func ff_n40C_1v95 tref_pps: setup' $(BUILD)/handoff_compare_corners/bad.log
	echo "handoff-sdc-compare-corners: the comparison failed as it must:"
	grep 'PORT SLACK COMPARE FAIL' $(BUILD)/handoff_compare_corners/bad.log

# Full sign-off of the routed block: every check, every mode, every corner.
# Its main figures must lie within 2% of runs/signoff.csv; after a change that
# moves them, make signoff-record writes them anew, to be committed.
signoff-full: $(BUILD)/final/$(DESIGN).gds $(BLOCK_SRC)/design.json
	mkdir -p $(CHECKS)/signoff
	signoff run $(SIGNOFF_CONFIG) --out $(CHECKS)/signoff/full -j $(THREADS) > $(CHECKS)/signoff/full.log 2>&1; \
	    status=$$?; tail -n 40 $(CHECKS)/signoff/full.log; exit $$status

signoff-record: $(BUILD)/final/$(DESIGN).gds $(BLOCK_SRC)/design.json
	mkdir -p $(CHECKS)/signoff
	signoff run $(SIGNOFF_CONFIG) --record --out $(CHECKS)/signoff/full -j $(THREADS) > $(CHECKS)/signoff/full.log 2>&1; \
	    status=$$?; tail -n 40 $(CHECKS)/signoff/full.log; exit $$status

# Scan shift through every chain of the routed netlist
scan-shift-final: $(CHECKS)/scan/chains.f $(BUILD)/final/$(DESIGN).def
	$(call scan_shift,$(BUILD)/final/$(DESIGN).v,$(CHECKS)/scan/final)
	@$(call passed,$(CHECKS)/scan/final)

# Clock controllers from shift through capture and back, on the RTL
controller-sim:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or names none"; exit 1; }
	$(call controller_sim,$(RTL_FILES),$(CHECKS)/controller/rtl)
	@$(call passed,$(CHECKS)/controller/rtl)

# The same on the routed netlist. The gated leaves that the bench watches are
# found below their gates, originals or copies, in the netlist itself.
GATED_TABLE_GATE := u_ab.u_delay.g_table[5].u_gate.u_cell
GATED_SRAM_GATE  := u_ab.u_buffer.u_bank0.u_port0_gate.u_cell

controller-sim-final: $(BUILD)/final/$(DESIGN).def
	mkdir -p $(CHECKS)/controller/final_leaves
	python3 tests/controller/gated_leaves.py $(BUILD)/final/$(DESIGN).v $(CHECKS)/controller/final_leaves/gated_leaves.vh \
	    '$(GATED_TABLE_GATE)' '$(GATED_SRAM_GATE)'
	$(call controller_sim_routed,+incdir+$(CHECKS)/controller/final_leaves $(BUILD)/final/$(DESIGN).v,$(CHECKS)/controller/final)
	@$(call passed,$(CHECKS)/controller/final)

# The gated-leaf checks must fail on the RTL with the test enable of the SRAM
# port 0 gates held low, which closes them in shift, and with the bench
# holding the watched table gate open in capture, holding it shut, and
# shutting it 2 ns into a pulse. Each must be named in the first failure.
# controller-sim-fails runs this first.
GATE_RTL := rtl/pdv_sram_512x32.sv

.PHONY: controller-sim-gated-fails
controller-sim-fails: controller-sim-gated-fails

controller-sim-gated-fails:
	test -n "$(filter $(GATE_RTL),$(RTL_FILES))"
	mkdir -p $(CHECKS)/controller/closed
	python3 tests/controller/mutate.py closed $(GATE_RTL) $(CHECKS)/controller/closed/$(notdir $(GATE_RTL))
	$(call controller_sim,$(patsubst $(GATE_RTL),$(CHECKS)/controller/closed/$(notdir $(GATE_RTL)),$(RTL_FILES)),$(CHECKS)/controller/closed/run)
	$(call controller_sim,$(RTL_FILES) +gate_fault=open,$(CHECKS)/controller/open/run)
	$(call controller_sim,$(RTL_FILES) +gate_fault=shut,$(CHECKS)/controller/shut/run)
	$(call controller_sim,$(RTL_FILES) +gate_fault=cut,$(CHECKS)/controller/cut/run)
	for mode in closed open shut cut; do \
	    if $(call passed,$(CHECKS)/controller/$$mode/run); then \
	        echo "controller-sim-gated-fails: the check passed the bad input $$mode"; exit 1; fi; \
	done
	grep -qE '^FAIL controller: [1-9][0-9]* failures, the first: shift 0: core SRAM leaf pulses at none ns, scan_clk at' \
	    $(CHECKS)/controller/closed/run/verdict
	grep -qE '^FAIL controller: [1-9][0-9]* failures, the first: capture 1: core table leaf passed the first pulse after scan_en fell' \
	    $(CHECKS)/controller/open/run/verdict
	grep -qE '^FAIL controller: [1-9][0-9]* failures, the first: capture 5: core table leaf missed the first pulse after scan_en fell' \
	    $(CHECKS)/controller/shut/run/verdict
	grep -qE '^FAIL controller: [1-9][0-9]* failures, the first: capture 5: glitch, core table leaf high for 2.000 ns' \
	    $(CHECKS)/controller/cut/run/verdict
	echo "controller-sim-gated-fails: the gated-leaf check failed on every bad input, as it must"

# With the routed delays at ss, the gated-leaf check must fail with the
# bench holding the table leaf's gate open in capture, and with it shut 2 ns
# into a pulse, and name each first. controller-sim-timed-fails runs this
# first.
TIMED_GATED_FAILS := $(TIMED_DIR)/gated_fails

.PHONY: controller-sim-timed-gated-fails
controller-sim-timed-fails: controller-sim-timed-gated-fails

controller-sim-timed-gated-fails: $(TIMED_SS)
	rm -rf $(TIMED_GATED_FAILS)
	mkdir -p $(TIMED_GATED_FAILS)
	$(call controller_sim_timed,ss_100C_1v60,$(TIMED_SS),$(TIMED_GATED_FAILS)/open,+gate_fault=open)
	$(call controller_sim_timed,ss_100C_1v60,$(TIMED_SS),$(TIMED_GATED_FAILS)/cut,+gate_fault=cut)
	for mode in open cut; do \
	    if $(call timed_passed,$(TIMED_GATED_FAILS)/$$mode); then \
	        echo "controller-sim-timed-gated-fails: the check passed the bad input $$mode"; exit 1; fi; \
	done
	head -n 1 $(TIMED_GATED_FAILS)/open/verdict \
	    | grep -qE '^FAIL controller timed: [1-9][0-9]* failures, the first: capture 1: core table leaf passed the first pulse after scan_en fell'
	head -n 1 $(TIMED_GATED_FAILS)/cut/verdict \
	    | grep -qE '^FAIL controller timed: [1-9][0-9]* failures, the first: capture 5: short pulse, core table leaf high for'
	echo "controller-sim-timed-gated-fails: the gated-leaf check failed on every bad input, as it must"

# k-induction proof that the copies of the core time value trail the time
# base by their lag, bit for bit, on smtbmc with z3. $(1) task, $(2) run
# folder; the exit status goes to $(2).status.
define prove
	mkdir -p $(dir $(2))
	status=0; \
	sby -f -d $(2) tests/proof/time_copy.sby $(1) > $(2).log 2>&1 || status=$$?; \
	echo $$status > $(2).status; \
	grep -E 'summary: (engine|counterexample|  failed)|DONE' $(2).log
endef

proof:
	$(call prove,prove,$(CHECKS)/proof/prove)
	$(call prove,short_reset,$(CHECKS)/proof/short_reset)
	$(call prove,late_start,$(CHECKS)/proof/late_start)
	$(call prove,late_cover,$(CHECKS)/proof/late_cover)
	for task in prove short_reset late_start; do \
	    test "$$(cat $(CHECKS)/proof/$$task.status)" = 0 && grep -q 'DONE (PASS, rc=0)' $(CHECKS)/proof/$$task.log \
	        || { echo "proof: task $$task did not pass"; exit 1; }; \
	done
	test "$$(cat $(CHECKS)/proof/late_cover.status)" = 0 && grep -q 'reached cover statement' $(CHECKS)/proof/late_cover.log \
	    || { echo "proof: the late start did not reach the carry into the top part"; exit 1; }
	echo "proof: all 4 tasks passed"

# Every mutant must fail with a counterexample. The compare mutant only acts
# once now[48:34] reaches 15'h7FFE, about 2^16 cycles out of reset, so its
# task starts late, just below that carry.
proof-fails:
	sh tests/proof/mutate.sh rtl/pdv_time_copy.sv $(CHECKS)/proof/mutants
	$(call prove,middle,$(CHECKS)/proof/middle)
	$(call prove,top,$(CHECKS)/proof/top)
	$(call prove,stage,$(CHECKS)/proof/stage)
	$(call prove,compare,$(CHECKS)/proof/compare)
	for task in middle top stage compare; do \
	    test "$$(cat $(CHECKS)/proof/$$task.status)" = 2 && grep -q 'counterexample trace \[basecase\]' $(CHECKS)/proof/$$task.log \
	        || { echo "proof-fails: mutant $$task gave no counterexample"; exit 1; }; \
	done
	echo "proof-fails: the proof failed on every mutant, as it must"

# Arrival spread of the Gray tick bits on the routed block, with its trees
# and extracted parasitics at both corners
gray-skew-final: $(BUILD)/final/$(DESIGN).def
	mkdir -p $(BUILD)/check
	GRAY_DEF=$(BUILD)/final/$(DESIGN).def GRAY_SPEF_DIR=$(BUILD)/final GRAY_REPORT=$(BUILD)/check/gray_skew_final.rpt \
	    openroad -no_splash -exit scripts/gray_skew.tcl > $(BUILD)/check/gray_skew_final.log
	cat $(BUILD)/check/gray_skew_final.rpt

# make signoff: from a clean checkout to GDS, then the sign-off command and
# the project's own checks on the routed block, and the same for revision B
# of the derivative. Each step runs even if an earlier one failed.
SIGNOFF_STEPS := handoff signoff-full clock-report clock-budget clock-report-fails sram-timing sram-timing-fails \
                 scan-shift-final scan-shift-fails xcheck xcheck-fails controller-sim controller-sim-final controller-sim-fails \
                 controller-sim-timed controller-sim-timed-fails proof proof-fails check-floorplan-final gray-skew-final \
                 handoff-sdc-compare handoff-sdc-compare-corners lef-compare lef-compare-fails wrap-sim wrap-sim-fails wrap-sim-final \
                 gate-timing gate-timing-fails reset-cut reset-cut-fails block-defs-equal spare-reach-release

# The block and revision B run side by side, each chain's steps in turn,
# once revision B's sources are built
SIGNOFF_LOGS := build/signoff_steps

.PHONY: signoff-chain

# A full sign-off run takes up to 20 GB while its checks run side by side,
# and with four at once beside the layouts the kernel stopped two of their
# routing checks for want of memory, so at most two run at a time: each
# takes a free one of two slots and the chain waits while both are held.
signoff-chain:
	@for step in $(STEPS); do \
	    if [[ $$step == *signoff-full ]]; then \
	        while true; do \
	            for slot in 1 2; do \
	                status=0; flock -n -E 75 $(SIGNOFF_LOGS)/signoff_slot$$slot.lock \
	                    $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1 || status=$$?; \
	                if [ $$status -ne 75 ]; then break 2; fi; \
	            done; \
	            sleep 20; \
	        done; \
	    else \
	        status=0; $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1 || status=$$?; \
	    fi; \
	    if [ $$status -eq 0 ]; then echo "passed $$step"; else echo "failed $$step"; fi; \
	    tail -n 25 $(SIGNOFF_LOGS)/$$step.log; \
	done

SIGNOFF_CHAINS := block pdv4b

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory pdv4b-source
	@$(MAKE) --no-print-directory signoff-chain STEPS="$(SIGNOFF_STEPS)" > $(SIGNOFF_LOGS)/block.txt 2>&1 & \
	$(MAKE) --no-print-directory signoff-chain STEPS="$(PDV4B_SIGNOFF_STEPS)" > $(SIGNOFF_LOGS)/pdv4b.txt 2>&1 & \
	wait; \
	logs="$(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .txt,$(SIGNOFF_CHAINS)))"; \
	cat $$logs; \
	{ grep -h '^failed ' $$logs || true; } | sed 's/^failed \(.*\)/signoff: \1 failed/'; \
	passed=$$(cat $$logs | { grep -c '^passed ' || true; }); \
	failed=$$(cat $$logs | { grep -c '^failed ' || true; }); \
	steps=$$(echo $(SIGNOFF_STEPS) $(PDV4B_SIGNOFF_STEPS) | wc -w); \
	test $$((passed + failed)) -eq $$steps || { echo "signoff: $$((passed + failed)) of $$steps steps reported"; exit 1; }; \
	grep -h '^SIGNOFF ' build/signoff/full.log build/pdv4b/signoff/full.log || true; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off's early checks on the placed layout
early: $(BUILD)/place/placed.odb $(BLOCK_SRC)/design.json
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/placed.def

# Floorplan and scan targets held against the placed layout and the settings
CHECK_FLOORPLAN = CHECK_DEF=$(1) CHECK_HIERARCHY=$(BUILD)/synth/hierarchy.v CHECK_REPORT=$(2) \
                  openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/place/placed.odb
	mkdir -p $(BUILD)/check
	$(call CHECK_FLOORPLAN,$(BUILD)/place/placed.def,$(BUILD)/check/floorplan.rpt) > $(BUILD)/check/floorplan.log

# The same targets held against the routed layout
check-floorplan-final: $(BUILD)/final/$(DESIGN).def
	mkdir -p $(BUILD)/check
	$(call CHECK_FLOORPLAN,$(BUILD)/final/$(DESIGN).def,$(BUILD)/check/floorplan_final.rpt) > $(BUILD)/check/floorplan_final.log

# The check must fail on a layout with one SRAM turned the wrong way
check-floorplan-fails: $(BUILD)/place/placed.odb
	mkdir -p $(BUILD)/check
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/(u_ab\.u_buffer\.u_bank1\.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) FS/\1 N/' \
	    $(BUILD)/place/placed.def > $(BUILD)/check/turned.def
	! cmp -s $(BUILD)/place/placed.def $(BUILD)/check/turned.def
	if $(call CHECK_FLOORPLAN,$(BUILD)/check/turned.def,$(BUILD)/check/turned.rpt) > $(BUILD)/check/turned.log; then \
	    echo "check-floorplan-fails: the check passed a layout with bank 1 of AB turned"; exit 1; fi
	grep -q "u_ab.u_buffer.u_bank1.u_macro" $(BUILD)/check/turned.rpt
	echo "check-floorplan-fails: the check failed as it must:"
	grep FAIL $(BUILD)/check/turned.rpt

# The clock gate rules must each fail on a copy of the placed layout: with the
# SCE of gate u_port0_gate of AB bank 0 moved onto the gate's own enable, and
# with the first stage of Gray tick synchronizer 0 clocked by that gate
.PHONY: check-floorplan-gates-fails
GATE_CHECKS := $(CHECKS)/check_gates

check-floorplan-gates-fails: $(BUILD)/place/placed.odb
	mkdir -p $(GATE_CHECKS)
	sed -E '/^NETS/,/^END NETS/ { s/ \( u_ab\.u_buffer\.u_bank0\.u_port0_gate\.u_cell SCE \)//; s/(\( u_ab\.u_buffer\.u_bank0\.u_port0_gate\.u_cell GATE \))/\1 ( u_ab.u_buffer.u_bank0.u_port0_gate.u_cell SCE )/ }' \
	    $(BUILD)/place/placed.def > $(GATE_CHECKS)/sce_on_enable.def
	grep -qF '( u_ab.u_buffer.u_bank0.u_port0_gate.u_cell GATE ) ( u_ab.u_buffer.u_bank0.u_port0_gate.u_cell SCE )' $(GATE_CHECKS)/sce_on_enable.def
	test $$(grep -cF '( u_ab.u_buffer.u_bank0.u_port0_gate.u_cell SCE )' $(GATE_CHECKS)/sce_on_enable.def) -eq 1
	if $(call CHECK_FLOORPLAN,$(GATE_CHECKS)/sce_on_enable.def,$(GATE_CHECKS)/sce_on_enable.rpt) > $(GATE_CHECKS)/sce_on_enable.log; then \
	    echo "check-floorplan-gates-fails: the check passed a layout with a clock gate's SCE on its enable"; exit 1; fi
	grep -E '^FAIL +clock_gates/test_enable ' $(GATE_CHECKS)/sce_on_enable.rpt | grep -qF 'u_ab.u_buffer.u_bank0.u_port0_gate.u_cell'
	sed -E '/^NETS/,/^END NETS/ { s/ \( u_timebase\.g_tick_sync\\\[0\\\]\.u_sync\.stage1\$$_DFF_P_ CLK \)//; s/(\( u_ab\.u_buffer\.u_bank0\.u_port0_gate\.u_cell GCLK \))/\1 ( u_timebase.g_tick_sync\\[0\\].u_sync.stage1$$_DFF_P_ CLK )/ }' \
	    $(BUILD)/place/placed.def > $(GATE_CHECKS)/sync_gated.def
	grep -qF '( u_ab.u_buffer.u_bank0.u_port0_gate.u_cell GCLK ) ( u_timebase.g_tick_sync\[0\].u_sync.stage1$$_DFF_P_ CLK )' $(GATE_CHECKS)/sync_gated.def
	test $$(grep -cF '( u_timebase.g_tick_sync\[0\].u_sync.stage1$$_DFF_P_ CLK )' $(GATE_CHECKS)/sync_gated.def) -eq 1
	if $(call CHECK_FLOORPLAN,$(GATE_CHECKS)/sync_gated.def,$(GATE_CHECKS)/sync_gated.rpt) > $(GATE_CHECKS)/sync_gated.log; then \
	    echo "check-floorplan-gates-fails: the check passed a layout with a synchronizer first stage behind a clock gate"; exit 1; fi
	grep -E '^FAIL +clock_gates/ungated_flops ' $(GATE_CHECKS)/sync_gated.rpt | grep -qF 'u_timebase.g_tick_sync[0].u_sync.stage1'
	echo "check-floorplan-gates-fails: the check failed as it must:"
	grep FAIL $(GATE_CHECKS)/sce_on_enable.rpt $(GATE_CHECKS)/sync_gated.rpt

# Layout picture of the routed block
picture: $(BUILD)/picture/$(DESIGN).png

# Distance from the registers that a later change would touch to the nearest
# free spare of each kind, held to each kind's reach
.PHONY: spare-reach spare-reach-release

spare-reach: $(BUILD)/final/$(DESIGN).def
	mkdir -p $(CHECKS)/spare_reach
	rm -f $(CHECKS)/spare_reach/spare_reach.rpt
	REACH_DEF=$< REACH_REPORT=$(CHECKS)/spare_reach/spare_reach.rpt \
	    openroad -no_splash -exit scripts/spare_reach.tcl > $(CHECKS)/spare_reach/spare_reach.log 2>&1 \
	    || { grep -A 40 '^spare-reach: FAIL' $(CHECKS)/spare_reach/spare_reach.log; exit 1; }
	grep '^spare-reach: PASS' $(CHECKS)/spare_reach/spare_reach.rpt

# The check must fail on the block's routed layout, whose spares stand on a
# grid 100 um or more from the registers of the derivative's groups, for
# distances alone. The path is fixed, since BUILD and DESIGN name revision B's
# layout in its own make.
SPARE_REACH_RELEASE_DEF := build/flow/final/inkster_pdv.def

spare-reach-release: $(SPARE_REACH_RELEASE_DEF) $(SRAM_LEF)
	mkdir -p $(CHECKS)/spare_reach/release
	rm -f $(CHECKS)/spare_reach/release/spare_reach.rpt
	if REACH_DEF=$< REACH_REPORT=$(CHECKS)/spare_reach/release/spare_reach.rpt \
	    openroad -no_splash -exit scripts/spare_reach.tcl > $(CHECKS)/spare_reach/release/spare_reach.log 2>&1; then \
	    echo "spare-reach-release: the check passed the block's layout"; exit 1; fi
	grep -qE '^spare-reach: FAIL distances over the reach [1-9][0-9]*, patterns without a cell 0, kinds without a free spare 0$$' \
	    $(CHECKS)/spare_reach/release/spare_reach.rpt
	echo "spare-reach-release: the check failed on the block's layout, as it must:"
	grep -A 8 '^Worst distance by kind' $(CHECKS)/spare_reach/release/spare_reach.rpt

# The block's routed DEF against the hash of its kept layout
.PHONY: block-defs-equal

block-defs-equal: $(BUILD)/final/$(DESIGN).def
	sha256sum --check runs/routed_defs.sha256

# Picture of the routed block with its clock gates and spare cells marked,
# 400 px wide, for the README and the run records
.PHONY: picture-marked

PICTURE_MARKS ?= ^\s*- \S+ sky130_fd_sc_hd__sdlclkp|^\s*- spare_

picture-marked: $(BUILD)/picture/$(DESIGN).png scripts/picture_marks.py
	grep -v -E '$(PICTURE_MARKS)' $(BUILD)/final/$(DESIGN).def \
	    > $(BUILD)/picture/without_marked.def
	python3 scripts/picture_marks.py $(BUILD)/picture/$(DESIGN).png $(BUILD)/picture/without_marked.def \
	    $(BUILD)/final/$(DESIGN).def $(BUILD)/picture/marked.png
	convert $(BUILD)/picture/marked.png -resize 400x -colors 64 $(BUILD)/picture/marked_small.png

# Small picture of the placed layout for the run records, 400 px wide
picture-placed: $(BUILD)/place/placed.odb scripts/picture.tcl
	mkdir -p $(BUILD)/picture
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) PICTURE_DEF=$(BUILD)/place/placed.def \
	    PICTURE_PNG=$(BUILD)/picture/placed.png openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/picture/placed.log
	convert $(BUILD)/picture/placed.png -resize 400x -colors 16 $(BUILD)/picture/placed_small.png

$(BUILD)/picture/$(DESIGN).png: $(BUILD)/final/$(DESIGN).def scripts/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) PICTURE_DEF=$< PICTURE_PNG=$@ \
	    openroad -no_splash -exit scripts/picture.tcl > $(@D)/picture.log

# Equivalence of the placed, scanned netlist and the RTL, with scan_en low
equivalence: $(BUILD)/equivalence/passed

$(BUILD)/equivalence/inputs.sha256: FORCE $(BUILD)/place/placed.odb
	$(call stamp,$(BUILD)/place/$(DESIGN).v $(RTL_FILES) scripts/remove_ports.tcl $(SRAM_LIB) $(SLOW_LIB),$(TOOL_VERSIONS) $(RTL_FILES))

$(BUILD)/equivalence/passed: $(BUILD)/equivalence/inputs.sha256
	rm -rf $(@D)/in $@
	mkdir -p $(@D)/in
	printf '%s\n' $(RTL_FILES) > $(@D)/files.txt
	$(call reference,$(@D)/files.txt,$(@D)/in/reference.v) 2> $(@D)/reference.log
	tclsh scripts/remove_ports.tcl $(BUILD)/place/$(DESIGN).v $(@D)/in/netlist.v scan_out
	cp -r $(BUILD)/synth/stages $(@D)/in/stages
	$(call equivalence_job,$(@D)/job.yaml)
	$(call equivalence,$$(realpath $(@D)))
	touch $@

# Scan shift through every chain of the placed netlist
.PHONY: scan-shift xcheck

scan-shift: $(CHECKS)/scan/chains.f
	$(call scan_shift,$(BUILD)/place/$(DESIGN).v,$(CHECKS)/scan/stitched)
	@$(call passed,$(CHECKS)/scan/stitched)

# No unknown control output after each reset, in four-state simulation of the RTL
xcheck:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or names none"; exit 1; }
	$(call xcheck_run,$(RTL_FILES),$(CHECKS)/xcheck/rtl)
	@$(call passed,$(CHECKS)/xcheck/rtl)

# ==============================================================================
# CI and cleaning
# ==============================================================================

# Sign-off on the sources alone: lock, design, testbench, coverage and mutants
bench: $(BLOCK_SRC)/design.json
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CHECKS)/signoff/bench

# Arrival spread of the Gray tick bits at their first synchronizer stages,
# both corners, on the placed layout with ideal clocks
gray-skew: $(BUILD)/place/placed.odb
	mkdir -p $(BUILD)/check
	GRAY_DEF=$(BUILD)/place/placed.def GRAY_IDEAL_CLOCKS=1 GRAY_REPORT=$(BUILD)/check/gray_skew.rpt \
	    openroad -no_splash -exit scripts/gray_skew.tcl > $(BUILD)/check/gray_skew.log
	cat $(BUILD)/check/gray_skew.rpt

# Each step runs even if an earlier one failed, so that one CI run shows them all
CI_STEPS := bench synth floorplan place early equivalence check-floorplan check-floorplan-fails check-floorplan-gates-fails \
            scan-shift scan-shift-fails xcheck xcheck-fails controller-sim controller-sim-fails proof proof-fails gray-skew \
            wrap-sim wrap-sim-fails reset-values reset-values-fails $(PDV4B_CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/views $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/equivalence \
	    $(BUILD)/check $(BUILD)/picture $(BUILD)/cts $(BUILD)/route $(BUILD)/final $(BUILD)/clocks \
	    $(BUILD)/clocks_fails $(BUILD)/handoff $(CHECKS)/scan $(CHECKS)/xcheck $(CHECKS)/controller $(CHECKS)/controller_timed $(CHECKS)/proof \
	    $(CHECKS)/reset_cut $(CHECKS)/reset_values
