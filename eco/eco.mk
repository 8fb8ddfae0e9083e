# ------------------------------------------------------------------------------
# eco.mk : spare sizing and path report for functional ECOs
# ------------------------------------------------------------------------------
#
# A functional ECO synthesizes its patched RTL, copies the changed registers'
# cones into the routed database (scripts/eco_cones.py, then a stage script
# such as flow/eco1.tcl) and reports the paths through the new cells
# (scripts/eco_paths.tcl).

ECO := $(CHECKS)/eco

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
