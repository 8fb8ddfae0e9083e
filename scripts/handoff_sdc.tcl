# ------------------------------------------------------------------------------
# handoff_sdc.tcl : stand-alone hand-off SDC of one mode
# ------------------------------------------------------------------------------
#
# openroad -no_splash -exit scripts/handoff_sdc.tcl, from the project root.
# Environment: HANDOFF_MODE (func, shift or capture), HANDOFF_DIR (output
# folder), HANDOFF_CORNER (both, the default, or one corner), HANDOFF_SDC
# (default constraints/MODE.sdc), HANDOFF_DEF and HANDOFF_SPEF_DIR (default:
# the routed block). Writes HANDOFF_DIR/MODE.sdc for both corners or
# HANDOFF_DIR/MODE_CORNER.sdc for one, and exits 1 on any line that it cannot
# write as plain SDC.

source flow/settings

proc fail {message} {
    puts "HANDOFF SDC FAIL: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

set mode     [setting HANDOFF_MODE]
set out_dir  [setting HANDOFF_DIR]
set def_file [setting HANDOFF_DEF build/flow/final/$design_top.def]
set spef_dir [setting HANDOFF_SPEF_DIR build/flow/final]
set sdc_file [setting HANDOFF_SDC constraints/$mode.sdc]
set corner   [setting HANDOFF_CORNER both]

set libraries [dict create $slow_corner $slow_lib $fast_corner $fast_lib]
if {$corner eq "both"} {
    set corners  [dict keys $libraries]
    set out_name $mode.sdc
    set scope    ""
} elseif {[dict exists $libraries $corner]} {
    set corners  [list $corner]
    set out_name ${mode}_$corner.sdc
    set scope    " at $corner"
} else {
    fail "HANDOFF_CORNER is both, $slow_corner or $fast_corner, not $corner"
}

foreach file [list $sdc_file $def_file {*}[lmap corner $corners { file join $spef_dir $corner.spef }]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# ==============================================================================
# Layout at the corners of the file
# ==============================================================================

# Each port budget names the register nearest the mean clock arrival at the
# corners loaded here, and the register chosen at one corner alone can sit a
# few picoseconds of latency away from the one chosen at both. The file of
# both corners is for a timer that loads both in one session. A timer that
# loads one corner a session reads the file of that corner, which is written
# from that corner alone, as sign-off loads it, so that it names the pins
# that the mode SDC picks there.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {[llength $corners] > 1} {
    define_corners {*}$corners
    read_liberty -corner $slow_corner $slow_lib
    read_liberty -corner $fast_corner $fast_lib
    foreach corner $corners {
        read_liberty -corner $corner $sram_lib
    }
} else {
    read_liberty [dict get $libraries $corners]
    read_liberty $sram_lib
}
read_def $def_file
foreach corner $corners {
    if {[llength $corners] > 1} {
        read_spef -corner $corner [file join $spef_dir $corner.spef]
    } else {
        read_spef [file join $spef_dir $corner.spef]
    }
}
set ::clock_tree_built 1

# ==============================================================================
# Translation
# ==============================================================================

# Each command of the mode SDC is written out with its variables replaced by
# the text that set them, and then run, so that the port budgets that follow
# are measured with the constraints before them in force.

set words {}

proc plain {text} {
    set result ""
    while {[regexp -indices {(?:\{\*\})?\$(\w+)} $text match name]} {
        set variable [string range $text {*}$name]
        if {![dict exists $::words $variable]} {
            fail "no text for the variable $variable"
        }
        append result [string range $text 0 [lindex $match 0]-1] [dict get $::words $variable]
        set text [string range $text [lindex $match 1]+1 end]
    }
    return $result$text
}

# Anything outside braces that Tcl would still substitute or expand
proc check_plain {text where} {
    set bare $text
    while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
    if {[regexp {\$|\{\*\}|\\$} $bare]} {
        fail "$where: not plain SDC: $text"
    }
}

proc pin_text {pin} {
    set name [get_full_name $pin]
    set found [get_pins -quiet $name]
    if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
        fail "reference pin $name does not resolve to itself"
    }
    return "\[get_pins {$name}\]"
}

# The words of at_mean_arrival as SDC text
proc reference_text {value} {
    set text {}
    foreach {option object} $value {
        switch -- $option {
            -clock         { lappend text "-clock [get_name [get_clocks $object]]" }
            -reference_pin { lappend text "-reference_pin [pin_text $object]" }
            default        { fail "unknown option $option from at_mean_arrival" }
        }
    }
    return [join $text " "]
}

proc is_rule {line} {
    regexp {^# -{20,}$} $line
}

# Lines of the output for the commands of a file or a body
proc translate {text file} {
    set lines [split $text \n]
    set output {}
    set command {}
    set first 0
    set number 0
    if {[is_rule [lindex $lines 0]] && [is_rule [lindex $lines 2]]} {
        set lines [lrange $lines 3 end]
        set number 3
    }
    foreach line $lines {
        incr number
        if {$command eq ""} {
            set first $number
            if {[string trim $line] eq ""} {
                lappend output ""
                continue
            }
            if {[string index [string trim $line] 0] eq "#"} {
                lappend output [string trimleft $line]
                continue
            }
        }
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        lappend output {*}[translate_command [string trim $command] "$file:$first"]
        set command {}
    }
    if {$command ne ""} {
        fail "$file:$first: command not complete"
    }
    return $output
}

proc translate_command {command where} {
    set name [lindex [regexp -inline {^\S+} $command] 0]
    switch -- $name {
        set {
            if {![regexp {^set\s+(\w+)\s+(.+)$} $command -> variable value]} {
                fail "$where: cannot read: $command"
            }
            if {[regexp {^\[at_mean_arrival\s+\w+\]$} $value]} {
                dict set ::words $variable [reference_text [uplevel #0 [string range $value 1 end-1]]]
            } elseif {[regexp {^\[get_\w+ .*\]$} $value]} {
                dict set ::words $variable [plain $value]
            } else {
                fail "$where: a variable that is not an object query: $command"
            }
            return {}
        }
        source {
            if {[regexp {^source\s+\[file join \[file dirname \[info script\]\] (\S+)\]$} $command -> included]} {
                set path [file join [file dirname $::sdc_file] $included]
                set stream [open $path]
                set text [read $stream]
                close $stream
                return [translate [string trimright $text] $path]
            }
            if {[regexp {^source\s+(\S+/sdc\.tcl)$} $command -> helper] && [file readable $helper]} {
                uplevel #0 [list source $helper]
                return {}
            }
            fail "$where: cannot inline: $command"
        }
        if {
            if {[llength $command] != 3} {
                fail "$where: only a plain if is read: $command"
            }
            if {[uplevel #0 [list expr [lindex $command 1]]]} {
                return [translate [string trim [lindex $command 2]] $where]
            }
            return {}
        }
        proc - foreach - for - while - eval - uplevel - namespace {
            fail "$where: cannot write as plain SDC: $command"
        }
    }
    set text [plain $command]
    check_plain $text $where
    if {[catch {uplevel #0 $text} message]} {
        fail "$where: $message: $text"
    }
    return [split $text \n]
}

set stream [open $sdc_file]
set source_text [read $stream]
close $stream

set body [translate [string trimright $source_text] $sdc_file]

# ==============================================================================
# Output
# ==============================================================================

# One blank line between blocks
set lines {}
foreach line $body {
    if {$line eq "" && ([llength $lines] == 0 || [lindex $lines end] eq "")} {
        continue
    }
    lappend lines $line
}
while {[llength $lines] && [lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
}

set rule "# [string repeat - 78]"
set banner [list $rule "# $out_name : generated by scripts/handoff_sdc.tcl from $sdc_file$scope" $rule ""]

file mkdir $out_dir
set out_file [file join $out_dir $out_name]
set stream [open $out_file.new w]
fconfigure $stream -translation lf
puts $stream [join [concat $banner $lines] \n]
close $stream
file rename -force $out_file.new $out_file
puts "HANDOFF SDC: wrote $out_file, [llength $lines] lines"
