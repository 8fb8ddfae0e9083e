# ------------------------------------------------------------------------------
# pdv4b.mk : revision B of the derivative, a second base layout of inkster_pdv4
# ------------------------------------------------------------------------------
#
# Revision B is the derivative with DONE and REVISION 3, laid out in an
# outline of its own (plan, section 17). Its sources are the derivative's
# with the patches of DONE (pdv4b/rtl.patch, eco3/model.patch and
# eco3/tb.patch), which pdv4b/derive.py applies to a copy under
# build/pdv4b/src. Every stage and check of the block runs on it in a make of
# its own, with its folders, its sign-off configuration and its settings in
# pdv4b/settings.

PDV4B         := build/pdv4b
PDV4B_FLOW    := $(PDV4B)/flow
PDV4B_SRC     := $(PDV4B)/src
PDV4B_PATCHES := pdv4b/rtl.patch eco3/model.patch eco3/tb.patch

.PHONY: pdv4b-source

pdv4b-source: $(PDV4B_SRC)/design.json

$(PDV4B_SRC)/inputs.sha256: FORCE $(PDV4_SRC)/design.json
	$(call stamp,$(PDV4B_PATCHES) pdv4b/derive.py $(PDV4_SRC)/design.json $(shell find $(addprefix $(PDV4_SRC)/,$(BLOCK_COPIED)) -type f 2> /dev/null | sort))

$(PDV4B_SRC)/design.json: $(PDV4B_SRC)/inputs.sha256
	python3 pdv4b/derive.py $(PDV4_SRC) $(PDV4B_SRC) > $@.new
	mv $@.new $@

PDV4B_TERMS := $(PDV4B_FLOW)/synth/term_groups.tcl

PDV4B_MAKE = $(MAKE) --no-print-directory THREADS=$(PDV4B_THREADS) DESIGN=$(PDV4_DESIGN) BUILD=$(PDV4B_FLOW) CHECKS=$(PDV4B) \
             SIGNOFF_CONFIG=signoff/inkster_pdv4b.toml DESIGN_JSON=$(PDV4B_SRC)/design.json \
             FLOW_BLOCK_SETTINGS=pdv4b/settings SOURCE_DIR=$(PDV4B_SRC) PLACE_INPUTS=$(PDV4B_TERMS) \
             PICTURE_MARKS='$(PDV4B_PICTURE_MARKS)'

# The picture marks the clock gates with their buffers and leaves, and the
# spares
PDV4B_PICTURE_MARKS := ^\s*- \S+ sky130_fd_sc_hd__sdlclkp|^\s*- spare_|^\s*- core_gate_

# Spare groups by the drivers of each flow's commit and last position, found
# in the synthesized netlist before placement (plan, section 17.4)
$(PDV4B_FLOW)/synth/term_groups.sha256: FORCE $(PDV4B_FLOW)/synth/$(PDV4_DESIGN).v
	$(call stamp,$(PDV4B_FLOW)/synth/$(PDV4_DESIGN).v pdv4b/terms.py scripts/eco_terms.py scripts/eco_cones.py scripts/term_groups.py $(SLOW_LIB))

$(PDV4B_TERMS): $(PDV4B_FLOW)/synth/term_groups.sha256
	python3 pdv4b/terms.py parts > $(@D)/term_parts.txt
	python3 scripts/eco_terms.py $(@D)/$(PDV4_DESIGN).v $(SLOW_LIB) pdv4b/terms.py $(@D)/terms_found.rpt > $(@D)/terms_found.log
	python3 scripts/term_groups.py $(@D)/terms_found.rpt $(@D)/term_parts.txt $@.new commit "last position"
	mv $@.new $@

# Any stage or check of the block, on revision B: make pdv4b-STAGE
pdv4b-%: $(PDV4B_SRC)/design.json
	$(PDV4B_MAKE) $*

# Revision B's layout runs at a thread count of its own, so that it can run
# beside the other levels' chains, and its results repeat at that count
PDV4B_THREADS := 8

# ==============================================================================
# Sign-off and CI steps
# ==============================================================================

# Revision B's layout to GDS, its hand-off views, sign-off and every project
# check of the derivative on its layout, with the spare checks on the layout,
# after a change of ECO 3's size and against the drivers of a change's terms
PDV4B_CHECKS := handoff signoff-full clock-report clock-budget sram-timing scan-shift-final xcheck controller-sim \
                controller-sim-final controller-sim-timed proof check-floorplan-final check-floorplan-subtree-fails \
                gray-skew-final gate-timing handoff-sdc-compare handoff-sdc-compare-corners wrap-sim wrap-sim-final \
                spare-reach clock-power-levels reset-cut
PDV4B_SIGNOFF_STEPS := pdv4b-gds $(addprefix pdv4b-,$(PDV4B_CHECKS)) pdv4b-spare-change pdv4b-spare-change-fails \
                       pdv4b-spare-terms pdv4b-spare-terms-fails pdv4b-spare-room pdv4b-defs-equal

# Revision B's routed DEF against the hash of run 57, release 4.0's layout
.PHONY: pdv4b-defs-equal

pdv4b-defs-equal:
	sha256sum --check runs/pdv4b_defs.sha256

# Sign-off's lock, design, bench, coverage and mutants of revision B's
# sources, and its synthesis, placement and early sign-off
PDV4B_CI_STEPS := pdv4b-bench pdv4b-synth pdv4b-place pdv4b-early

include pdv4b/checks.mk
