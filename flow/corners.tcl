# ------------------------------------------------------------------------------
# corners.tcl : common setup with the slow and fast corners
# ------------------------------------------------------------------------------

source flow/settings
define_corners $slow_corner $fast_corner

# The common setup reads each view once; with two corners defined, each view
# must be read for both, the cells' fast view standing in for the slow one.
rename read_liberty read_liberty_of_corner
proc read_liberty {file} {
    read_liberty_of_corner -corner $::slow_corner $file
    if {$file eq $::slow_lib} {
        read_liberty_of_corner -corner $::fast_corner $::fast_lib
    } else {
        read_liberty_of_corner -corner $::fast_corner $file
    }
}
source flow/setup.tcl
rename read_liberty ""
rename read_liberty_of_corner read_liberty

set_routing_layers -clock [join $clock_layers -]
