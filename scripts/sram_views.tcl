# ------------------------------------------------------------------------------
# sram_views.tcl : run-time SRAM LEF and Liberty for the layout
# ------------------------------------------------------------------------------
#
# Usage: tclsh scripts/sram_views.tcl OUTPUT_FOLDER
#
# The kit's LEF states no antenna gate area, so the router would not protect
# the SRAM inputs: each input pin gets ANTENNAGATEAREA 0.06. The kit's Liberty
# limits the slew on the address and mask pins to 0.04 ns, which no cell meets
# and which stops design repair, so that limit is dropped here and the
# constraints set one instead.

set macro   sky130_sram_2kbyte_1rw1r_32x512_8
set kit     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out_dir [lindex $argv 0]
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# LEF: antenna gate area on every input pin
set lines {}
set inputs 0
foreach line [split [read_text $kit/lef/$macro.lef] \n] {
    lappend lines $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend lines "      ANTENNAGATEAREA 0.06 ;"
        incr inputs
    }
}
if {$inputs != 59} {
    error "expected 59 input pins in $macro.lef, found $inputs"
}
write_text $out_dir/$macro.lef [join $lines \n]

# Liberty: no slew limit on address and mask buses
set lines {}
set bus ""
set dropped 0
foreach line [split [read_text $kit/lib/${macro}_TT_1p8V_25C.lib] \n] {
    if {[regexp {^\s*bus\((\w+)\)} $line -> name]} {
        set bus $name
    }
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line] && [regexp {^(addr|wmask)} $bus]} {
        incr dropped
        continue
    }
    lappend lines $line
}
if {$dropped != 3} {
    error "expected 3 address and mask slew limits in the Liberty, found $dropped"
}
write_text $out_dir/${macro}_TT_1p8V_25C.lib [join $lines \n]

puts "sram views: $inputs antenna gate areas, $dropped slew limits dropped, in $out_dir"
