# Timing and electrical repair of the routed database on extracted parasitics
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] extraction.tcl]

set step $::env(ECO_STEP)

# extraction
# Each repair session reads the extracted SPEF of its input database, one
# annotation a corner. The extractor runs in a session of its own, since it
# drops the router's patches from the database it works on.
# The rules give nominal capacitance; write_corner_spefs (backend.tcl) writes
# the scaled copies that each corner reads.
proc extract_database {name} {
    global stage_dir rcx_rules
    read_db $stage_dir/$name.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $stage_dir/$name.spef
    write_corner_spefs $stage_dir/$name
}

# The resizer keeps the extracted parasitics of the nets it leaves alone and
# estimates a changed net from its placement. Without the source set it takes
# wire-load models, which give a new net no wire at all. The routed source
# stopped on a net whose stored guides reach only some of its pins (RSZ-0074).
# The limits session reads the slow corner with 25% more capacitance than
# nominal (slow_margin), about 12% over sign-off's maximum RC.
proc read_extracted {name {slow_file slow}} {
    global stage_dir
    read_spef -corner slow $stage_dir/${name}_$slow_file.spef
    read_spef -corner fast $stage_dir/${name}_fast.spef
    est::set_parasitics_src placement
}

# The incremental global route takes the routing stage's layers and
# adjustments.
proc start_global_route {} {
    global layer_adjustments routing_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal $routing_layers -clock $routing_layers
    global_route -start_incremental
}

# weak drivers of long routed nets
# repair_design judges a net by its placement estimate, which lies far below
# the extracted load of some routed nets, so it leaves their slew and
# capacitance misses alone. Those drivers are strengthened here from the
# extracted limits: a weak buffer becomes a strong one in place, another
# driver gets a strong buffer beside it, and an SRAM input, whose limit is
# far tighter, gets its own buffer beside the pin.
set strong_buffer sg13g2_buf_4
set eco_max_slew 2.25
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2}

proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc limit_misses {} {
    global report_dir
    set file $report_dir/eco_limit_misses.rpt
    report_check_types -max_slew -max_capacitance -violators > $file
    set in [open $file]
    set pins {}
    foreach line [split [read $in] \n] {
        if {[regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> pin] && $pin ni $pins} {
            lappend pins $pin
        }
    }
    close $in
    return $pins
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# skip_clocks leaves the drivers of clock nets alone, whose trees the
# limits session must not change.
proc strengthen_drivers {{skip_clocks 0}} {
    global strong_buffer weak_buffers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set strong [[ord::get_db] findMaster $strong_buffer]
    set drivers {}
    set sram_pins {}
    foreach pin [limit_misses] {
        set slash [string last / $pin]
        set inst [$block findInst [odb_name [string range $pin 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL" || [[$inst getMaster] isPad]} {
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        if {$net eq "NULL" || ($skip_clocks && [$net getSigType] eq "CLOCK")} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$inst getMaster] isBlock]} {
            lappend sram_pins $iterm
            continue
        } else {
            set driver [net_driver $net]
        }
        if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isPad] && $driver ni $drivers} {
            lappend drivers $driver
        }
    }

    set resized 0
    set buffered 0
    # insert_buffer without names crashes (signal 11 in makeNewName).
    foreach driver $drivers {
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in $weak_buffers} {
            $inst swapMaster $strong
            incr resized
            continue
        }
        # a macro's origin is a corner, far from its output pin
        if {[[$inst getMaster] isBlock]} {
            lassign [$driver getAvgXY] found x y
        } else {
            lassign [$inst getLocation] x y
        }
        insert_buffer -net [get_nets [[$driver getNet] getName]] -buffer_cell $strong_buffer \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_drive_$buffered -net_name eco_drive_net_$buffered
        incr buffered
    }
    foreach iterm $sram_pins {
        lassign [$iterm getAvgXY] found x y
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        insert_buffer -net [get_nets [[$iterm getNet] getName]] -load_pins $pin \
            -buffer_cell $strong_buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_drive_$buffered -net_name eco_drive_net_$buffered
        incr buffered
    }
    utl::info FLW 95 "$resized weak buffers resized and $buffered buffers inserted at limit misses"
}

# hold delay in front of an endpoint
# Delay cells go beside the endpoint, one at a time, until its hold slack at
# every corner reaches the margin. repair_timing -hold legalized the whole
# design after each buffer here and had not passed its first endpoint after
# ten minutes, so it only takes what is left.
proc hold_slack {pin} {
    set slack inf
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -to $pin -path_delay min -corner $corner] {
            set slack [expr {min($slack, [$path_end slack] * 1e9)}]
        }
    }
    return $slack
}

# The delay was sized on placement estimates of the new nets in the first
# trial, and the extracted delay came out up to 0.2 ns short of them, which
# left -0.159 ns at the slow corner. The endpoints are still those under the
# flow's hold margin, but their delay cells now aim at 0.3 ns; the shift-mode
# setup slack of these paths is over 4 ns. (Taking every endpoint under
# 0.3 ns put 3,100 delay cells on 3,000 scan paths that already met hold.)
set delay_hold_margin 0.3

proc delay_hold_endpoints {limit} {
    global delay_cells delay_hold_margin hold_margin
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set endpoints {}
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $hold_margin] {
            set name [get_full_name [$path_end pin]]
            if {$name ni $endpoints} {
                lappend endpoints $name
            }
        }
    }
    set inserted 0
    foreach name $endpoints {
        set pin [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        for {set count 0} {$count < $limit && [hold_slack $pin] < $delay_hold_margin} {incr count} {
            insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
                -buffer_cell [lindex $delay_cells 0] -location $location \
                -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
            incr inserted
        }
    }
    utl::info FLW 96 "$inserted delay cells in front of [llength $endpoints] hold endpoints"
}

# placement and wires of a repair
# Cells that the repair left as they were are locked while the new and
# resized cells are legalized, so only those move. A net loses its wire when
# its pins, their cells or their places changed, and is routed again.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set signature {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend signature [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend signature [$bterm getName]
        }
        dict set pins [$net getName] [lsort $signature]
    }
    return $pins
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc legalize_changes {masters_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
                [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 90 "[llength $locked] unchanged cells held in place"
}

proc unroute_changed_nets {pins_before} {
    set block [ord::get_db_block]
    set count 0
    dict for {name signature} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $signature} {
            continue
        }
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    utl::info FLW 91 "$count changed nets unrouted"
}

proc route_details {} {
    global report_dir stage_dir step
    detailed_route -output_drc $report_dir/eco_${step}_drc.rpt -output_maze $stage_dir/eco_maze.log \
        -drc_report_iter_step 5 -verbose 1
}

# The repair runs between the two calls, on the incremental global route.
proc finish_repair {masters_before pins_before} {
    global antenna_cell antenna_iterations route_threads thread_count report_dir step
    remove_unloaded_cells eco_$step
    place_macro_diodes eco_$step 1
    legalize_changes $masters_before
    unroute_changed_nets $pins_before
    global_route -end_incremental -congestion_report_file $report_dir/eco_${step}_congestion.rpt

    # Rerouted nets can break the antenna rules again, so repair and route
    # up to three times (20, 2, 1 and no violations in the trial).
    set_thread_count $route_threads
    route_details
    set antennas $report_dir/eco_${step}_antennas.rpt
    for {set round 1} {$round < 4 && [check_antennas -report_file $antennas] > 0} {incr round} {
        repair_antennas $antenna_cell -iterations $antenna_iterations
        route_details
    }
    set_thread_count $thread_count
    check_antennas -report_file $antennas
    global_connect
    check_placement -verbose -report_file_name $report_dir/eco_${step}_check_placement.rpt
}

if {$step eq "extract"} {
    extract_database $::env(ECO_DB)
} elseif {$step eq "flow"} {
    # slew, capacitance, setup and hold under the flow constraints
    open_stage $stage_dir/route.odb
    read_built_constraints
    set_frame_ports_aside
    read_extracted route
    report_corners eco_flow_start

    # Sign-off's extraction read up to 1.2% more slew than this session's at
    # two pins that the first make round left at 2.536 ns against the
    # Liberty limit of 2.507 ns, so the session repairs to 90% of that limit
    # and keeps a 10% margin on every other limit.
    set_max_transition $eco_max_slew [current_design]

    set masters_before [cell_masters]
    set pins_before [net_pins]
    start_global_route
    strengthen_drivers
    repair_design -slew_margin 10 -cap_margin 10 -verbose

    # Few endpoints fail after routing, so every one is repaired.
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
        -max_passes $setup_passes -verbose
    # Setup repair left two buffers of its own with 12 and 9 loads in the
    # trial, over the fanout limit of 8, so the limits are repaired again.
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose
    report_corners eco_flow_repaired
    finish_repair $masters_before $pins_before
    write_db $stage_dir/eco_flow.odb
} elseif {$step eq "shift"} {
    # Scan-in hold in shift mode
    # The flow constraints cut the scan-in ports' paths into the first flop of
    # each chain, since the functional clocks do not time them. In shift mode
    # the ports have no minimum input delay against a clock tree about 2.5 ns
    # deep, so they get their delay here, with the shift constraints alone.
    # open_stage is not used, since the cut in the flow constraints would stay.
    read_db $stage_dir/eco_flow.odb
    read_libraries
    set ::clock_tree_built 1
    read_constraints [dict get $mode_sdcs shift]
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $signal_layers
    set_dont_use $dont_use_cells
    read_extracted eco_flow
    report_corners eco_shift_start

    set masters_before [cell_masters]
    set pins_before [net_pins]
    start_global_route
    delay_hold_endpoints 8
    repair_timing -hold -hold_margin $hold_margin -verbose
    report_corners eco_shift_repaired
    finish_repair $masters_before $pins_before
    write_db $stage_dir/eco_shift.odb
} elseif {$step eq "limits"} {
    # Limit misses made by the two rounds of routing
    # Each detailed route of changed nets also moved wires of their
    # neighbours. On the database of the second make round sign-off found
    # net10497 at 341.6 fF against 300 (a buf_1 whose net had read 284 fF on
    # the routed database and 340 fF after the repair rounds) and an SRAM
    # BIST address pin at 0.603 ns of slew against 0.595, with this session's
    # extraction giving the same figures. The drivers of every net that
    # misses a limit with 25% more capacitance than nominal at the slow
    # corner are strengthened, and hold is repaired again under the flow
    # constraints.
    open_stage $stage_dir/eco_shift.odb
    read_built_constraints
    set_frame_ports_aside
    read_extracted eco_shift slow_margin
    set_max_transition $eco_max_slew [current_design]
    report_corners eco_limits_start

    set masters_before [cell_masters]
    set pins_before [net_pins]
    start_global_route
    strengthen_drivers 1
    repair_timing -hold -hold_margin $hold_margin -verbose
    report_corners eco_limits_repaired
    finish_repair $masters_before $pins_before
    write_db $stage_dir/eco_limits.odb
} elseif {$step eq "hold"} {
    # Scan-in hold on extracted parasitics
    # The shift session sizes its delay cells on estimates of the new nets.
    # In the first clean build the extracted delay of lane_d[7]'s three
    # cells came out 0.4 ns short, and the first flop of chain 7 missed hold
    # in shift mode by 0.141 ns (slow) and 0.090 ns (fast) on the extracted
    # database, though the session had read +0.240 and +0.055. This session
    # reads the last database with its own extraction, so only the cells it
    # adds are estimated.
    read_db $stage_dir/eco_limits.odb
    read_libraries
    set ::clock_tree_built 1
    read_constraints [dict get $mode_sdcs shift]
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $signal_layers
    set_dont_use $dont_use_cells
    read_extracted eco_limits
    report_corners eco_hold_start

    set masters_before [cell_masters]
    set pins_before [net_pins]
    start_global_route
    delay_hold_endpoints 8
    report_corners eco_hold_repaired
    finish_repair $masters_before $pins_before
    write_db $stage_dir/eco.odb
} elseif {$step eq "setup"} {
    # Setup after the last routing session
    # Every session above routes its changes again, and those routes move
    # their neighbours' wires. The first make round of the late-head merge
    # read +0.050 ns after the flow session, yet sign-off found -0.732 ns on
    # group 0's rate write-back once the later sessions had routed. This
    # step runs twice (ECO_IN to ECO_OUT), each round on the extraction of
    # the one before, and repairs to a wider margin, since the nets that it
    # resizes are routed again too. A round that changes nothing routes
    # nothing.
    set late_setup_margin 0.15
    set in $::env(ECO_IN)
    set out $::env(ECO_OUT)
    open_stage $stage_dir/$in.odb
    read_built_constraints
    set_frame_ports_aside
    read_extracted $in
    set_max_transition $eco_max_slew [current_design]
    report_corners ${out}_start

    set masters_before [cell_masters]
    set pins_before [net_pins]
    start_global_route
    # On the clock pin session's database, rebuffering, cloning and
    # repair_design each stopped on a net whose stored global route reached
    # one of its two pins (RSZ-0074), so this step only sizes and swaps pins.
    repair_timing -setup -setup_margin $late_setup_margin -repair_tns 100 \
        -max_passes $setup_passes -sequence sizeup,swap -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose
    report_corners ${out}_repaired
    if {[cell_masters] eq $masters_before && [net_pins] eq $pins_before} {
        global_route -end_incremental
        utl::info FLW 97 "$out: no cell or net changed, nothing routed"
    } else {
        finish_repair $masters_before $pins_before
    }
    write_db $stage_dir/$out.odb
} elseif {$step eq "report"} {
    # one corner and one mode a session, frame ports included
    set corner $::env(CORNER)
    set mode $::env(MODE)
    set name [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "eco"}]
    read_db $stage_dir/$name.odb
    read_libraries $corner
    set ::clock_tree_built 1
    read_constraints [dict get $mode_sdcs $mode]
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
    read_spef $stage_dir/${name}_$corner.spef
    set setup [format %.3f [sta::worst_slack -max]]
    set hold [format %.3f [sta::worst_slack -min]]
    set tns [format %.3f [sta::total_negative_slack -max]]
    set slew_misses [sta::max_slew_violation_count]
    set capacitance_misses [sta::max_capacitance_violation_count]
    utl::info FLW 92 "$name $mode $corner: setup WNS $setup TNS $tns, hold WNS $hold ns,\
        $slew_misses slew and $capacitance_misses capacitance misses"
    set prefix $report_dir/${name}_${mode}_${corner}
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > ${prefix}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -digits 3 > ${prefix}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt
} else {
    utl::error FLW 93 "unknown ECO_STEP $step"
}
