# Scan chains stitched by placement, one clock domain to a chain
source [file join [file dirname [info script]] config.tcl]

read_db $build_dir/global_place.odb
read_libraries slow
read_constraints $root_dir/constraints/shift.sdc

set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Greedy nearest-neighbour path from a point through a list of instances.
proc nearest_order {instances start} {
    set remaining {}
    foreach inst $instances {
        lappend remaining [list $inst {*}[center $inst]]
    }
    set order {}
    lassign $start x y
    while {[llength $remaining] > 0} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach entry $remaining {
            set d [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$d < $best_distance} {
                set best_distance $d
                set best $index
            }
            incr index
        }
        lassign [lindex $remaining $best] inst x y
        lappend order $inst
        set remaining [lreplace $remaining $best $best]
    }
    return $order
}

# scan flops by clock domain
# The timer sorts registers by the clock and edge that reach them. Synchronizer
# first stages are plain flops since the floorplan stage, so they stay out.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        dict set scan_flops [$inst getName] $inst
        if {[regexp $scan_exclude_pattern [$inst getName]]} {
            utl::error FLW 60 "synchronizer first stage [$inst getName] is a scan flop"
        }
    }
}
set domains {core_clk xing_clk ring_clk}
set assigned {}
foreach clock $domains {
    foreach edge {rise fall} {
        set members {}
        foreach cell [all_registers -cells -${edge}_clock $clock] {
            set name [[sta::sta_to_db_inst $cell] getName]
            if {![dict exists $scan_flops $name]} {
                continue
            }
            if {[dict exists $assigned $name]} {
                utl::error FLW 61 "$name is clocked by [dict get $assigned $name] and $clock $edge"
            }
            dict set assigned $name "$clock $edge"
            lappend members [dict get $scan_flops $name]
        }
        dict set flops $clock $edge $members
    }
}
if {[dict size $assigned] != [dict size $scan_flops]} {
    utl::error FLW 62 "[expr {[dict size $scan_flops] - [dict size $assigned]}] scan flops have no pad clock"
}

# chains per domain
# Each further chain goes to the domain whose longest chain is longest, which
# gives the shortest longest chain overall.
set chain_count {}
foreach clock $domains {
    set size [expr {[llength [dict get $flops $clock rise]] + [llength [dict get $flops $clock fall]]}]
    dict set domain_size $clock $size
    dict set chain_count $clock 1
}
for {set chain [llength $domains]} {$chain < $scan_max_chains} {incr chain} {
    set longest ""
    set longest_length 0
    foreach clock $domains {
        set length [expr {int(ceil(double([dict get $domain_size $clock]) / [dict get $chain_count $clock]))}]
        if {$length > $longest_length} {
            set longest $clock
            set longest_length $length
        }
    }
    dict incr chain_count $longest
}

# scan ports
# scan_in[k] is the lane_d[k] pad's core net, and scan_out[k] the test-mode
# input of the frame_d[k] multiplexer, which reads that same net until now.
proc pad_net {port pin} {
    set inst [[ord::get_db_block] findInst [pad_instance $port]]
    return [[$inst findITerm $pin] getNet]
}

proc buffered_copies {net} {
    set copies [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend copies {*}[buffered_copies [[$inst findITerm X] getNet]]
        }
    }
    return $copies
}

# input pins of the combinational cone behind a net
proc input_cone {net} {
    set pins {}
    set visited {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isOutputSignal] || [dict exists $visited [$inst getName]]} {
                continue
            }
            dict set visited [$inst getName] 1
            if {![$master isCore] || [$inst findITerm CLK] ne "NULL"} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pins $input
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return $pins
}

for {set k 0} {$k < $scan_max_chains} {incr k} {
    set scan_in_net [pad_net "lane_d\[$k\]" p2c]
    set lane_nets [buffered_copies $scan_in_net]
    set frame_pins {}
    foreach iterm [input_cone [pad_net "frame_d\[$k\]" c2p]] {
        if {[lsearch -exact $lane_nets [$iterm getNet]] >= 0} {
            lappend frame_pins $iterm
        }
    }
    if {[llength $frame_pins] == 0} {
        utl::error FLW 63 "frame_d\[$k\] has no test-mode input from lane_d\[$k\]"
    }
    dict set scan_ports $k [list $scan_in_net $frame_pins]
    dict set scan_in_place $k [center [$block findInst [pad_instance "lane_d\[$k\]"]]]
    dict set scan_out_place $k [center [[lindex $frame_pins 0] getInst]]
}

# order and cut
# Falling-edge flops (the frame launch stage) lead their domain's path, so they
# open its first chain. A falling-edge flop that follows a rising-edge one
# would take the same shift pulse's bit, and this avoids a lockup latch.
set chains {}
foreach clock $domains {
    set start [dict get $scan_in_place 0]
    set path [nearest_order [dict get $flops $clock fall] $start]
    if {[llength $path] > 0} {
        set start [center [lindex $path end]]
    }
    lappend path {*}[nearest_order [dict get $flops $clock rise] $start]
    set count [dict get $chain_count $clock]
    set size [llength $path]
    set fall_count [llength [dict get $flops $clock fall]]
    if {$fall_count > $size / $count} {
        utl::error FLW 64 "$fall_count falling-edge flops do not fit at the head of the first $clock chain"
    }
    set first 0
    for {set i 0} {$i < $count} {incr i} {
        set last [expr {($i + 1) * $size / $count - 1}]
        lappend chains [list $clock [lrange $path $first $last] [expr {$i == 0 ? $fall_count : 0}]]
        set first [expr {$last + 1}]
    }
}

# ports to chains
# Each chain takes the free scan port pair nearest to its two ends.
set free [lsort -integer [dict keys $scan_ports]]
set stitched {}
foreach entry $chains {
    lassign $entry clock members
    set head [center [lindex $members 0]]
    set tail [center [lindex $members end]]
    set best ""
    set best_distance 1e18
    foreach k $free {
        set d [expr {[distance $head [dict get $scan_in_place $k]] + [distance $tail [dict get $scan_out_place $k]]}]
        if {$d < $best_distance} {
            set best $k
            set best_distance $d
        }
    }
    lappend stitched [list $best {*}$entry]
    set free [lsearch -all -inline -not -exact $free $best]
}

# stitch
set scan_en_net [pad_net scan_en p2c]
if {$scan_en_net eq "NULL"} {
    utl::error FLW 65 "scan_en pad has no core net"
}
foreach inst [dict values $scan_flops] {
    [$inst findITerm SCE] connect $scan_en_net
}

set report [open $build_dir/scan_chains.txt w]
set dbu [$block getDbUnitsPerMicron]
foreach entry [lsort -integer -index 0 $stitched] {
    lassign $entry k clock members lead
    lassign [dict get $scan_ports $k] scan_in_net frame_pins
    set net $scan_in_net
    set wire 0
    set previous [dict get $scan_in_place $k]
    foreach inst $members {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst Q]
        set wire [expr {$wire + [distance $previous [center $inst]]}]
        set previous [center $inst]
    }
    set wire [expr {$wire + [distance $previous [dict get $scan_out_place $k]]}]
    foreach iterm $frame_pins {
        $iterm disconnect
        $iterm connect $net
    }
    utl::info FLW 66 [format "chain %d: %s, %d flops (%d falling-edge first), lane_d\[%d\] to frame_d\[%d\], %.0f um" \
        $k $clock [llength $members] $lead $k $k [expr {double($wire) / $dbu}]]
    puts $report "chain $k $clock [llength $members] lane_d\[$k\] frame_d\[$k\]"
    foreach inst $members {
        puts $report "  [$inst getName]"
    }
}
close $report

# A lane buffer that fed only the multiplexer now drives nothing.
foreach k [dict keys $scan_ports] {
    foreach net [lreverse [lrange [buffered_copies [lindex [dict get $scan_ports $k] 0]] 1 end]] {
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set buffer [[lindex [$net getITerms] 0] getInst]
            utl::info FLW 67 "removing unloaded lane buffer [$buffer getName]"
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
}

# no scan pin left open
set open 0
foreach inst [dict values $scan_flops] {
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open > 0} {
    utl::error FLW 68 "$open scan pins left open"
}

write_db $build_dir/scan.odb
