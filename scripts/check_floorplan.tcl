# Placed design against the floorplan and scan targets of the flow settings
source [file join [file dirname [info script]] .. flow config.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
}

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc boxes_overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set core [$block getCoreArea]
set die [$block getDieArea]

# outline
set row_height [dbu 3.78]
set core_width [$core dx]
set core_height [$core dy]
if {abs($core_width - [dbu $core_side]) > $row_height || abs($core_height - [dbu $core_side]) > $row_height} {
    fail "core [microns $core_width] x [microns $core_height] um is not the ${core_side} um square"
}
foreach {edge distance} [list west [expr {[$core xMin] - [$die xMin]}] south [expr {[$core yMin] - [$die yMin]}] \
        east [expr {[$die xMax] - [$core xMax]}] north [expr {[$die yMax] - [$core yMax]}]] {
    if {abs($distance - [dbu $core_offset]) > $row_height} {
        fail "$edge core edge lies [microns $distance] um from the die edge, planned $core_offset um"
    }
}

# utilization
# Standard cells after scan and repair count, and macros. Fill and decap do not.
set cell_area 0
set macro_area 0
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![string match sg13g2_fill_* $name] && ![string match sg13g2_decap_* $name]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $name]} {
        lappend plain_flops [$inst getName]
    }
}
set used_area [expr {($cell_area + $macro_area) / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / (double($core_width) * $core_height)}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]

# The outline for the planned utilization, rounded up to whole rows, since
# the floorplan cuts the core height down to the row grid.
if {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) ne ""} {
    set side [expr {sqrt($used_area / $target_utilization)}]
    set row_microns [expr {double($row_height) / $dbu}]
    set snapped_side [expr {ceil($side / $row_microns - 1e-6) * $row_microns}]
    set snapped_width [expr {floor($snapped_side / 0.48 + 1e-6) * 0.48}]
    puts [format "core side for %.0f%%: %.1f um, or core_side %.2f (%d rows), which gives %.2f%%" \
        [expr {100 * $target_utilization}] $side $snapped_side [expr {round($snapped_side / $row_microns)}] \
        [expr {100 * $used_area / ($snapped_width * $snapped_side)}]]
    puts [format "configured core_side %.2f um gives %.2f%%" $core_side [expr {100 * $utilization}]]
    set macro_width 0
    foreach master $sram_masters {
        set macro_width [expr {max($macro_width, [[[ord::get_db] findMaster $master] getWidth])}]
    }
    set spine [expr {$snapped_width - 2.0 * $macro_width / $dbu}]
    if {$spine < $minimum_spine} {
        puts [format "that core leaves a spine of %.1f um, under %.0f um: the macro pairs need rearranging" $spine $minimum_spine]
    }
    exit 0
}

# The final database holds the tree and the repair cells as well, so its
# utilization is reported but not judged.
set final_stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
if {!$final_stage && abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.1f%% is outside the planned %.0f%% +-%.0f points" [expr {100 * $utilization}] \
        [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# scan flops
puts "scan flops $scan_flops, plain flops [llength $plain_flops]"
if {$scan_flops == 0} {
    fail "no scan flops: scan_replace did not run"
}
foreach name $plain_flops {
    if {![regexp $scan_exclude_pattern $name]} {
        fail "flop $name is not a scan flop"
    }
}

# pads by side and order
set side_rows [dict create west $pads_west south $pads_south north $pads_north east $pads_east]
dict for {side names} $side_rows {
    set located {}
    foreach name $names {
        set inst [$block findInst [pad_instance $name]]
        set box [$inst getBBox]
        set on_side [switch $side {
            west {expr {[$box xMax] <= [$core xMin]}}
            east {expr {[$box xMin] >= [$core xMax]}}
            south {expr {[$box yMax] <= [$core yMin]}}
            north {expr {[$box yMin] >= [$core yMax]}}
        }]
        if {!$on_side} {
            fail "pad $name is not on the $side side"
        }
        set along [expr {$side eq "west" || $side eq "east" ? [$box yMin] : [$box xMin]}]
        lappend located [list $name $along]
    }
    set placed_order {}
    foreach entry [lsort -integer -index 1 $located] {
        lappend placed_order [lindex $entry 0]
    }
    if {$placed_order ne [lrange $names 0 end]} {
        fail "$side pads are out of order: $placed_order"
    }
}

# lane pin flops
# Each must lie within pin_flop_reach of the row nearest the middle of its
# pad's inner edge. The pad is found back through any buffers on the D net.
proc driving_pad {inst} {
    set net [[$inst findITerm D] getNet]
    for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[[$driver getMaster] isPad]} {
            return $driver
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return NULL
}

proc point_box_distance {x y box} {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    return [expr {$dx + $dy}]
}

set pin_flops 0
set worst_excess {}
foreach inst [$block getInsts] {
    if {![regexp $pin_flop_pattern [$inst getName]]} {
        continue
    }
    incr pin_flops
    set name [$inst getName]
    set pad [driving_pad $inst]
    if {$pad eq "NULL"} {
        fail "$name: no pad drives its D pin"
        continue
    }
    set pad_box [$pad getBBox]
    set px [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set py [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    if {[$pad_box xMax] <= [$core xMin]} {
        set px [$pad_box xMax]
    } elseif {[$pad_box xMin] >= [$core xMax]} {
        set px [$pad_box xMin]
    } elseif {[$pad_box yMax] <= [$core yMin]} {
        set py [$pad_box yMax]
    } else {
        set py [$pad_box yMin]
    }
    set nearest {}
    foreach row [$block getRows] {
        set distance [point_box_distance $px $py [$row getBBox]]
        if {![llength $nearest] || $distance < $nearest} {
            set nearest $distance
        }
    }
    set box [$inst getBBox]
    set distance [point_box_distance $px $py $box]
    set excess [expr {$distance - $nearest}]
    if {![llength $worst_excess] || $excess > [lindex $worst_excess 0]} {
        set worst_excess [list $excess $name]
    }
    if {$excess > [dbu $pin_flop_reach]} {
        fail "$name lies [microns $distance] um from its pad [$pad getName], [microns $excess] um beyond the nearest row"
    }
}
if {$pin_flops != 32} {
    fail "$pin_flops lane pin flops, planned 32"
} elseif {[llength $worst_excess]} {
    puts "lane pin flops: 32, farthest [microns [lindex $worst_excess 0]] um beyond the row nearest its pad ([lindex $worst_excess 1])"
}

# macros
proc pin_edge_facing {inst} {
    set master [$inst getMaster]
    set height [$master getHeight]
    set edges {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$mterm getBBox]
        if {[$box yMin] == 0} {
            dict incr edges bottom
        } elseif {[$box yMax] == $height} {
            dict incr edges top
        } else {
            dict incr edges other
        }
    }
    if {[dict size $edges] != 1 || [dict exists $edges other]} {
        return "none"
    }
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX MY R180}} {
        return "none"
    }
    set flipped [expr {$orientation in {MX R180}}]
    set bottom [dict exists $edges bottom]
    return [expr {$bottom != $flipped ? "south" : "north"}]
}

set grid [dbu $manufacturing_grid]
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $sram_masters} {
        dict lappend macros $master [$inst getName]
    }
}
set all_macros {}
foreach master $sram_masters {
    set found {}
    if {[dict exists $macros $master]} {
        foreach name [lsort -dictionary [dict get $macros $master]] {
            lappend found [$block findInst $name]
        }
    }
    if {[llength $found] != 4} {
        fail "[llength $found] instances of $master, planned 4"
    }
    dict set macros $master $found
    lappend all_macros {*}$found
}

foreach inst $all_macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name at ([microns [$box xMin]], [microns [$box yMin]]) is off the manufacturing grid"
    }
    foreach other $all_macros {
        if {$other ne $inst && [boxes_overlap $box [$other getBBox]]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

set rate_macros [dict get $macros $rate_master]
set queue_macros [dict get $macros $queue_master]
set west_inner {}
set east_inner {}
foreach group {0 1 2 3} {
    set quadrant [lindex $group_quadrants $group]
    set queue [lindex $queue_macros $group]
    set rate [lindex $rate_macros $group]
    if {$queue eq "" || $rate eq ""} {
        continue
    }
    set queue_box [$queue getBBox]
    set rate_box [$rate getBBox]
    set north [string match N* $quadrant]
    set west [string match *W $quadrant]
    foreach inst [list $queue $rate] {
        set box [$inst getBBox]
        if {$west && [$box xMin] != [$core xMin]} {
            fail "[$inst getName] is not flush with the west core edge"
        }
        if {!$west && [$box xMax] != [$core xMax]} {
            fail "[$inst getName] is not flush with the east core edge"
        }
        if {$west} {
            lappend west_inner [$box xMax]
        } else {
            lappend east_inner [$box xMin]
        }
    }
    if {$north && [$queue_box yMax] != [$core yMax] || !$north && [$queue_box yMin] != [$core yMin]} {
        fail "[$queue getName] is not on the [expr {$north ? "north" : "south"}] core edge of quadrant $quadrant"
    }
    set queue_facing [expr {$north ? "south" : "north"}]
    set rate_facing [expr {$north ? "north" : "south"}]
    if {[pin_edge_facing $queue] ne $queue_facing} {
        fail "[$queue getName] ([$queue getOrient]) has its pins facing [pin_edge_facing $queue], not the channel to the $queue_facing"
    }
    if {[pin_edge_facing $rate] ne $rate_facing} {
        fail "[$rate getName] ([$rate getOrient]) has its pins facing [pin_edge_facing $rate], not the channel to the $rate_facing"
    }
    set channel [expr {$north ? [$queue_box yMin] - [$rate_box yMax] : [$rate_box yMin] - [$queue_box yMax]}]
    if {$channel < [dbu $channel_height] || $channel > [dbu $channel_height] + $row_height} {
        fail "channel of quadrant $quadrant is [microns $channel] um, planned $channel_height um"
    }
}
if {[llength $west_inner] && [llength $east_inner]} {
    set spine [expr {[tcl::mathfunc::min {*}$east_inner] - [tcl::mathfunc::max {*}$west_inner]}]
    puts "spine [microns $spine] um"
    if {$spine < [dbu $minimum_spine]} {
        fail "spine [microns $spine] um is under $minimum_spine um"
    }
}

# keep-outs: a hard blockage over each halo, no cell inside one, soft channel mouths
set halo [dbu $macro_halo]
set hard_blockages {}
set soft_blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft_blockages
    } else {
        lappend hard_blockages [$blockage getBBox]
    }
}
if {$soft_blockages < 4} {
    fail "$soft_blockages soft blockages, one per channel mouth planned"
}
set halo_boxes {}
foreach inst $all_macros {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    lappend halo_boxes [list $inst $x0 $y0 $x1 $y1]
    set covered 0
    foreach blockage $hard_blockages {
        if {[$blockage xMin] <= $x0 && [$blockage yMin] <= $y0 && [$blockage xMax] >= $x1 && [$blockage yMax] >= $y1} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "no placement blockage covers the $macro_halo um halo of [$inst getName]"
    }
}
# Global placement still overlaps cells with the macros, so cells in halos
# are judged only on a legalized database.
set legalized [expr {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global"}]
if {$legalized} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach entry $halo_boxes {
            lassign $entry macro x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                incr intruders
                if {$intruders <= 5} {
                    fail "[$inst getName] lies in the halo of [$macro getName]"
                }
            }
        }
    }
    if {$intruders > 5} {
        fail "[expr {$intruders - 5}] more cells lie in macro halos"
    }
} else {
    puts "cells in halos: not judged before detailed placement"
}

# signal layers
if {$signal_layers ne "Metal1-Metal5"} {
    fail "signal layers are $signal_layers, planned Metal1-Metal5"
}
# Routed wires are judged by scripts/check_signal_layers.py on the final DEF.
set top_signal_level [[$tech findLayer Metal5] getRoutingLevel]
foreach net [expr {$final_stage ? {} : [$block getNets]}] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_level} {
            fail "signal net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}

# power straps in the kit's directions
set directions {Metal1 horizontal Metal5 horizontal TopMetal1 vertical TopMetal2 horizontal}
set strap_counts {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no $net_name net"
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] ni {STRIPE FOLLOWPIN RING}} {
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            if {![dict exists $directions $layer]} {
                fail "$net_name strap on $layer, which carries no grid"
                continue
            }
            set along [expr {[$sbox getDX] > [$sbox getDY] ? "horizontal" : "vertical"}]
            dict incr strap_counts $layer
            if {$along ne [dict get $directions $layer]} {
                fail "$net_name strap on $layer at ([microns [$sbox xMin]], [microns [$sbox yMin]]) runs $along"
            }
        }
    }
}
puts "straps by layer: $strap_counts"
foreach layer [dict keys $directions] {
    if {![dict exists $strap_counts $layer]} {
        fail "no power straps on $layer"
    }
}

# Metal5 straps across every upright Metal4 supply pin of each SRAM
set metal5_straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "Metal5"} {
                dict lappend metal5_straps $net_name $sbox
            }
        }
    }
}
foreach inst $all_macros {
    set open_pins 0
    foreach pin {VDD! VDDARRAY! VSS!} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "[$inst getName] pin $pin is on no net"
            continue
        }
        set net_name [[$iterm getNet] getName]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "Metal4"} {
                continue
            }
            set crossed 0
            if {[dict exists $metal5_straps $net_name]} {
                foreach sbox [dict get $metal5_straps $net_name] {
                    if {[boxes_overlap $sbox $rect]} {
                        set crossed 1
                        break
                    }
                }
            }
            if {!$crossed} {
                incr open_pins
            }
        }
    }
    if {$open_pins} {
        fail "$open_pins Metal4 supply pin shapes of [$inst getName] meet no Metal5 strap"
    }
}

if {[llength $failures]} {
    foreach message $failures {
        puts "FAIL $message"
    }
    puts "check_floorplan: [llength $failures] failures in $::env(CHECK_DB)"
    exit 1
}
puts "check_floorplan: passed on $::env(CHECK_DB)"
