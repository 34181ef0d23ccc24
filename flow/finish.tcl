# Fill cells, final database and views, extracted timing
source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] extraction.tcl]

set step $::env(FINISH_STEP)

if {$step eq "fill"} {
    open_stage $stage_dir/eco_setup.odb
    read_built_constraints
    set_frame_ports_aside

    # Plain fill cells only: decap cells placed after routing break Metal1
    # spacing to the wires.
    filler_placement $fill_cells
    global_connect
    check_unloaded_cells final
    report_macro_diodes final $report_dir/final_diodes.rpt
    check_placement -verbose -report_file_name $report_dir/final_check_placement.rpt
    write_db $stage_dir/final.odb
    write_def $stage_dir/final.def
    write_verilog $stage_dir/final.v

    # The extractor drops the router's patches, so it runs after the writes.
    # Timing is reported one corner a session from the SPEF, since a session
    # with both corners loaded timed the slow corner without it.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $stage_dir/final.spef
    write_corner_spefs $stage_dir/final
    report_design_area
} elseif {$step eq "report"} {
    # one corner and one mode a session, frame ports included
    set corner $::env(CORNER)
    set mode $::env(MODE)
    read_db $stage_dir/final.odb
    read_libraries $corner
    set ::clock_tree_built 1
    read_constraints [dict get $mode_sdcs $mode]
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
    # The corner's scaled copy, as sign-off reads it: the nominal SPEF read
    # the first make round of the late-head merge 0.19 ns better at the slow
    # corner than sign-off (-0.539 against -0.732 ns).
    read_spef $stage_dir/final_$corner.spef
    set setup [format %.3f [sta::worst_slack -max]]
    set hold [format %.3f [sta::worst_slack -min]]
    set tns [format %.3f [sta::total_negative_slack -max]]
    set hold_tns [format %.3f [sta::total_negative_slack -min]]
    utl::info FLW 80 "final $mode $corner: setup WNS $setup TNS $tns, hold WNS $hold TNS $hold_tns ns"

    # lane pins into their sampling flops, the board's input budget; the
    # scan-in paths from lane_d[7:0] are max delays in their own group
    foreach {delay label} {max setup min hold} {
        set paths [find_timing_paths -from [get_ports lane_d*] -path_group xing_clk -path_delay $delay \
            -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        utl::info FLW 82 "final $mode $corner: lane_d input $label slack $slack ns"
    }
    report_checks -from [get_ports lane_d*] -path_group xing_clk -path_delay min_max \
        -format full_clock_expanded -digits 3 > $report_dir/final_${mode}_${corner}_lane.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $report_dir/final_${mode}_${corner}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -digits 3 > $report_dir/final_${mode}_${corner}_hold.rpt
    report_checks -to [get_ports frame_d*] -path_delay min_max -format full_clock_expanded \
        -digits 3 > $report_dir/final_${mode}_${corner}_frame.rpt
    report_clock_skew > $report_dir/final_${mode}_${corner}_skew.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $report_dir/final_${mode}_${corner}_limits.rpt
} else {
    utl::error FLW 81 "unknown FINISH_STEP $step"
}
