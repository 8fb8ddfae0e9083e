# ------------------------------------------------------------------------------
# scan_swap.tcl : replace flip-flops by their mux-D scan twins
# ------------------------------------------------------------------------------
#
# Every flip-flop outside the clock controllers becomes sky130_fd_sc_hd__sdf*
# of the same drive. SCE joins the scan enable now; SCD stays open until the
# chains are stitched after the first global placement. The scan cell has more
# pins, so each flip-flop is made anew under its own name; timing exceptions
# that name the old cell drop out of this session only (STA-3294), since every
# later stage reads the constraints again.

set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable
}

proc excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__df(\w+)_(\d+)$} $master_name -> kind drive]} {
        continue
    }
    set name [$inst getName]
    if {[excluded $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__sdf${kind}_$drive]
    if {$scan_master eq "NULL"} {
        error "scan_swap: $name ($master_name) has no scan twin"
    }

    # New cell in the old one's place, with its name and nets
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}

global_connect
puts "scan_swap: $swapped flip-flops swapped, $kept left in the clock controllers"
