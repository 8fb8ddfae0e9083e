# ------------------------------------------------------------------------------
# global_place.tcl : first global placement, then scan chains by location
# ------------------------------------------------------------------------------

source flow/setup.tcl

# Nets are weighted by timing, but the netlist stays as it is: the placer's own
# buffering and sizing added a quarter to the cell area, which the repair of the
# next stage does in a tenth of that.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed
save_stage global_place

source flow/scan_stitch.tcl
save_stage stitched
