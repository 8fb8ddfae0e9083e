# ------------------------------------------------------------------------------
# checks.mk : checks and sign-off steps of ECO 3's layout
# ------------------------------------------------------------------------------

# ==============================================================================
# Checks of the ECO's layout
# ==============================================================================

# The derivative's checks run on the ECO's layout as on run 39's, each in a
# make of its own with the ECO's folders. Run 39's views, synthesis and
# placement stand beside the ECO's final folder, and no stage of the layout
# is made again there.
$(ECO3_FLOW)/views $(ECO3_FLOW)/synth $(ECO3_FLOW)/place:
	mkdir -p $(ECO3_FLOW)
	ln -sfn $(abspath $(PDV4_FLOW))/$(notdir $@) $@

ECO3_MAKE = $(MAKE) --no-print-directory THREADS=$(PDV4_THREADS) DESIGN=$(PDV4_DESIGN) BUILD=$(ECO3_FLOW) CHECKS=$(ECO3) \
            SIGNOFF_CONFIG=signoff/$(PDV4_DESIGN)_eco3.toml DESIGN_JSON=$(ECO3_SRC)/design.json \
            FLOW_BLOCK_SETTINGS=pdv4/settings SOURCE_DIR=$(ECO3_SRC) \
            -o $(ECO3_FINAL)/$(PDV4_DESIGN).def -o $(ECO3_FINAL)/$(PDV4_DESIGN).gds \
            -o $(ECO3_FLOW)/place/placed.odb -o $(ECO3_FLOW)/synth/$(PDV4_DESIGN).v

# The layout's files that the checks read. The makes of the checks take the
# DEF and GDS as made, so a missing one is caught here rather than by each
# check's tool.
ECO3_LAYOUT_FILES = $(addprefix $(ECO3_FINAL)/,$(PDV4_DESIGN).def $(PDV4_DESIGN).gds $(PDV4_DESIGN).odb $(PDV4_DESIGN).v \
                    ss_100C_1v60.spef ff_n40C_1v95.spef tt_025C_1v80.spef spares_used.rpt touched_nets.txt)

define eco3_layout_present
	@for file in $(ECO3_LAYOUT_FILES); do \
	    test -s $$file || { echo "$@: no $$file; make eco3-gds first"; exit 1; }; \
	done
endef

# lef-compare holds the abstract to release 1.1's pin table, which the
# derivative's wider outline does not keep; eco3-lef-equal holds it to
# release 3.0's instead.
ECO3_CHECKS := handoff signoff-full clock-report clock-budget sram-timing scan-shift-final xcheck controller-sim \
               controller-sim-final controller-sim-timed proof check-floorplan-final gray-skew-final gate-timing \
               handoff-sdc-compare handoff-sdc-compare-corners wrap-sim wrap-sim-final spare-reach

.PHONY: $(addprefix eco3-,$(ECO3_CHECKS)) eco3-signoff-record

# The patched RTL's netlist is the reference of the ECO's equivalence check.
$(addprefix eco3-,$(ECO3_CHECKS) signoff-record): eco3-%: eco3-gds eco3-synth $(ECO3_SRC)/design.json \
        | $(ECO3_FLOW)/views $(ECO3_FLOW)/synth $(ECO3_FLOW)/place
	$(eco3_layout_present)
	test -s $(ECO3_REF)/synth/$(PDV4_DESIGN).v
	$(ECO3_MAKE) $*

# The abstract of the ECO's layout must equal release 3.0's, built from run
# 39, byte for byte past its first line
.PHONY: eco3-lef-equal

eco3-lef-equal:
	test -s $(ECO3_FLOW)/handoff/$(PDV4_DESIGN).lef && test -s $(PDV4_FLOW)/handoff/$(PDV4_DESIGN).lef
	cmp <(tail -n +2 $(PDV4_FLOW)/handoff/$(PDV4_DESIGN).lef) <(tail -n +2 $(ECO3_FLOW)/handoff/$(PDV4_DESIGN).lef)
	echo "eco3-lef-equal: the ECO's abstract equals release 3.0's"

# Worst setup and hold paths through the used spares and through each touched
# net, in func, shift and capture, on the extracted wires
.PHONY: eco3-paths

eco3-paths: eco3-gds
	$(eco3_layout_present)
	mkdir -p $(ECO3)/check
	rm -f $(ECO3)/check/eco_paths.rpt
	cells="$$(awk 'NR > 1 {print $$3}' $(ECO3_FINAL)/spares_used.rpt)"; test -n "$$cells"; \
	FLOW_BLOCK_SETTINGS=pdv4/settings PATHS_DEF=$(ECO3_FINAL)/$(PDV4_DESIGN).def PATHS_SPEF_DIR=$(ECO3_FINAL) \
	    PATHS_REPORT=$(ECO3)/check/eco_paths.rpt PATHS_MODES="func shift capture" PATHS_CELLS="$$cells" \
	    PATHS_NETS=$(ECO3_FINAL)/touched_nets.txt \
	    openroad -no_splash -exit scripts/eco_paths.tcl > $(ECO3)/check/eco_paths.log
	grep '^ECO paths' $(ECO3)/check/eco_paths.rpt

# Layers on which the ECO's GDS differs from run 39's, by XOR of each layer:
# the masks that the change cuts
.PHONY: eco3-mask-layers

eco3-mask-layers: eco3-gds
	$(eco3_layout_present)
	test -s $(PDV4_FLOW)/final/$(PDV4_DESIGN).gds
	mkdir -p $(ECO3)/check
	rm -f $(ECO3)/check/mask_layers.rpt
	klayout -zz -r scripts/gds_layer_diff.py -rd before_gds=$(PDV4_FLOW)/final/$(PDV4_DESIGN).gds \
	    -rd after_gds=$(ECO3_FINAL)/$(PDV4_DESIGN).gds -rd top=$(PDV4_DESIGN) -rd report=$(ECO3)/check/mask_layers.rpt
	grep -qE '^cell instances differing [0-9]+ ' $(ECO3)/check/mask_layers.rpt
	awk 'NR == 1 || $$3 > 0' $(ECO3)/check/mask_layers.rpt

# Picture of the ECO's layout with the used spares marked, 400 px wide
.PHONY: eco3-picture

eco3-picture: eco3-gds scripts/picture.tcl scripts/picture_marks.py
	$(eco3_layout_present)
	mkdir -p $(ECO3)/picture
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$$(mktemp -d) FLOW_BLOCK_SETTINGS=pdv4/settings \
	    PICTURE_DEF=$(ECO3_FINAL)/$(PDV4_DESIGN).def PICTURE_PNG=$(ECO3)/picture/layout.png \
	    openroad -no_splash -exit scripts/picture.tcl > $(ECO3)/picture/picture.log
	awk 'NR > 1 {print $$3}' $(ECO3_FINAL)/spares_used.rpt > $(ECO3)/picture/used.txt
	test -s $(ECO3)/picture/used.txt
	grep -v -w -F -f $(ECO3)/picture/used.txt $(ECO3_FINAL)/$(PDV4_DESIGN).def > $(ECO3)/picture/without_used.def
	python3 scripts/picture_marks.py $(ECO3)/picture/layout.png $(ECO3)/picture/without_used.def \
	    $(ECO3_FINAL)/$(PDV4_DESIGN).def $(ECO3)/picture/marked.png 14
	convert $(ECO3)/picture/marked.png -resize 400x -colors 64 $(ECO3)/picture/marked_small.png

# ==============================================================================
# Sign-off and CI steps
# ==============================================================================

# Steps of make signoff for ECO 3, once the derivative's layout is built
ECO3_SIGNOFF_STEPS := done done-release $(addprefix eco3-,$(ECO3_CHECKS)) eco3-lef-equal eco3-paths eco3-mask-layers eco3-net-slews eco3-spares-left \
                      derivative-defs-equal

# Lock, design and bench of the ECO's sources
.PHONY: eco3-bench

eco3-bench: $(ECO3_SRC)/design.json
	signoff run signoff/$(PDV4_DESIGN)_eco3.toml --only lock,design,bench -j $(PDV4_THREADS) --out $(ECO3)/signoff/bench
