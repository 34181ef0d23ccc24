# Read-back of a hand-off view by the tool that uses it
source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] view_corners.tcl]

set view $::env(CHECK_VIEW)
set path [file normalize $::env(CHECK_FILE)]

proc fail {message} {
    puts "VIEW FAIL $::view: $message"
    exit 1
}

proc pass {message} {
    puts "VIEW PASS $::view: $message"
    exit 0
}

# The reader's own error or warning on a damaged file is a failure.
proc read_or_fail {command} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} error]
    set log [utl::teeStringEnd]
    if {$failed} {
        regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*} $log error
        fail "[file tail $::path]: $error"
    }
    if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*} $log warning]} {
        fail "[file tail $::path]: $warning"
    }
}

set signal_ports 56
set supply_ports 4
set die_side 2381.2

if {$view eq "lef"} {
    read_lef $tech_lef
    read_or_fail {read_lef $path}
    set master [[ord::get_db] findMaster $design_name]
    if {$master eq "NULL"} {
        fail "no macro $design_name"
    }
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($unit)}]
    set height [expr {[$master getHeight] / double($unit)}]
    set signals 0
    set supplies 0
    set bond_pads 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            incr supplies
        } else {
            incr signals
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "TopMetal2"} {
                    fail "pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
                }
                incr bond_pads
            }
        }
    }
    set obstructed {}
    foreach box [$master getObstructions] {
        lappend obstructed [[$box getTechLayer] getName]
    }
    set obstructed [lsort -unique $obstructed]
    if {$width != $die_side || $height != $die_side} {
        fail "size $width x $height um"
    }
    if {$signals != $signal_ports || $supplies != $supply_ports || $bond_pads != 72} {
        fail "$signals signal and $supplies supply pins on $bond_pads bond pads"
    }
    if {[llength $obstructed] != 7} {
        fail "obstructions on [join $obstructed {, }] only"
    }
    pass "$design_name $width x $height um, $signals signal and $supplies supply pins on $bond_pads bond pads, obstructions on [llength $obstructed] layers"
} elseif {$view eq "liberty"} {
    read_or_fail {read_liberty $path}
    set cells [get_lib_cells -quiet */$design_name]
    if {[llength $cells] != 1} {
        fail "no cell $design_name"
    }
    # bus bits and single pins, without the bus names themselves
    set names {}
    foreach pin [get_lib_pins -quiet */$design_name/*] {
        lappend names [get_name $pin]
    }
    set ports 0
    foreach name $names {
        if {[string match {*\[*} $name] || [lsearch -glob $names "$name\\\[*"] < 0} {
            incr ports
        }
    }
    set arcs 0
    foreach arc_set [$cells timing_arc_sets] {
        incr arcs
    }
    if {$ports != $signal_ports + $supply_ports} {
        fail "$ports pins"
    }
    if {$arcs == 0} {
        fail "no timing arcs"
    }
    pass "[get_name [lindex [get_libs *] 0]] cell $design_name, $ports pins, $arcs arc sets"
} elseif {$view eq "spef"} {
    set corner $::env(CHECK_CORNER)
    read_lef $tech_lef
    read_lef $stdcell_lef
    read_lef $io_lef
    read_lef $bondpad_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_corner_libraries $corner
    read_verilog $::env(CHECK_NETLIST)
    link_design $design_name
    read_or_fail {read_spef $path}

    # Ports reach their pads on the bond pads' own wiring, which the
    # extractor leaves out. Any other driver without parasitics must drive
    # nothing.
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "no annotation report"
    }
    set ports 0
    set loaded {}
    foreach name [lrange [split $annotation \n] 1 end] {
        set name [string trim $name]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        if {[get_ports -quiet $name] ne ""} {
            incr ports
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net in {"" NULL}} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend loaded $name
        }
    }
    if {[llength $loaded] > 0} {
        fail "[llength $loaded] loaded drivers without parasitics, such as [lrange $loaded 0 2]"
    }
    pass "[file tail $path] on $design_name at the $corner corner, $unannotated drivers without parasitics: $ports ports and [expr {$unannotated - $ports}] pins that drive nothing"
} elseif {$view eq "sdc"} {
    read_db $::env(CHECK_DB)
    read_corner_libraries slow
    read_or_fail {read_sdc $path}
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock]
    }
    set clocks [lsort $clocks]
    if {[llength $clocks] != 4} {
        fail "clocks [join $clocks {, }]"
    }
    pass "[file tail $path] on the final database, clocks [join $clocks {, }]"
} else {
    fail "unknown view"
}
