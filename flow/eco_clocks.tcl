# Register clock pins on long clock wires and the hold they cost, on the extracted ECO database
source [file join [file dirname [info script]] backend.tcl]

# The tree stage gives a buffer of its own to every register clock pin over
# 0.14 ns of slew at the slow corner, judged on placement estimates. Routing
# can still leave a register hung on a net of the tree's upper levels with a
# slower edge than the estimate: in the first build of the period-ordered
# deadlock breaker, lane 7's first synchronizer stage sat 260 um from its
# level-7 buffer and read 183 ps at the typical corner, against sign-off's
# 150 ps. Each register clock pin over clock_pin_slew at the typical corner,
# on the extraction of the last ECO session, gets a buffer beside it, and
# only the changed nets are routed again. This session follows the others
# so that their databases stand.
set clock_pin_slew 0.14
set clock_pin_buffer sg13g2_buf_4

set typ_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
    lappend typ_libs $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# The fast corner is read beside the typical one for the hold check below.
read_db $stage_dir/eco.odb
set_thread_count $thread_count
define_corners typ fast
foreach lib $typ_libs {
    read_liberty -corner typ $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_constraints [dict get $mode_sdcs func]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells
read_spef -corner typ $stage_dir/eco.spef
read_spef -corner fast $stage_dir/eco_fast.spef

# pins over the slew
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow_pins {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_pin_slew} {
        lappend slow_pins $pin
        utl::info FLW 100 "[get_full_name $pin]: [format %.1f [expr {$slew * 1e3}]] ps on [get_full_name [get_nets -of_objects $pin]]"
    }
}

# buffers beside the pins
# The incremental global route follows the edits from here on.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
    }
}
set changed_nets {}
set count 0
foreach pin $slow_pins {
    set net [get_nets -of_objects $pin]
    lappend changed_nets [sta::sta_to_db_net $net]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net $net -load_pins $pin -buffer_cell $clock_pin_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_clock_pin_$count -net_name eco_clock_pin_net_$count
    lappend changed_nets [$iterm getNet]
    incr count
}
utl::info FLW 101 "$count register clock pins over [format %.0f [expr {$clock_pin_slew * 1e3}]] ps at the typical corner buffered"

# hold of the buffered registers
# A buffer delays its register's clock by about 0.09 ns. In the first build
# of the late-head merge that left group 1's rate stage 2 addresses at
# -0.039 ns of hold at the fast corner, after the hold sessions had met
# 0.05 ns. Each data pin of a buffered register under hold_target at the
# fast corner, with the new nets estimated from their places, gets delay
# cells beside it, as long as its typical setup slack stays over
# setup_floor, which keeps it off the paths that bind at the slow corner.
# The estimate read group 1's rate out_channel[2] scan input 0.12 ns better
# than its extraction, hence the target of 0.25 ns.
set hold_target 0.25
set setup_floor 3.0
set hold_cell [lindex $delay_cells 0]
est::set_parasitics_src placement

proc corner_slack {pin corner kind} {
    set slack inf
    foreach path_end [find_timing_paths -to $pin -path_delay $kind -corner $corner] {
        set slack [expr {min($slack, [$path_end slack] * 1e9)}]
    }
    return $slack
}

set buffered_registers {}
foreach pin $slow_pins {
    lappend buffered_registers [get_full_name [get_cells -of_objects $pin]]
}
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $hold_target] {
    set pin [$path_end pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_full_name $cell] in $buffered_registers} {
        lappend hold_pins [get_full_name $pin]
    }
}
set delayed 0
foreach name [lsort -unique $hold_pins] {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set step 0} {$step < 4 && [corner_slack $pin fast min] < $hold_target} {incr step} {
        if {[corner_slack $pin typ max] < $setup_floor} {
            utl::warn FLW 102 "$name keeps [format %.3f [corner_slack $pin fast min]] ns of hold: its typical setup slack is under $setup_floor ns"
            break
        }
        set net [get_nets -of_objects $pin]
        lappend changed_nets [sta::sta_to_db_net $net]
        insert_buffer -net $net -load_pins $pin -buffer_cell $hold_cell -location $location \
            -buffer_name eco_clock_hold_$delayed -net_name eco_clock_hold_net_$delayed
        lappend changed_nets [$iterm getNet]
        incr delayed
    }
    utl::info FLW 103 "$name: [format %.3f [corner_slack $pin fast min]] ns of hold at the fast corner"
}
utl::info FLW 104 "$delayed delay cells in front of [llength [lsort -unique $hold_pins]] data pins of buffered registers"
set count [expr {$count + $delayed}]

# placement and wires of the new buffers
# Every other cell is locked while the buffers are legalized, and the nets
# they split lose their wires and are routed again.
if {$count > 0} {
    foreach inst $placed {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    foreach net [lsort -unique $changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_clocks_congestion.rpt

# Rerouted nets can break the antenna rules again, so repair and route up to
# three times, as the other ECO sessions do.
if {$count > 0} {
    set_thread_count $route_threads
    set antennas $report_dir/eco_clocks_antennas.rpt
    for {set round 0} {$round < 4 && ($round == 0 || [check_antennas -report_file $antennas] > 0)} {incr round} {
        if {$round > 0} {
            repair_antennas $antenna_cell -iterations $antenna_iterations
        }
        detailed_route -output_drc $report_dir/eco_clocks_drc.rpt -output_maze $stage_dir/eco_clocks_maze.log \
            -drc_report_iter_step 5 -verbose 1
    }
    set_thread_count $thread_count
    check_antennas -report_file $antennas
}
global_connect
check_placement -verbose -report_file_name $report_dir/eco_clocks_check_placement.rpt
write_db $stage_dir/eco_clocks.odb
