# ------------------------------------------------------------------------------
# remove_ports.tcl : turn output ports of a netlist into inner wires
# ------------------------------------------------------------------------------
#
# Usage: tclsh scripts/remove_ports.tcl IN.v OUT.v PORT..
#
# For the equivalence check of the scanned netlist against the RTL, whose
# scan outputs are tied low and which the stitched chains drive.

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source r]
set text [read $channel]
close $channel

# Port list of the first module
set open [string first ( $text]
set close [string first ) $text $open]
set names [lmap name [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ,] {string trim $name}]
set kept [lsearch -all -inline -not -exact $names [lindex $ports 0]]
foreach port [lrange $ports 1 end] {
    set kept [lsearch -all -inline -not -exact $kept $port]
}
if {[llength $kept] != [llength $names] - [llength $ports]} {
    error "remove_ports: not every port of $ports is in the port list"
}
set text [string replace $text [expr {$open + 1}] [expr {$close - 1}] [join $kept ",\n    "]]

# Declarations become wires
foreach port $ports {
    set count [regsub -line "^(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+[string map {[ \\[ ] \\]} $port]\\s*;" $text "\\1wire\\2 $port;" text]
    if {$count != 1} {
        error "remove_ports: no output declaration of $port"
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
