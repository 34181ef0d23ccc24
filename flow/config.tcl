# Flow settings by stage, read by Yosys and OpenROAD

set root_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir $root_dir/build/flow
if {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne ""} {
    set build_dir [file join $root_dir $::env(FLOW_DIR)]
}
set report_dir $build_dir/reports
file mkdir $report_dir

set design_name baryte_chip
set thread_count 4

# kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set rate_master RM_IHPSG13_2P_256x32_c2_bm_bist
set queue_master RM_IHPSG13_2P_512x32_c2_bm_bist

set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set stdcell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set io_lef $kit_dir/sg13g2_io/lef/sg13g2_io.lef
set bondpad_lef $platform_dir/lef/bondpad_70x70.lef
set sram_lefs {}
foreach master $sram_masters {
    lappend sram_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}

set slow_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
    lappend slow_libs $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# synthesis
set head_depth 3
if {[info exists ::env(HEAD_DEPTH)] && $::env(HEAD_DEPTH) ne ""} {
    set head_depth $::env(HEAD_DEPTH)
}
set core_period_ns 8.3167
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# constraints
set clock_periods {core_clk 8.3167 xing_clk 24.9501 ring_clk 100.0}
set mode_sdcs {}
foreach mode {func bist shift} {
    if {[file exists $root_dir/constraints/$mode.sdc]} {
        dict set mode_sdcs $mode $root_dir/constraints/$mode.sdc
    }
}

# floorplan
# The core side was frozen at RTL freeze from 56% utilization on the placed
# database (make outline: 1,697.7 um, rounded up to 450 rows). The I/O row
# sits outside a margin that holds the core ring, and the bond pads and seal
# ring lie between the I/O row and the die edge.
set core_side 1701.0
set pad_length 180.0
set bondpad_size 70.0
set sealring_offset 70.0
set core_margin 20.0
set io_offset [expr {$bondpad_size + $sealring_offset}]
set core_offset [expr {$io_offset + $pad_length + $core_margin}]
set site_name CoreSite
set manufacturing_grid 0.005
set target_utilization 0.56
set utilization_tolerance 0.01

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bondpad_master bondpad_70x70

# pad order: west and east bottom to top, north and south west to east
set pads_west {
    lane_d[13] lane_d[12] lane_d[11] u_pad_iovss_west lane_d[10] lane_d[9] lane_d[8]
    u_pad_vss_west lane_d[7] lane_d[6] u_pad_vdd_west lane_d[5] lane_d[4] lane_d[3]
    u_pad_iovdd_west lane_d[2] lane_d[1] lane_d[0]
}
set pads_south {
    lane_d[14] lane_d[15] lane_d[16] u_pad_iovdd_south lane_d[17] lane_d[18] lane_d[19]
    u_pad_vdd_south lane_d[20] lane_d[21] u_pad_vss_south lane_d[22] lane_d[23] lane_d[24]
    u_pad_iovss_south lane_d[25] lane_d[26] lane_d[27]
}
set pads_north {
    ring_din ring_load ring_dout rst_n u_pad_vdd_north_0 u_pad_vss_north_0
    core_clk xing_clk ring_clk u_pad_vdd_north_1 u_pad_vss_north_1
    test_mode scan_en bist_mode lane_d[31] lane_d[30] lane_d[29] lane_d[28]
}
set pads_east {
    frame_d[0] frame_d[1] frame_d[2] u_pad_iovdd_east frame_d[3] frame_d[4] frame_d[5]
    u_pad_vdd_east frame_d[6] frame_clk frame_d[7] u_pad_vss_east frame_d[8] frame_d[9]
    frame_d[10] u_pad_iovss_east frame_d[11] frame_d[12]
}

# macros: group 0 north-west, 1 south-west, 2 south-east, 3 north-east
set group_quadrants {NW SW SE NE}
set channel_height 200.0
set minimum_spine 200.0
set macro_halo 20.0
set channel_mouth_depth 30.0

# scan
set scan_max_chains 8
set scan_exclude_pattern {\.stage1[^.]*$}

# The lane pins' first xing_clk flops are moved to the free row nearest their
# pad after global placement and fixed there, so the board's input budget does
# not depend on placement. The floorplan check holds each within
# pin_flop_reach of the row nearest its pad.
set pin_flop_pattern {g_input\\?\[[0-9]+\\?\]\.u_input\.pin_sample}
set pin_flop_reach 10.0

# power grid
set core_ring_width 5.0
set core_ring_spacing 2.0
set core_ring_offset 4.5
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# placement
set signal_layers Metal1-Metal5
set routing_layers Metal2-Metal5
set place_density 0.65
set timing_driven 1

# clock gates
# Once the tree is built a gate's clock pin leads its flops by the gate's own
# delay and the subtree below it. Placement has ideal clocks, so the gates'
# clock pins get this lead as a negative latency there, and their flops none.
# The lead grows with the subtree. Pairs of the largest sink count and the
# lead that a gate with up to that many sinks gets: the largest slow-corner
# lead of such gates on the trial tree of the 247-gate RTL, rounded up
# (0.48, 0.62, 0.71 and 1.18 ns). The tree stage reports every gate's lead
# against its estimate.
set clock_gate_master sg13g2_slgcp_1
set clock_gate_leads {10 0.50 20 0.65 64 0.75 100000 1.25}

proc clock_gate_lead {sink_count} {
    global clock_gate_leads
    foreach {limit lead} $clock_gate_leads {
        if {$sink_count <= $limit} {
            return $lead
        }
    }
    return $lead
}

# unloaded cells
# Spare groups are placed without loads on purpose, and fill, decap, tie and
# antenna cells have no signal load to lose, so none of these is removed.
set spare_pattern {^spare_[0-9]+_[0-9]+$}
set unloaded_exempt_masters {sg13g2_fill_* sg13g2_decap_* sg13g2_tiehi sg13g2_tielo sg13g2_antennanp sg13g2_Filler*}

# Shared session setup: every OpenROAD stage reads the same views and corners.
proc read_lefs {} {
    global tech_lef stdcell_lef io_lef bondpad_lef sram_lefs
    foreach lef [concat [list $tech_lef $stdcell_lef $io_lef $bondpad_lef] $sram_lefs] {
        read_lef $lef
    }
}

proc read_libraries {{corners {slow fast}}} {
    global slow_libs fast_libs thread_count
    set_thread_count $thread_count
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ${corner}_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

# a pad by its instance name or by the port it serves
proc pad_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return $name
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 2 "no pad or port named $name"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
    }
    utl::error FLW 3 "port $name has no pad"
}

# An SDC object that matches nothing is a failure, not a warning.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set sdc_log [utl::teeStringEnd]
    set misses [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_log]
    if {$misses > 0} {
        utl::error FLW 1 "$sdc: $misses constraint objects match nothing"
    }
}

proc write_clock_sdc {path} {
    global clock_periods
    set out [open $path w]
    dict for {clock period} $clock_periods {
        puts $out "create_clock -name $clock -period $period \[get_ports $clock\]"
    }
    puts $out "set_clock_groups -asynchronous -group core_clk -group xing_clk -group ring_clk"
    close $out
}

# SDC=clocks selects the clock-only file, SDC=path another file
proc flow_sdc {} {
    global mode_sdcs build_dir root_dir
    set choice ""
    if {[info exists ::env(SDC)]} {
        set choice $::env(SDC)
    }
    if {$choice ne "" && $choice ne "clocks"} {
        return [file normalize $choice]
    }
    if {$choice eq "" && [file exists $root_dir/constraints/flow.sdc]} {
        return $root_dir/constraints/flow.sdc
    }
    set sdc $build_dir/clocks.sdc
    write_clock_sdc $sdc
    return $sdc
}

# the design's clock gates, each with its group and the clock pins it drives
proc clock_gates {} {
    global clock_gate_master
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $clock_gate_master} {
            lappend gates $inst
        }
    }
    return $gates
}

# u_core.g_head[3].u_head.g_entry[1].u_gate_entry.u_cell belongs to
# g_head.u_head.g_entry.u_gate_entry
proc clock_gate_group {name} {
    regsub {\.u_cell$} $name {} name
    regsub -all {\\?\[[0-9]+\\?\]} $name {} name
    regsub {^u_core\.} $name {} name
    return $name
}

# Clock pins below a gate's output, through the tree's buffers and inverters
proc clock_gate_sinks {gate} {
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc odb_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst setup path into each gate's enable, a table for every gate group
# sorted by slack, and the full paths in the same order. Returns the worst
# slack of each group.
proc report_clock_gate_enables {tag} {
    global report_dir
    set rows {}
    foreach gate [clock_gates] {
        set pin [get_pins [odb_pin_name [$gate findITerm GATE]]]
        set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} {
            set slack inf
            set start none
        } else {
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
        }
        lappend rows [list [clock_gate_group [$gate getName]] [$gate getName] $slack $start]
    }
    set groups [dict create]
    foreach row $rows {
        dict lappend groups [lindex $row 0] $row
    }
    set summary [open $report_dir/${tag}_gates.rpt w]
    puts $summary [format "%-48s %6s %10s  %s" group gates wns_ns worst_startpoint]
    set worst_by_group {}
    foreach group [lsort [dict keys $groups]] {
        set members [lsort -real -index 2 [dict get $groups $group]]
        lassign [lindex $members 0] - - worst start
        dict set worst_by_group $group $worst
        puts $summary [format "%-48s %6d %10s  %s" $group [llength $members] \
            [expr {$worst eq "inf" ? "unconstr" : [format %.3f $worst]}] $start]
        set file $report_dir/${tag}_gates_[string map {. _} $group].rpt
        set out [open $file w]
        puts $out "Worst setup path into each enable of $group, by slack"
        puts $out ""
        foreach member $members {
            lassign $member - gate slack start
            puts $out [format "%10s  %s  from %s" [expr {$slack eq "inf" ? "unconstr" : [format %.3f $slack]}] $gate $start]
        }
        close $out
        foreach member $members {
            report_checks -to [get_pins [lindex $member 1]/GATE] -path_delay max -format full_clock_expanded \
                -fields {slew capacitance fanout} -digits 3 >> $file
        }
    }
    close $summary
    utl::info FLW 150 "$tag: enables of [llength $rows] clock gates in [dict size $groups] groups, see ${tag}_gates.rpt"
    return $worst_by_group
}

# Cells whose outputs drive no pin and no port, apart from spares and the
# exempt masters
proc unloaded_cells {} {
    global spare_pattern unloaded_exempt_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [regexp $spare_pattern [$inst getName]]} {
            continue
        }
        set exempt 0
        foreach pattern $unloaded_exempt_masters {
            if {[string match $pattern [$master getName]]} {
                set exempt 1
            }
        }
        if {$exempt} {
            continue
        }
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                set loaded 1
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && ![$other isOutputSignal]} {
                    set loaded 1
                }
            }
        }
        if {$outputs > 0 && !$loaded} {
            lappend found $inst
        }
    }
    return $found
}

# Removing a cell can leave its drivers unloaded in turn, so the search
# repeats until it finds none. A dont_touch cell is reported and kept.
proc remove_unloaded_cells {tag} {
    set block [ord::get_db_block]
    set removed {}
    set kept {}
    while {1} {
        set cells {}
        foreach inst [unloaded_cells] {
            if {[$inst isDoNotTouch]} {
                if {[$inst getName] ni $kept} {
                    lappend kept [$inst getName]
                }
            } else {
                lappend cells $inst
            }
        }
        if {[llength $cells] == 0} {
            break
        }
        foreach inst $cells {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            lappend removed "[$inst getName] ([[$inst getMaster] getName])"
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }
    foreach name $removed {
        utl::info FLW 151 "$tag: removed unloaded $name"
    }
    foreach name $kept {
        utl::warn FLW 152 "$tag: unloaded $name is dont_touch and stays"
    }
    utl::info FLW 153 "$tag: [llength $removed] unloaded cells removed"
    return [llength $removed]
}

proc check_unloaded_cells {tag} {
    set cells [unloaded_cells]
    foreach inst [lrange $cells 0 19] {
        utl::warn FLW 158 "$tag: [$inst getName] ([[$inst getMaster] getName]) drives nothing"
    }
    if {[llength $cells] > 0} {
        utl::error FLW 159 "$tag: [llength $cells] cells drive nothing"
    }
    utl::info FLW 160 "$tag: every cell but spares, fill, decap, tie and antenna cells drives a load"
}

# The same clock pins as timer objects, found by connection alone, since
# the timer does not find some escaped flop names by pattern
proc clock_gate_sink_pins {gate} {
    set sinks {}
    set outputs [list [get_pins [odb_pin_name [$gate findITerm GCLK]]]]
    while {[llength $outputs] > 0} {
        set outputs [lassign $outputs output]
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
                lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
            } else {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}
