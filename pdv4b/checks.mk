# ------------------------------------------------------------------------------
# checks.mk : spare checks of revision B
# ------------------------------------------------------------------------------

PDV4B_DEF     := $(PDV4B_FLOW)/final/$(PDV4_DESIGN).def
PDV4B_NETLIST := $(PDV4B_FLOW)/final/$(PDV4_DESIGN).v

# The layouts are read where they stand rather than named as prerequisites,
# so that a check never starts a layout stage of its own
spare_layout = test -s $(1) || { echo "$@: FAIL no file $(1)"; exit 1; }

# Spare reach script on a layout: $(1) DEF, $(2) report, $(3) change to take
spare_reach_run = FLOW_BLOCK_SETTINGS=pdv4b/settings REACH_DEF=$(1) REACH_REPORT=$(2) REACH_TAKE=$(3) \
    openroad -no_splash -exit scripts/spare_reach.tcl > $(basename $(2)).log 2>&1

# Nets of the terms in a netlist: $(1) netlist, $(2) output folder
define spare_terms_search
	mkdir -p $(2)
	rm -f $(2)/spare_terms.rpt $(2)/terms_found.rpt
	python3 pdv4b/terms.py > $(2)/registers.txt
	python3 pdv4b/terms.py parts > $(2)/parts.txt
	python3 scripts/eco_terms.py $(1) $(SLOW_LIB) pdv4b/terms.py $(2)/terms_found.rpt > $(2)/terms_found.log
endef

# Spares by the terms' drivers on a layout: $(1) DEF, $(2) output folder
spare_terms_run = FLOW_BLOCK_SETTINGS=pdv4b/settings TERMS_DEF=$(1) TERMS_FOUND=$(2)/terms_found.rpt \
    TERMS_REGISTERS=$(2)/registers.txt TERMS_PARTS=$(2)/parts.txt TERMS_REPORT=$(2)/spare_terms.rpt \
    openroad -no_splash -exit scripts/spare_terms.tcl > $(2)/spare_terms.log 2>&1

.PHONY: pdv4b-spare-change pdv4b-spare-change-fails pdv4b-spare-terms pdv4b-spare-terms-fails pdv4b-spare-room \
        pdv4b-spare-room-fails

# ==============================================================================
# Spares after a change
# ==============================================================================

# ECO 3's 70 gates take their spares first, and the groups are measured on
# the spares left
pdv4b-spare-change: pdv4b/change.txt scripts/spare_reach.tcl
	$(call spare_layout,$(PDV4B_DEF))
	mkdir -p $(PDV4B)/spare_change
	rm -f $(PDV4B)/spare_change/spare_change.rpt
	$(call spare_reach_run,$(PDV4B_DEF),$(PDV4B)/spare_change/spare_change.rpt,pdv4b/change.txt) \
	    || { grep -A 80 '^spare-reach: FAIL' $(PDV4B)/spare_change/spare_change.rpt \
	         || tail -n 20 $(PDV4B)/spare_change/spare_change.log; exit 1; }
	grep '^spare-reach: PASS' $(PDV4B)/spare_change/spare_change.rpt

# Each group holds ECO 3's gates and one spare of each kind more, so the same
# change taken twice must leave a kind of a flow or read select group beyond
# its reach. A flip-flop asked for regs_address must find no spare, since
# every spare flip-flop hangs on the core_clk tree and the group is on
# axi_clk.
pdv4b-spare-change-fails: pdv4b/change.txt scripts/spare_reach.tcl
	$(call spare_layout,$(PDV4B_DEF))
	mkdir -p $(PDV4B)/spare_change/fails
	rm -f $(PDV4B)/spare_change/fails/*.rpt
	cat pdv4b/change.txt pdv4b/change.txt > $(PDV4B)/spare_change/fails/twice.txt
	if $(call spare_reach_run,$(PDV4B_DEF),$(PDV4B)/spare_change/fails/twice.rpt,$(PDV4B)/spare_change/fails/twice.txt); then \
	    echo "pdv4b-spare-change-fails: the check passed ECO 3's change taken twice"; exit 1; fi
	grep -E '^  (ab|ba)_(flow[123]|read_select): \S+ [0-9.]+ um from the centre, over the reach' \
	    $(PDV4B)/spare_change/fails/twice.rpt
	echo "rev_done sky130_fd_sc_hd__dfxtp_1 regs_address" > $(PDV4B)/spare_change/fails/axi_flop.txt
	if $(call spare_reach_run,$(PDV4B_DEF),$(PDV4B)/spare_change/fails/axi_flop.rpt,$(PDV4B)/spare_change/fails/axi_flop.txt); then \
	    echo "pdv4b-spare-change-fails: the check found a spare flip-flop on axi_clk"; exit 1; fi
	grep -q '^spare-reach: FAIL gates left without a spare 1,' $(PDV4B)/spare_change/fails/axi_flop.rpt
	grep '^  rev_done: no free spare of dfxtp_1 left for regs_address$$' $(PDV4B)/spare_change/fails/axi_flop.rpt
	echo "pdv4b-spare-change-fails: the check failed on both bad changes, as it must"

# ==============================================================================
# Spares by the terms' drivers
# ==============================================================================

# The term search reads the routed netlist, since the drivers must be the
# layout's own cells
pdv4b-spare-terms: pdv4b/terms.py scripts/eco_terms.py scripts/spare_terms.tcl
	$(call spare_layout,$(PDV4B_DEF))
	$(call spare_layout,$(PDV4B_NETLIST))
	$(call spare_terms_search,$(PDV4B_NETLIST),$(PDV4B)/spare_terms)
	$(call spare_terms_run,$(PDV4B_DEF),$(PDV4B)/spare_terms) \
	    || { grep -A 120 '^spare-terms: FAIL' $(PDV4B)/spare_terms/spare_terms.rpt \
	         || tail -n 20 $(PDV4B)/spare_terms/spare_terms.log; exit 1; }
	grep '^spare-terms: PASS' $(PDV4B)/spare_terms/spare_terms.rpt

# The check must fail on a copy of the layout whose nor2_1 spares all stand
# at the die's corner, far beyond their 50 um reach. The term search reads
# the layout's own netlist, as above.
pdv4b-spare-terms-fails: pdv4b/terms.py scripts/eco_terms.py scripts/spare_terms.tcl
	$(call spare_layout,$(PDV4B_DEF))
	$(call spare_layout,$(PDV4B_NETLIST))
	$(call spare_terms_search,$(PDV4B_NETLIST),$(PDV4B)/spare_terms/fails)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/^( *- spare_\S+ sky130_fd_sc_hd__nor2_1 .*\+ (PLACED|FIXED) \( )[0-9]+ [0-9]+ /\110000 10000 /' \
	    $(PDV4B_DEF) > $(PDV4B)/spare_terms/fails/moved.def
	test $$(diff $(PDV4B_DEF) $(PDV4B)/spare_terms/fails/moved.def | grep -c '^> .*sky130_fd_sc_hd__nor2_1') -ge 50
	if $(call spare_terms_run,$(PDV4B)/spare_terms/fails/moved.def,$(PDV4B)/spare_terms/fails); then \
	    echo "pdv4b-spare-terms-fails: the check passed a layout with every nor2_1 spare moved away"; exit 1; fi
	grep -q '^spare-terms: FAIL distances over the reach [1-9][0-9]*, drivers not in the layout 0,' \
	    $(PDV4B)/spare_terms/fails/spare_terms.rpt
	grep -E '^  ba flow 2 commit: nor2_1 [0-9.]+ um from its nearest driver \(net \S+\), over the reach of 50 um' \
	    $(PDV4B)/spare_terms/fails/spare_terms.rpt
	echo "pdv4b-spare-terms-fails: the check failed on the layout with the nor2_1 spares moved away, as it must"

# ==============================================================================
# Routing room at the spares
# ==============================================================================

# Routed wire over each group against the block average
pdv4b-spare-room: scripts/spare_room.py
	$(call spare_layout,$(PDV4B_DEF))
	mkdir -p $(PDV4B)/spare_room
	python3 scripts/spare_room.py $(PDV4B_DEF) $(PDV4B)/spare_room/revision_b.rpt $(CELL_LEFS) \
	    > $(PDV4B)/spare_room/revision_b.log || { tail -n 1 $(PDV4B)/spare_room/revision_b.log; exit 1; }
	tail -n 1 $(PDV4B)/spare_room/revision_b.rpt

# The placed layout has no routed wire, so the measurement must refuse it
# rather than give every window a density of 0
pdv4b-spare-room-fails: scripts/spare_room.py
	$(call spare_layout,$(PDV4B_FLOW)/place/placed.def)
	mkdir -p $(PDV4B)/spare_room/fails
	if python3 scripts/spare_room.py $(PDV4B_FLOW)/place/placed.def $(PDV4B)/spare_room/fails/placed.rpt $(CELL_LEFS) \
	    > $(PDV4B)/spare_room/fails/placed.log; then \
	    echo "pdv4b-spare-room-fails: the measurement took the placed layout"; exit 1; fi
	grep '^spare-room: FAIL .* has no routed wire on met1, met2, met3, met4$$' $(PDV4B)/spare_room/fails/placed.log
	echo "pdv4b-spare-room-fails: the measurement refused the placed layout, as it must"
