# Placement in steps: global, detail, and timing reports per mode
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] diodes.tcl]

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

    # A forwarded clock leaves on its output port, which is a clock source, not a data endpoint.
    set clock_ports {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            foreach source [get_property $clock sources] {
                set port [get_ports -quiet [get_full_name $source]]
                if {[llength $port] && [get_property $port direction] eq "output"} {
                    lappend clock_ports [get_full_name $port]
                }
            }
        }
    }

    set unconstrained 0
    set scan_pins 0
    set fh [open $report]
    while {[gets $fh line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string match Warning:* $line] || $line in $clock_ports} {
            continue
        }
        if {[regexp {/(SCD|SCE)$} $line]} {
            incr scan_pins
        } else {
            incr unconstrained
            if {$unconstrained <= 10} {
                utl::warn FLW 44 "unconstrained endpoint $line"
            }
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
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${tag}_limits.rpt
    report_group_slack $tag
}

# setup slack by path group: each capture clock, then the crossings
proc report_group_slack {tag} {
    global report_dir
    set out [open $report_dir/${tag}_groups.rpt w]
    puts $out [format "%-12s %10s %10s %9s" group wns_ns tns_ns failing]
    foreach group {core_clk xing_clk ring_clk frame_clk {path delay} asynchronous} {
        # a path list lasts only until the next search
        set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
        if {![llength $worst]} {
            continue
        }
        set worst_slack [get_property [lindex $worst 0] slack]
        set failing [find_timing_paths -path_delay max -path_group [list $group] \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
        set tns 0.0
        foreach path $failing {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        set line [format "%-12s %10.3f %10.3f %9d" [string map {" " _} $group] \
            $worst_slack $tns [llength $failing]]
        puts $out $line
        utl::info FLW 50 "$tag $line"
    }
    close $out
}

# placed standard cells, fill and decap aside
proc report_cell_count {tag} {
    set count 0
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && ![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
            incr count
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    utl::info FLW 47 [format "%s: %d standard cells, %.0f um2" $tag $count $area]
}

# Cells that repair must keep: scan flops, clock gates
proc kept_cells {} {
    set scan_flops 0
    set clock_gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            incr scan_flops
        } elseif {[string match sg13g2_slgcp* $master]} {
            incr clock_gates
        }
    }
    return [list $scan_flops $clock_gates]
}

proc check_kept_cells {before} {
    set after [kept_cells]
    if {$after ne $before} {
        utl::error FLW 45 "scan flops and clock gates were $before before repair, $after after"
    }
    utl::info FLW 46 "[lindex $after 0] scan flops and [lindex $after 1] clock gates kept"
}

# clock gate lead at placement
# Latency on a pin carries on down an ideal clock, so each gate's output gets
# none again and its flops keep the ideal edge. Pins are named one at a time,
# since the timer matches no escaped name in a list of several.
proc gate_pin {gate name} {
    set pin [get_pins -quiet [odb_pin_name [$gate findITerm $name]]]
    if {[llength $pin] != 1} {
        utl::error FLW 174 "no timing pin for [$gate getName]/$name"
    }
    return $pin
}

proc set_clock_gate_lead {} {
    set leads {}
    foreach gate [clock_gates] {
        set lead [clock_gate_lead [llength [clock_gate_sinks $gate]]]
        set_clock_latency [expr {-$lead}] [gate_pin $gate CLK]
        set_clock_latency 0.0 [gate_pin $gate GCLK]
        dict incr leads $lead
    }
    dict for {lead count} $leads {
        utl::info FLW 154 "$count clock gates lead their flops by $lead ns"
    }
}

# Each gate goes to the middle of the clock pins it drives, so that its
# subtree stays short and inside its group's region. Detailed placement
# legalizes it later.
proc place_clock_gates {} {
    set moved 0
    set distances {}
    foreach gate [clock_gates] {
        set sinks [clock_gate_sinks $gate]
        if {[llength $sinks] == 0} {
            utl::error FLW 155 "clock gate [$gate getName] drives no clock pin"
        }
        set x 0.0
        set y 0.0
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
        }
        set x [expr {round($x / [llength $sinks])}]
        set y [expr {round($y / [llength $sinks])}]
        lassign [$gate getLocation] old_x old_y
        lappend distances [expr {abs($x - $old_x) + abs($y - $old_y)}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr moved
    }
    if {$moved > 0} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        utl::info FLW 156 [format "%d clock gates moved to their flops, by %.1f um at most" \
            $moved [expr {[tcl::mathfunc::max {*}$distances] / double($dbu)}]]
    }
}

# Tie cells at the macros
# repair_tie_fanout gives each tied pin a cell of its own, and the SRAMs have
# about 1,700 tied pins. Along each macro, neighbouring pins of one level
# share a cell, up to the fanout limit, and the middle cell of each group
# stays.
proc share_tie_cells {masters fanout} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $masters} {
            continue
        }
        set net [[$inst getFirstOutput] getNet]
        set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst getFirstOutput]]
        if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            continue
        }
        set load [lindex $loads 0]
        lassign [$load getAvgXY] found x y
        dict lappend groups "$master [[$load getInst] getName]" [list $x $y $inst $net $load]
    }

    set kept 0
    set merged 0
    dict for {key ties} $groups {
        set ties [lsort -integer -index 0 [lsort -integer -index 1 $ties]]
        for {set first 0} {$first < [llength $ties]} {incr first $fanout} {
            set group [lrange $ties $first [expr {$first + $fanout - 1}]]
            set keeper [lindex $group [expr {[llength $group] / 2}]]
            foreach tie $group {
                lassign $tie x y inst net load
                if {$inst ne [lindex $keeper 2]} {
                    $load disconnect
                    $load connect [lindex $keeper 3]
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $net
                    incr merged
                }
            }
            incr kept
        }
    }
    utl::info FLW 57 "tie cells at the macros: $kept kept, $merged merged into them"
}

# The pads drive the board and are placed, so the nets between pads and
# ports stay as they are.
proc hold_port_nets {value} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch $value
        }
    }
}

if {$step eq "global"} {
    read_db $build_dir/pdn.odb
    read_libraries slow
    read_constraints [flow_sdc]
    set_parasitics
    set_dont_use $dont_use_cells
    check_constraints floorplan
    set_clock_gate_lead

    # ABC buffers for its own load model, and the RTL instantiates no buffer,
    # so every buffer goes here. Placement and repair then buffer for the
    # real wires and the fanout limit.
    remove_buffers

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

    source [file join [file dirname [info script]] pin_flops.tcl]
    place_pin_flops
    place_clock_gates

    # electrical repair
    set kept [kept_cells]
    estimate_parasitics -placement
    hold_port_nets 1
    repair_design
    repair_tie_fanout -separation 10 [lindex $tie_low 0]/[lindex $tie_low 1]
    repair_tie_fanout -separation 10 [lindex $tie_high 0]/[lindex $tie_high 1]
    share_tie_cells [list [lindex $tie_low 0] [lindex $tie_high 0]] 8
    hold_port_nets 0
    remove_unloaded_cells global_place
    check_kept_cells $kept

    estimate_parasitics -placement
    report_timing_summary global_place
    report_cell_count global_place
    write_db $build_dir/global_place.odb
} elseif {$step eq "detail"} {
    read_db $build_dir/scan.odb
    read_libraries slow
    read_constraints [flow_sdc]
    set_clock_gate_lead
    set_parasitics
    set_dont_use $dont_use_cells

    # Diodes at the SRAM pins take their sites before the first legalization
    # (flow/diodes.tcl), so that repair sees their load.
    place_macro_diodes place_scan 0

    # The stitched chains add the scan enable's fanout and the long scan-in
    # and scan-out wires, so the electrical repair runs again.
    set kept [kept_cells]
    estimate_parasitics -placement
    hold_port_nets 1
    repair_design
    hold_port_nets 0
    remove_unloaded_cells place_repair_design
    check_kept_cells $kept

    detailed_placement
    check_placement
    estimate_parasitics -placement
    report_group_slack detail

    # setup repair at the slow corner
    # frame_d is timed against the ideal forwarded clock, which lacks the divider
    # and pad delay until the tree is built, so repair leaves those paths alone
    # here and the mode reports list them apart.
    set kept [kept_cells]
    set_false_path -to [get_ports frame_d*]
    hold_port_nets 1
    repair_timing -setup -verbose
    hold_port_nets 0
    remove_unloaded_cells place_repair_timing
    check_kept_cells $kept
    place_macro_diodes place 1

    detailed_placement
    check_placement -verbose -report_file_name $report_dir/check_placement.rpt
    estimate_parasitics -placement
    report_timing_summary place
    report_clock_gate_enables place
    report_cell_count place
    report_macro_diodes place $report_dir/place_diodes.rpt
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

    # ideal clocks alone, then with the gates' lead
    report_group_slack place_${mode}_ideal
    set ideal [report_clock_gate_enables place_${mode}_ideal]
    set_clock_gate_lead
    report_timing_summary place_$mode
    set lead [report_clock_gate_enables place_$mode]
    set out [open $report_dir/place_${mode}_gate_lead.rpt w]
    puts $out [format "%-48s %10s %10s" group ideal_ns lead_ns]
    dict for {group slack} $lead {
        set before [dict get $ideal $group]
        puts $out [format "%-48s %10s %10s" $group \
            [expr {$before eq "inf" ? "unconstr" : [format %.3f $before]}] \
            [expr {$slack eq "inf" ? "unconstr" : [format %.3f $slack]}]]
    }
    close $out
} else {
    utl::error FLW 42 "unknown PLACE_STEP $step"
}
