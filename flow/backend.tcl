# Session setup and reports shared by the clock tree, routing and finishing stages
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] diodes.tcl]

# STAGE_DIR moves a stage's databases and reports out of build/flow for trials.
set stage_dir $build_dir
if {[info exists ::env(STAGE_DIR)] && $::env(STAGE_DIR) ne ""} {
    set stage_dir [file normalize $::env(STAGE_DIR)]
}
set report_dir $stage_dir/reports
file mkdir $report_dir

# clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set sram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set sram_clock_lead 0.7
set clock_lead_tolerance 0.15
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# repair
# Past the worst path, setup repair works on a tenth of the failing
# endpoints, which bounds its run time on a design that misses the clock.
set setup_margin 0.05
set setup_tns_share 10
set setup_passes 200
set hold_margin 0.05

# decap and spares
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.10
set decap_tile 100.0
set spare_share 0.02
set spare_pitch 190.0
# A group takes cells from the front of this list, as many as 2% needs.
# No flip-flop is among them: with its clock tied it would be a register that
# no mode clocks.
set spare_group {
    sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
    sg13g2_mux2_1 sg13g2_buf_4 sg13g2_xor2_1 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1
}

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_threads 8
set antenna_cell $diode_cell
set antenna_iterations 5
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform_dir/IHP_rcx_patterns.rules

proc open_stage {database} {
    global dont_use_cells platform_dir signal_layers
    read_db $database
    read_libraries
    read_constraints [flow_sdc]
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $signal_layers
    set_dont_use $dont_use_cells
}

# After the tree the mode SDC is read again, so that port delays follow the
# clock arrival at the registers.
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_constraints [flow_sdc]
    set_propagated_clock [all_clocks]
}

# The frame ports are timed against frame_clk, forwarded through the pads.
# With two corners loaded its latency mixes them (slow data against a fast
# strobe), so these ports are left out of two-corner sessions and judged one
# corner at a time.
proc set_frame_ports_aside {} {
    set_false_path -to [get_ports frame_d*]
}

# worst slack, total negative slack and limit misses at each corner
proc report_corners {tag} {
    global report_dir
    set summary {}
    foreach corner {slow fast} {
        set setup [format %.3f [sta::worst_slack -corner $corner -max]]
        set hold [format %.3f [sta::worst_slack -corner $corner -min]]
        set tns [format %.3f [sta::total_negative_slack -corner $corner -max]]
        utl::info FLW 60 "$tag $corner: setup WNS $setup TNS $tns, hold WNS $hold ns"
        lappend summary $corner $setup $tns $hold
        report_checks -scenes $corner -path_delay max -group_path_count 5 \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
            > $report_dir/${tag}_${corner}_setup.rpt
        report_checks -scenes $corner -path_delay min -group_path_count 5 \
            -format full_clock_expanded -digits 3 > $report_dir/${tag}_${corner}_hold.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $report_dir/${tag}_limits.rpt
    return $summary
}
