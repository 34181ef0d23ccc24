# Spares, decap, global and detailed routing and antenna repair
source [file join [file dirname [info script]] backend.tcl]

open_stage $stage_dir/cts.odb
read_built_constraints
set_frame_ports_aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

proc is_core_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master isCore] && ![string match sg13g2_decap_* [$master getName]] &&
        ![string match sg13g2_fill_* [$master getName]]}]
}

# spare cells
# Groups stand on a square grid whose pitch keeps every point of the core
# within 150 um of a grid point. A point over a macro is moved to the nearest
# row by legalization. Every input is tied, and all but the flop are
# dont_touch, since the tree builder refuses a dont_touch flop.
set logic_count 0
foreach inst [$block getInsts] {
    if {[is_core_cell $inst]} {
        incr logic_count
    }
}
set pitch [to_dbu $spare_pitch]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set group_count [expr {$columns * $rows}]
set group_size [expr {int(ceil($spare_share * $logic_count / $group_count))}]
set spare_masters {}
for {set index 0} {[llength $spare_masters] < $group_size} {incr index} {
    lappend spare_masters [lindex $spare_group [expr {$index % [llength $spare_group]}]]
}

proc tie_pin {kind group x y} {
    global block tie_high tie_low ties untouchable
    set key $kind
    if {![dict exists $ties $key] || [dict get $ties $key count] >= 8} {
        set cell [expr {$kind eq "high" ? [lindex $tie_high 0] : [lindex $tie_low 0]}]
        set port [expr {$kind eq "high" ? [lindex $tie_high 1] : [lindex $tie_low 1]}]
        set index [expr {[dict exists $ties serial] ? [dict get $ties serial] : 0}]
        dict set ties serial [expr {$index + 1}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] spare_${group}_tie_$index]
        set net [odb::dbNet_create $block spare_${group}_tie_net_$index]
        [$inst findITerm $port] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend untouchable $inst
        dict set ties $key [dict create net $net count 0]
    }
    dict set ties $key count [expr {[dict get $ties $key count] + 1}]
    return [dict get $ties $key net]
}

set spare_count 0
set groups {}
set untouchable {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set group [llength $groups]
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
        lappend groups [list $x $y]
        set ties [dict create]
        set index 0
        foreach master_name $spare_masters {
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master spare_${group}_$index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                set kind [expr {[$mterm getName] eq "RESET_B" ? "high" : "low"}]
                [$inst findITerm [$mterm getName]] connect [tie_pin $kind $group $x $y]
            }
            if {![regexp {^sg13g2_s?df} $master_name]} {
                lappend untouchable $inst
            }
            incr index
            incr spare_count
        }
    }
}
utl::info FLW 70 [format "%d spare cells in %d groups for %d logic cells (%.2f%%)" \
    $spare_count [llength $groups] $logic_count [expr {100.0 * $spare_count / $logic_count}]]

# Supplies are connected first, since global_connect leaves a dont_touch
# cell's pins alone.
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}
detailed_placement

# spare reach
# Each logic cell must have a spare group within 150 um, measured from the
# groups' legalized cells.
set group_sites {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_0$} [$inst getName]]} {
        lappend group_sites [$inst getLocation]
    }
}
set farthest 0
foreach inst [$block getInsts] {
    if {![is_core_cell $inst] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set nearest inf
    foreach site $group_sites {
        lassign $site sx sy
        set nearest [expr {min($nearest, hypot($x - $sx, $y - $sy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
set farthest [expr {$farthest / $dbu}]
utl::info FLW 71 [format "farthest logic cell from a spare group: %.1f um" $farthest]
if {$farthest > 150.0} {
    utl::error FLW 72 "a logic cell lies $farthest um from the nearest spare group"
}

# decap
# Gaps in the rows take decap cells until each 100 um tile holds decap of
# 10% of its cell area, and at least one cell in every tile with room.
set tile [to_dbu $decap_tile]
proc tile_of {x y} {
    global core tile
    return [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
}

set cell_area [dict create]
set occupied [dict create]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[is_core_cell $inst]} {
        set key [tile_of [$box xMin] [$box yMin]]
        dict set cell_area $key [expr {([dict exists $cell_area $key] ? [dict get $cell_area $key] : 0.0) + \
            double([$box getDX]) * [$box getDY]}]
    }
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied [expr {$y - ($y - [$core yMin]) % $row_height}] [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied [expr {$y - ($y - [$core yMin]) % $row_height}] [list [$box xMin] [$box xMax]]
    }
}

set decap_masters {}
foreach name $decap_cells {
    set master [[ord::get_db] findMaster $name]
    lappend decap_masters [list $master [$master getWidth]]
}
set need [dict create]
dict for {key area} $cell_area {
    dict set need $key [expr {$decap_share * $area}]
}
set decap_count 0
set decap_area 0.0
set tiles_with_room [dict create]
set decap_tiles [dict create]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set site_width [[$row getSite] getWidth]
    set orientation [$row getOrient]
    set intervals [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
    lappend intervals [list [$row_box xMax] [$row_box xMax]]
    set x [$row_box xMin]
    foreach interval $intervals {
        lassign $interval start end
        if {$start > [$row_box xMax]} {
            set start [$row_box xMax]
        }
        while {1} {
            set key [tile_of $x $y]
            set placed 0
            foreach pair $decap_masters {
                lassign $pair master width
                if {$x + $width > $start} {
                    continue
                }
                dict set tiles_with_room $key 1
                set wanted [expr {[dict exists $need $key] ? [dict get $need $key] : 1.0}]
                if {$wanted <= 0 && [dict exists $need $key]} {
                    break
                }
                set inst [odb::dbInst_create $block $master decap_$decap_count]
                $inst setOrient $orientation
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set area [expr {double($width) * $row_height}]
                dict set decap_tiles $key 1
                dict set need $key [expr {$wanted - $area}]
                set decap_area [expr {$decap_area + $area}]
                incr decap_count
                incr x $width
                set placed 1
                break
            }
            if {!$placed} {
                break
            }
        }
        set x [expr {max($x, $end)}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        if {$x >= [$row_box xMax]} {
            break
        }
    }
}
set total_cell_area 0.0
dict for {key area} $cell_area {
    set total_cell_area [expr {$total_cell_area + $area}]
}
set bare_tiles 0
dict for {key flag} $tiles_with_room {
    if {![dict exists $decap_tiles $key]} {
        incr bare_tiles
    }
}
utl::info FLW 73 [format "%d decap cells, %.0f um2, %.1f%% of %.0f um2 of cells, in %d of %d tiles with room" \
    $decap_count [expr {$decap_area / $dbu / $dbu}] [expr {100.0 * $decap_area / $total_cell_area}] \
    [expr {$total_cell_area / $dbu / $dbu}] [dict size $decap_tiles] [dict size $tiles_with_room]]
if {$bare_tiles > 0} {
    utl::error FLW 74 "$bare_tiles tiles with room in their rows hold no decap"
}
global_connect
check_placement -verbose -report_file_name $report_dir/route_check_placement.rpt

# global route
# Metal2 and Metal3 keep headroom for pin access, to shorten detailed routing.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $routing_layers -clock $routing_layers
if {[catch {global_route -congestion_iterations 30 -verbose \
        -congestion_report_file $report_dir/congestion.rpt} message]} {
    write_db $stage_dir/route_failed.odb
    utl::error FLW 75 "global route failed ($message), see $report_dir/congestion.rpt"
}
estimate_parasitics -global_routing
report_corners global_route

# repair on global-route parasitics
# Routed nets are longer than placement's estimate, and weak drivers on them
# reached 2 ns of slew, so slew, setup and hold are repaired once more here.
repair_design -verbose
remove_unloaded_cells global_route_repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_share -max_passes $setup_passes -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
remove_unloaded_cells global_route_repair_timing
place_macro_diodes global_route 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_corners global_route_repaired

# antennas
# The SRAM LEFs carry gate and diffusion areas on every pin, so the checker
# sees the nets across their edges.
repair_antennas $antenna_cell -iterations $antenna_iterations
check_placement -verbose -report_file_name $report_dir/antenna_check_placement.rpt
check_antennas -report_file $report_dir/global_route_antennas.rpt
write_guides $stage_dir/route.guide
write_db $stage_dir/global_route.odb

# detailed route
set_thread_count $route_threads
proc route_details {} {
    global report_dir stage_dir
    detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $stage_dir/maze.log \
        -drc_report_iter_step 5 -verbose 1
}
route_details
for {set round 1} {$round < 3 && [check_antennas -report_file $report_dir/route_antennas.rpt] > 0} {incr round} {
    repair_antennas $antenna_cell -iterations $antenna_iterations
    route_details
}
set_thread_count $thread_count
check_antennas -report_file $report_dir/route_antennas.rpt
global_connect
report_macro_diodes route $report_dir/route_diodes.rpt
write_db $stage_dir/route.odb
