# ------------------------------------------------------------------------------
# hierarchy.tcl : instance paths of a module in the elaborated design
# ------------------------------------------------------------------------------
#
# Reads the hierarchical Verilog that synthesis writes beside its netlist
# (one module per variant, instances by name) and answers with the dotted
# paths of every instance of a module, as the flat netlist names them.

proc module_paths {hierarchy_file top module} {
    set channel [open $hierarchy_file r]
    set text [read $channel]
    close $channel

    # Module bodies
    set bodies [dict create]
    foreach {whole name body} [regexp -all -inline -line {^module\s+(\S+?)\s*\(.*?$((?:\n(?!endmodule).*)*)} $text] {
        dict set bodies $name $body
    }

    # Instances: a line that starts with a known module name
    set children [dict create]
    dict for {name body} $bodies {
        set list {}
        foreach line [split $body \n] {
            if {[regexp {^\s+(\S+)\s+(\\\S+|[A-Za-z_]\w*)\s*\($} $line -> child instance]} {
                if {[dict exists $bodies $child]} {
                    lappend list $child [string trimleft $instance \\]
                }
            }
        }
        dict set children $name $list
    }

    set found {}
    set stack [list [list $top ""]]
    while {[llength $stack]} {
        lassign [lindex $stack end] name path
        set stack [lrange $stack 0 end-1]
        foreach {child instance} [dict get $children $name] {
            set child_path [expr {$path eq "" ? $instance : "$path.$instance"}]
            if {$child eq $module || [string match ${module}__* $child]} {
                lappend found $child_path
            }
            lappend stack [list $child $child_path]
        }
    }
    return [lsort $found]
}
