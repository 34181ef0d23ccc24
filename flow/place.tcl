# Placement in steps: global, detail, and timing reports per mode
source [file join [file dirname [info script]] config.tcl]

set step $::env(PLACE_STEP)

proc set_parasitics {} {
    global platform_dir signal_layers
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers
}

# Every endpoint must have a constraint. Scan inputs of flops whose chain is
# not stitched yet float, so they are counted apart and reported.
proc unstitched_scan_pins {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin {SCD SCE} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
                incr count
            }
        }
    }
    return $count
}

proc check_constraints {tag} {
    global report_dir
    set report $report_dir/${tag}_check_setup.rpt
    check_setup -verbose -unconstrained_endpoints > $report
    set unconstrained 0
    set scan_pins 0
    set fh [open $report]
    while {[gets $fh line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string match Warning:* $line]} {
            continue
        }
        if {[regexp {/(SCD|SCE)$} $line]} {
            incr scan_pins
        } else {
            incr unconstrained
        }
    }
    close $fh
    set floating [unstitched_scan_pins]
    if {$scan_pins > $floating} {
        incr unconstrained [expr {$scan_pins - $floating}]
    }
    if {$floating > 0} {
        utl::warn FLW 43 "$floating scan inputs are not stitched yet"
    }
    if {$unconstrained > 0} {
        utl::error FLW 40 "$unconstrained unconstrained endpoints, see $report"
    }
}

proc report_timing_summary {tag} {
    global report_dir
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $report_dir/${tag}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -digits 3 > $report_dir/${tag}_hold.rpt
    report_check_types -max_slew -max_capacitance -violators > $report_dir/${tag}_limits.rpt
    report_check_types -max_slew -max_capacitance -violators
}

if {$step eq "global"} {
    read_db $build_dir/pdn.odb
    read_libraries
    read_constraints [flow_sdc]
    set_parasitics
    set_dont_use $dont_use_cells
    check_constraints floorplan

    # Timing-driven mode needs the slew and load of the unbuffered netlist, so
    # routability is the fallback if it fails on this kit.
    set placement_args [list -density $place_density -routability_driven]
    if {$timing_driven} {
        lappend placement_args -timing_driven
    }
    if {[catch {global_placement {*}$placement_args} message]} {
        utl::warn FLW 41 "timing-driven global placement failed ($message), placing for routability"
        global_placement -density $place_density -routability_driven
    }
    estimate_parasitics -placement
    report_timing_summary global_place
    write_db $build_dir/global_place.odb
} elseif {$step eq "detail"} {
    read_db $build_dir/global_place.odb
    read_libraries
    read_constraints [flow_sdc]
    set_parasitics
    set_dont_use $dont_use_cells

    detailed_placement
    check_placement -verbose -report_file_name $report_dir/check_placement.rpt
    estimate_parasitics -placement
    report_timing_summary place
    report_design_area
    write_db $build_dir/place.odb
    write_def $build_dir/place.def
} elseif {$step eq "report"} {
    # one mode, slow corner alone, as sign-off reads it
    set mode $::env(MODE)
    read_db $build_dir/place.odb
    read_libraries slow
    read_constraints [dict get $mode_sdcs $mode]
    set_parasitics
    estimate_parasitics -placement
    report_timing_summary place_$mode
} else {
    utl::error FLW 42 "unknown PLACE_STEP $step"
}
