# Die, pad ring, macro quadrants, blockages and scan flops
source [file join [file dirname [info script]] config.tcl]

read_lefs
read_libraries
read_verilog $build_dir/synth.v
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}
proc to_microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# die and core
set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} {
        set site $found
    }
}
set site_width [to_microns [$site getWidth]]
set row_height [to_microns [$site getHeight]]
set core_width [expr {floor($core_side / $site_width) * $site_width}]
set core_height [expr {floor($core_side / $row_height) * $row_height}]
set core_x0 [expr {ceil($core_offset / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_offset / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_offset}]
set die_height [expr {$core_y1 + $core_offset}]
set die_side [expr {max($die_width, $die_height)}]
set die_side [expr {ceil($die_side / $manufacturing_grid) * $manufacturing_grid}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
utl::info FLW 10 [format "die %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
    $die_side $core_width $core_height $core_x0 $core_y0]

# Tracks follow the cells' grid: 0.48 um sites across and 3.78 um rows,
# which are nine 0.42 um tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# pad ring
# The pad supply rules come first, so that the abutted ring joins the chip's nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $io_offset
set placed_pads {}
foreach {row names} [list IO_WEST $pads_west IO_SOUTH $pads_south IO_NORTH $pads_north IO_EAST $pads_east] {
    set instances {}
    foreach name $names {
        lappend instances [pad_instance $name]
    }
    place_pads -row $row {*}$instances
    lappend placed_pads {*}$instances
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] && [lsearch -exact $placed_pads [$inst getName]] < 0} {
        utl::error FLW 13 "pad [$inst getName] is in no side's list"
    }
}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pad_width 80.0
place_bondpad -bond $bondpad_master [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] \
    -offset [list [expr {($pad_width - $bondpad_size) / 2}] [expr {-$bondpad_size}]]
remove_io_rows

# macro quadrants
# Each queue macro lies on the north or south core edge and its rate macro
# inward of it, pin edges facing a shared channel. West pairs are flush with
# the west core edge and east pairs with the east edge, so the spine and the
# band are what the outline leaves.
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
}

proc pin_edge {name} {
    set master [[ord::get_db] findMaster $name]
    set width [$master getWidth]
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
        } elseif {[$box xMin] == 0} {
            dict incr edges left
        } elseif {[$box xMax] == $width} {
            dict incr edges right
        } else {
            dict incr edges inside
        }
    }
    if {[dict size $edges] != 1 || ![dict exists $edges bottom] && ![dict exists $edges top]} {
        utl::error FLW 20 "$name: signal pins are not on one horizontal edge ($edges)"
    }
    return [lindex [dict keys $edges] 0]
}

# orientation that turns the pin edge to face north or south
proc facing_orientation {master facing} {
    set edge [pin_edge $master]
    if {($edge eq "bottom") == ($facing eq "south")} {
        return R0
    }
    return MX
}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    set found [lsort -dictionary $found]
    if {[llength $found] != 4} {
        utl::error FLW 21 "expected four $master instances, found [llength $found]"
    }
    return $found
}

lassign [master_size $rate_master] rate_width rate_height
lassign [master_size $queue_master] queue_width queue_height
set spine [expr {$core_width - 2 * max($rate_width, $queue_width)}]
if {$spine < $minimum_spine} {
    utl::error FLW 22 [format "spine %.1f um is under %.1f um: the pairs need rearranging" $spine $minimum_spine]
}
set band [expr {$core_height - 2 * ($queue_height + $channel_height + $rate_height)}]
if {$band <= 0} {
    utl::error FLW 23 [format "no band between the rate macros (%.1f um)" $band]
}
utl::info FLW 24 [format "spine %.1f um, band %.1f um, channels %.1f um" $spine $band $channel_height]

proc snap {value grid direction} {
    if {$direction eq "up"} {
        return [expr {ceil($value / $grid - 1e-9) * $grid}]
    }
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc place_sram {name x y orientation} {
    global manufacturing_grid
    set inst [[ord::get_db_block] findInst $name]
    set x [snap $x $manufacturing_grid down]
    set y [snap $y $manufacturing_grid down]
    $inst setOrient $orientation
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    utl::info FLW 25 [format "%s %s at (%.3f, %.3f)" $name $orientation $x $y]
}

set rate_macros [macros_of $rate_master]
set queue_macros [macros_of $queue_master]
foreach group {0 1 2 3} {
    set quadrant [lindex $group_quadrants $group]
    set west [string match *W $quadrant]
    set north [string match N* $quadrant]
    set queue_x [expr {$west ? $core_x0 : $core_x1 - $queue_width}]
    set rate_x [expr {$west ? $core_x0 : $core_x1 - $rate_width}]
    # rate macros snap inward onto the row grid, keeping the full channel
    if {$north} {
        set queue_y [expr {$core_y1 - $queue_height}]
        set rate_top [expr {$core_y0 + [snap [expr {$queue_y - $channel_height - $core_y0}] $row_height down]}]
        set rate_y [expr {$rate_top - $rate_height}]
        set queue_facing south
        set rate_facing north
    } else {
        set queue_y $core_y0
        set rate_y [expr {$core_y0 + [snap [expr {$queue_height + $channel_height}] $row_height up]}]
        set queue_facing north
        set rate_facing south
    }
    place_sram [lindex $queue_macros $group] $queue_x $queue_y [facing_orientation $queue_master $queue_facing]
    place_sram [lindex $rate_macros $group] $rate_x $rate_y [facing_orientation $rate_master $rate_facing]
}

# rows and keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set core [$block getCoreArea]
foreach name [concat $rate_macros $queue_macros] {
    set box [[$block findInst $name] getBBox]
    set halo [to_dbu $macro_halo]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# Soft blockages over each channel mouth keep the placer from filling the
# channel's entrance, so the pins inside stay reachable; buffers may still go there.
foreach group {0 1 2 3} {
    set quadrant [lindex $group_quadrants $group]
    set queue_box [[$block findInst [lindex $queue_macros $group]] getBBox]
    set rate_box [[$block findInst [lindex $rate_macros $group]] getBBox]
    set halo [to_dbu $macro_halo]
    set depth [to_dbu $channel_mouth_depth]
    set channel_y0 [expr {min([$queue_box yMax], [$rate_box yMax])}]
    set channel_y1 [expr {max([$queue_box yMin], [$rate_box yMin])}]
    if {[string match *W $quadrant]} {
        set inner [expr {min([$queue_box xMax], [$rate_box xMax])}]
        set outer [expr {max([$queue_box xMax], [$rate_box xMax]) + $halo}]
        set mouth [odb::dbBlockage_create $block [expr {$inner - $depth}] [expr {$channel_y0 + $halo}] $outer [expr {$channel_y1 - $halo}]]
    } else {
        set inner [expr {max([$queue_box xMin], [$rate_box xMin])}]
        set outer [expr {min([$queue_box xMin], [$rate_box xMin]) - $halo}]
        set mouth [odb::dbBlockage_create $block $outer [expr {$channel_y0 + $halo}] [expr {$inner + $depth}] [expr {$channel_y1 - $halo}]]
    }
    $mouth setSoft
}

# scan flops
# Synchronizer first stages stay plain flops, held by dont_touch through the
# swap. On this kit scan_replace must run before the power grid is built.
set held {}
foreach inst [$block getInsts] {
    if {[regexp $scan_exclude_pattern [$inst getName]] && [string match *_df* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set_dft_config -max_chains $scan_max_chains -clock_mixing no_mix
scan_replace
foreach inst $held {
    $inst setDoNotTouch 0
}
utl::info FLW 31 "[llength $held] synchronizer first stages kept out of scan"

# report
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
utl::info FLW 30 [format "cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $build_dir/floorplan.odb
