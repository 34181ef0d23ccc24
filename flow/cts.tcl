# Clock trees, early SRAM clocks, setup and hold repair, decap and spares
source [file join [file dirname [info script]] backend.tcl]

open_stage $stage_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc mean {values} {
    if {[llength $values] == 0} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# SRAM clock pins
# The macros' input hold is about 1 ns, so their clock pins are taken off the
# register tree and get a tree of their own from the pad net, which is then
# set about 0.7 ns ahead of the registers.
set sram_pins {}
set core_root_net NULL
foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$core_root_net eq "NULL"} {
            set core_root_net $net
        } elseif {$net ne $core_root_net} {
            utl::error FLW 61 "[$inst getName]/$pin is on [$net getName], not [$core_root_net getName]"
        }
        lappend sram_pins $iterm
        $iterm disconnect
    }
}
utl::info FLW 62 "[llength $sram_pins] SRAM clock pins taken off [$core_root_net getName]"

# register trees
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold
# at most eight sinks.
repair_clock_inverters
set cts_args [list -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -buf_list $cts_buffers \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load]
clock_tree_synthesis {*}$cts_args

# SRAM tree
# A root buffer beside the register tree's root drives one buffer for each
# quadrant pair, placed between its two macros, and that drives one buffer at
# each macro's clock pins.
proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc add_buffer {master name input_net x y} {
    global block
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    place_near $inst $x $y
    return $net
}

proc pins_center {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set register_root NULL
foreach iterm [$core_root_net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set register_root [$iterm getInst]
    }
}
set root_box [$register_root getBBox]
set sram_net [add_buffer sg13g2_buf_16 sram_clock_root $core_root_net [$root_box xMin] [$root_box yMin]]
set sram_root [$block findInst sram_clock_root]

set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach iterm $sram_pins {
    dict lappend pins_by_macro [[$iterm getInst] getName] $iterm
}
dict for {macro iterms} $pins_by_macro {
    lassign [pins_center $iterms] x y
    set quadrant [expr {$y < $core_y ? "S" : "N"}][expr {$x < $core_x ? "W" : "E"}]
    dict lappend macros_by_quadrant $quadrant $macro
}
dict for {quadrant macros} $macros_by_quadrant {
    set quadrant_pins {}
    foreach macro $macros {
        lappend quadrant_pins {*}[dict get $pins_by_macro $macro]
    }
    lassign [pins_center $quadrant_pins] x y
    set quadrant_net [add_buffer sg13g2_buf_8 sram_clock_$quadrant $sram_net $x $y]
    set index 0
    foreach macro $macros {
        set iterms [dict get $pins_by_macro $macro]
        lassign [pins_center $iterms] x y
        set macro_net [add_buffer sg13g2_buf_4 sram_clock_${quadrant}_$index $quadrant_net $x $y]
        foreach iterm $iterms {
            $iterm connect $macro_net
        }
        incr index
    }
}
# falling-edge port registers
# The frame launch registers of the falling edge take core_clk through an
# inverter each. The clock pad passes a falling edge about 0.8 ns later than a
# rising one at the slow corner, so on the register tree these registers were
# clocked about 1 ns after the mean of the core_clk registers, outside the
# window that sign-off allows registers on port paths. Their inverters are
# taken off the register tree onto a branch of their own from the pad net,
# one buffer beside the register root and one for each group of at most eight
# inverters, and the branch is then aligned to the registers' mean below.
proc destroy_unloaded_buffers {nets} {
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[llength [$net getITerms]] != 1} {
            continue
        }
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend nets $input_net
    }
}

set fall_inverters {}
foreach pin [all_registers -clock_pins -fall_clock core_clk] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {![regexp {^sg13g2_inv_} [get_property $cell ref_name]]} {
        utl::error FLW 65 "[get_full_name $pin] is not driven by a clock inverter"
    }
    set inverter [sta::sta_to_db_inst $cell]
    if {$inverter ni $fall_inverters} {
        lappend fall_inverters $inverter
    }
}
set fall_sinks [all_registers -clock_pins -fall_clock core_clk]
if {[llength $fall_inverters] > 0} {
    set fall_net [add_buffer sg13g2_buf_8 fall_clock_root $core_root_net [$root_box xMin] [$root_box yMax]]
    set old_nets {}
    set ordered [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $fall_inverters]
    set groups [expr {([llength $ordered] + 7) / 8}]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set iterms [lmap inverter $members { $inverter findITerm A }]
        lassign [pins_center $iterms] x y
        set group_net [add_buffer sg13g2_buf_4 fall_clock_$group $fall_net $x $y]
        foreach iterm $iterms {
            set old_net [$iterm getNet]
            if {$old_net ni $old_nets} {
                lappend old_nets $old_net
            }
            $iterm disconnect
            $iterm connect $group_net
        }
    }
    destroy_unloaded_buffers $old_nets
    utl::info FLW 66 "[llength $fall_inverters] falling-edge clock inverters moved to $groups branch buffers"
}

global_connect
detailed_placement

read_built_constraints
set_frame_ports_aside
estimate_parasitics -placement

# branch alignment
# The SRAM tree hangs on the pad net beside the register tree, which is
# deeper, and the gated BIST branch sits on a short tree of its own. Each branch gets delay cells at its head
# until the mean clock arrival of its sinks at the slow corner leads the
# registers' mean by the wanted amount, 0.7 ns for the SRAMs and none for
# the gated registers. Each step keeps the longest cell that brings the lead
# closer.
# offset: the time of the sinks' active clock edge, half a period for the
# falling-edge registers, which are clocked by the rise at their inverter's
# output.
proc mean_arrival {pins {offset 0.0}} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [expr {[get_property $pin arrival_max_rise] - $offset}]
    }
    return [mean $arrivals]
}

# register clock pins below a net, through the tree's buffers and inverters
proc branch_sinks {net_name} {
    set sinks {}
    set nets [list $net_name]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net_name]
        foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
                lappend nets [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
            } else {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc insert_delay {cell pin} {
    set net [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell $cell -net $net -load_pins $pin -buffer_name clock_delay -net_name clock_delay_net
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    return [get_full_name [get_cells -of_objects $driver]]
}

proc remove_delay {name} {
    global block
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

proc align_branch {name head_pin sinks registers target {offset 0.0}} {
    global delay_cells clock_lead_tolerance
    set register_arrival [mean_arrival $registers]
    set lead [expr {$register_arrival - [mean_arrival $sinks $offset]}]
    set start $lead
    for {set step 0} {$step < 8 && $lead - $target > $clock_lead_tolerance} {incr step} {
        set best {}
        set best_lead $lead
        foreach cell $delay_cells {
            set inserted [insert_delay $cell [get_pins $head_pin]]
            set new_lead [expr {$register_arrival - [mean_arrival $sinks $offset]}]
            if {abs($new_lead - $target) < abs($best_lead - $target)} {
                set best $cell
                set best_lead $new_lead
                break
            }
            remove_delay $inserted
        }
        if {$best eq ""} {
            break
        }
        set lead $best_lead
    }
    utl::info FLW 63 [format "%s: %d sinks lead the registers by %.3f ns (%.3f before, target %.2f)" \
        $name [llength $sinks] $lead $start $target]
    if {abs($lead - $target) > $clock_lead_tolerance} {
        utl::warn FLW 64 "$name: clock lead is off its target"
    }
}

set gate_pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "name == CLK"]
set gated_sinks {}
foreach pin $gate_pins {
    set gate [get_cells -of_objects $pin]
    set gate_output [get_pins -of_objects $gate -filter "direction == output"]
    dict set gated_sinks [get_full_name $pin] [branch_sinks [get_full_name [get_nets -of_objects $gate_output]]]
}
set excluded {}
dict for {pin sinks} $gated_sinks {
    foreach sink $sinks {
        dict set excluded [get_full_name $sink] 1
    }
}
# ungated registers of each clock
proc ungated_registers {clock excluded} {
    set pins {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] &&
                ![dict exists $excluded [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# head of the branch that holds a register and no clock gate: the highest
# tree buffer above it whose input net reaches no gate
proc ungated_branch_head {pin} {
    global clock_gate_master
    set head $pin
    while {1} {
        set driver [get_pins -of_objects [get_nets -of_objects $head] -filter "direction == output"]
        set cell [get_cells -quiet -of_objects $driver]
        if {$cell eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
            return $head
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        foreach sink [branch_sinks [get_full_name [get_nets -of_objects $input]]] {
            if {[get_property [get_cells -of_objects $sink] ref_name] eq $clock_gate_master} {
                return $head
            }
        }
        set head $input
    }
}

set registers [ungated_registers core_clk $excluded]
set sram_sinks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*"] -filter "name =~ *CLK"]

# gated against ungated registers
# The tree builder hangs the gates on a tree of their own, and their flops
# came out 0.03 to 0.35 ns after the ungated registers at the slow corner,
# which delay cells above a gate cannot mend. The ungated register branch of
# each clock is therefore delayed first, to the mean arrival of its gated
# flops, and each gate's branch that is then early gets delay cells at the
# gate's clock pin.
foreach clock {core_clk xing_clk ring_clk} {
    set clock_registers [ungated_registers $clock $excluded]
    set clock_pins {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        dict set clock_pins [get_full_name $pin] 1
    }
    set clock_gated {}
    set clock_gated_sinks {}
    dict for {pin sinks} $gated_sinks {
        if {[llength $sinks] > 0 && [dict exists $clock_pins [get_full_name [lindex $sinks 0]]]} {
            dict set clock_gated $pin $sinks
            lappend clock_gated_sinks {*}$sinks
        }
    }
    if {[llength $clock_registers] == 0 || [dict size $clock_gated] == 0} {
        continue
    }
    set head [ungated_branch_head [lindex $clock_registers 0]]
    set head_cell [get_cells -of_objects $head]
    set covered 1
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $head_cell ref_name]]} {
        set head_output [get_pins -of_objects $head_cell -filter "direction == output"]
        set covered [llength [branch_sinks [get_full_name [get_nets -of_objects $head_output]]]]
    }
    if {$covered >= 0.9 * [llength $clock_registers]} {
        align_branch "$clock ungated registers" [get_full_name $head] $clock_registers $clock_gated_sinks 0.0
    } else {
        utl::warn FLW 172 "$clock: the branch of [get_full_name $head] holds $covered of [llength $clock_registers] ungated registers, left as built"
    }
    set clock_registers [ungated_registers $clock $excluded]
    dict for {pin sinks} $clock_gated {
        align_branch $pin $pin $sinks $clock_registers 0.0
    }
}

set registers [ungated_registers core_clk $excluded]
align_branch SRAM sram_clock_root/A $sram_sinks $registers $sram_clock_lead
if {[llength $fall_inverters] > 0} {
    align_branch "falling edge" fall_clock_root/A [all_registers -clock_pins -fall_clock core_clk] \
        $registers 0.0 [expr {$core_period_ns / 2.0}]
}

# clock pins on long wires
# A register that the tree builder hung on a net of its upper levels, among
# the buffers of the level below, sees the slew of that net's long wires
# (0.28 ns at the slow corner, against sign-off's 150 ps at the typical one).
# Each register clock pin over the threshold at the slow corner gets a buffer
# of its own beside it.
set clock_pin_slew 0.14
set isolated 0
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_pin_slew} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell sg13g2_buf_4 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_pin_buffer -net_name clock_pin_net
    incr isolated
}
utl::info FLW 67 "$isolated register clock pins over $clock_pin_slew ns of slew at the slow corner buffered"
if {$isolated > 0} {
    detailed_placement
    estimate_parasitics -placement
}
remove_unloaded_cells cts_tree
estimate_parasitics -placement

# gate leads
# The lead of a gate is the mean arrival at the clock pins below it less the
# arrival at its own clock pin, at the slow corner, against the estimate that
# placement took for its sink count.
set leads {}
set lead_rows {}
set under 0
foreach gate [clock_gates] {
    set sinks [clock_gate_sink_pins $gate]
    set gate_arrival [get_property [get_pins [odb_pin_name [$gate findITerm CLK]]] arrival_max_rise]
    set lead [expr {[mean_arrival $sinks] - $gate_arrival}]
    set estimate [clock_gate_lead [llength $sinks]]
    if {$lead > $estimate} {
        incr under
    }
    lappend leads $lead
    lappend lead_rows [list [$gate getName] [llength $sinks] $gate_arrival $lead $estimate]
}
if {[llength $leads] > 0} {
    set out [open $report_dir/cts_gate_leads.rpt w]
    puts $out [format "%-72s %6s %10s %8s %8s" gate sinks clock_ns lead_ns estimate]
    foreach row [lsort -real -decreasing -index 3 $lead_rows] {
        puts $out [format "%-72s %6d %10.3f %8.3f %8.2f" {*}$row]
    }
    close $out
    utl::info FLW 157 [format "%d clock gates lead their flops by %.3f to %.3f ns, mean %.3f, %d beyond their estimate" \
        [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [mean $leads] $under]
}

report_clock_latency -clocks core_clk > $report_dir/cts_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_tree_limits.rpt
report_corners cts_built

# timing repair at both corners
repair_design -verbose
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_share -max_passes $setup_passes -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
remove_unloaded_cells cts_repair
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_check_placement.rpt
estimate_parasitics -placement
report_corners cts
report_clock_gate_enables cts
report_design_area

write_db $stage_dir/cts.odb
