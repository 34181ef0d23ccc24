# Metal-only ECO of release 1.1 on release 1.0's final database
source [file join [file dirname [info script]] .. flow backend.tcl]
package require json
package require json::write

set step $::env(ECO_STEP)
set block_name ""

proc load_json {path} {
    set handle [open $path]
    set data [json::json2dict [read $handle]]
    close $handle
    return $data
}

proc plain {name} {
    return [string map {"\\" ""} $name]
}

proc location {inst} {
    global dbu
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    return [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A spare is free while every input is on a tie net and its output drives
# nothing.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![regexp {^spare_\d+_tie_net_\d+$} [$net getName]]} {
                return 0
            }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

proc spare_cells {} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> group index]} {
            lappend cells [list $inst $group]
        }
    }
    return $cells
}

# spare inventory
if {$step eq "spares"} {
    read_db $::env(ECO_BASE)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    set free 0
    foreach entry [spare_cells] {
        lassign $entry inst group
        lassign [location $inst] x y
        set is_free [spare_free $inst]
        incr free $is_free
        lappend rows [json::write object name [json::write string [$inst getName]] \
            master [json::write string [[$inst getMaster] getName]] group $group \
            x [format %.2f $x] y [format %.2f $y] free $is_free]
    }
    set handle [open $::env(ECO_SPARES) w]
    puts $handle [json::write object cells [json::write array {*}$rows]]
    close $handle
    utl::info FLW 120 "[llength $rows] spare cells, $free free"
    exit
}

if {$step ni {points patch}} {
    utl::error FLW 121 "unknown ECO_STEP $step"
}

# base and change
open_stage $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco [load_json $::env(ECO_CHANGE)]
set path [dict get $eco path]
set spare_reach 400.0
if {[info exists ::env(ECO_SPARE_REACH)]} {
    set spare_reach $::env(ECO_SPARE_REACH)
}

# registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z]*DFF} [plain [$inst getName]] -> name]} {
        dict set registers $name $inst
    }
}
proc register {name} {
    global registers path
    set full $path.$name
    if {![dict exists $registers $full]} {
        utl::error FLW 122 "no register $full in the layout"
    }
    return [dict get $registers $full]
}
# A register whose reset value is 1 is built from a reset-to-0 flip-flop
# with an inverter on each side, so its Q net carries the complement.
proc stored_inverted {name} {
    set inst [register $name]
    regexp {\$_[A-Z]*DFF[A-Z]*_[PN][PN]([01])} [plain [$inst getName]] -> value
    if {![info exists value] || $value eq "0"} {
        return 0
    }
    if {[$inst findITerm SET_B] ne "NULL" || [$inst findITerm Q_N] ne "NULL"} {
        utl::error FLW 133 "[$inst getName] resets to 1 on a [[$inst getMaster] getName], whose stored polarity is not known here"
    }
    return 1
}

proc register_net {name} {
    foreach iterm [[register $name] getITerms] {
        if {[[$iterm getMTerm] getName] eq "Q"} {
            return [$iterm getNet]
        }
    }
    utl::error FLW 123 "register $name has no Q net"
}

# nets that carry a register's value, through buffers and inverters, each
# with its polarity (1 for the value, 0 for its complement)
proc carriers {net} {
    set found [dict create $net 1]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
                continue
            }
            set next [[output_iterm $inst] getNet]
            if {$next ne "NULL" && ![dict exists $found $next]} {
                set polarity [dict get $found $current]
                dict set found $next [expr {$kind eq "inv" ? !$polarity : $polarity}]
                lappend queue $next
            }
        }
    }
    return $found
}

# Input pins in a register's input cone that take the replaced signal. The
# cone is walked back from the functional D pin through plain logic, and
# every cell on the way must feed this register alone, so that rewiring
# changes no other register.
proc cone_sinks {register_inst replaced_nets} {
    set d_pin [$register_inst findITerm D]
    set sinks {}
    set on_path {}
    set queue [list [list $d_pin {}]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry iterm trail
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[dict exists $replaced_nets $net]} {
            lappend sinks [list $iterm [dict get $replaced_nets $net]]
            lappend on_path {*}$trail
            continue
        }
        if {[llength $trail] >= 6} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE" || [$inst findITerm CLK] ne "NULL"} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue [list $input [concat $trail [list $inst]]]
                }
            }
        }
    }
    set on_path [lsort -unique $on_path]
    foreach inst $on_path {
        foreach load [[[output_iterm $inst] getNet] getITerms] {
            if {[$load isOutputSignal] || $load eq $d_pin} {
                continue
            }
            if {[lsearch -exact $on_path [$load getInst]] < 0} {
                utl::error FLW 124 "[$inst getName] in the cone of [$register_inst getName] also feeds [[$load getInst] getName]"
            }
        }
    }
    return $sinks
}

# rectification points
set changed_nets {}
set targets {}
set sink_pins {}
foreach cut [dict get $eco cuts] {
    set replaced [register_net [dict get $cut replaces]]
    set replaced_nets [carriers $replaced]
    set inverted [stored_inverted [dict get $cut replaces]]
    foreach name [dict get $cut registers] {
        set inst [register $name]
        lappend targets $inst
        set sinks [cone_sinks $inst $replaced_nets]
        if {![llength $sinks]} {
            utl::error FLW 125 "$path.[dict get $cut replaces] reaches no pin in the cone of $path.$name"
        }
        foreach entry $sinks {
            lassign $entry sink polarity
            set polarity [expr {$polarity ^ $inverted}]
            set signal [expr {$polarity ? "" : "!"}][dict get $cut output]
            lappend sink_pins [list $sink $signal]
            utl::info FLW 126 "[plain [[$sink getInst] getName]]/[[$sink getMTerm] getName] takes [expr {$polarity ? "" : "the complement of "}]$path.[dict get $cut signal] in place of $path.[dict get $cut replaces]"
        }
    }
}

# The patch is mapped for the outputs and polarities that these pins need.
if {$step eq "points"} {
    set rows {}
    foreach entry $sink_pins {
        lassign $entry iterm signal
        lappend rows [json::write object pin [json::write string [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]] \
            signal [json::write string $signal]]
    }
    set stored {}
    foreach {port signal} [dict get $eco inputs] {
        lappend stored $port [stored_inverted $signal]
    }
    set handle [open $::env(ECO_POINTS) w]
    puts $handle [json::write object points [json::write array {*}$rows] inverted [json::write object {*}$stored]]
    close $handle
    exit
}

# spare cells nearest the registers
# The centre is that of the registers that the patch reads and feeds.
set sources {}
foreach {port signal} [dict get $eco inputs] {
    dict set sources $port [register_net $signal]
    lappend targets [register $signal]
}
set x_sum 0.0
set y_sum 0.0
foreach inst $targets {
    lassign [location $inst] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
}
set centre_x [expr {$x_sum / [llength $targets]}]
set centre_y [expr {$y_sum / [llength $targets]}]
utl::info FLW 127 [format "patch centre (%.1f, %.1f) um, spare reach %.0f um" $centre_x $centre_y $spare_reach]

set candidates {}
foreach entry [spare_cells] {
    lassign $entry inst group
    if {![spare_free $inst]} {
        continue
    }
    lassign [location $inst] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance <= $spare_reach} {
        dict lappend candidates [[$inst getMaster] getName] [list $distance $inst $group]
    }
}
# First each cell takes the free spare of its master nearest the centre.
# Then cells move to other free spares, or swap places, while that shortens
# the patch's nets (half perimeter, with the registers and pins they reach),
# since a long net between groups is slow and breaks the antenna rules that
# no diode may repair here.
set patch [load_json $::env(ECO_PATCH)]
set cells [dict get $patch cells]
set place {}
set taken {}
for {set index 0} {$index < [llength $cells]} {incr index} {
    set master [dict get [lindex $cells $index] master]
    set pick ""
    if {[dict exists $candidates $master]} {
        foreach candidate [lsort -real -index 0 [dict get $candidates $master]] {
            if {![dict exists $taken [lindex $candidate 1]]} {
                set pick $candidate
                break
            }
        }
    }
    if {$pick eq ""} {
        utl::error FLW 128 "no free spare $master within $spare_reach um of the patch centre"
    }
    dict set taken [lindex $pick 1] $index
    lappend place $pick
}

# fixed ends of the patch nets: registers that feed it, pins that it feeds
set fixed {}
foreach {port signal} [dict get $eco inputs] {
    dict lappend fixed $port [location [register $signal]]
}
foreach entry $sink_pins {
    lassign $entry iterm signal
    dict lappend fixed $signal [location [$iterm getInst]]
}
set members {}
for {set index 0} {$index < [llength $cells]} {incr index} {
    foreach {pin signal} [dict get [lindex $cells $index] pins] {
        dict lappend members $signal $index
    }
}
proc net_length {signal} {
    global members fixed place
    set points [expr {[dict exists $fixed $signal] ? [dict get $fixed $signal] : {}}]
    foreach index [lsort -unique [dict get $members $signal]] {
        set inst [lindex [lindex $place $index] 1]
        lappend points [location $inst]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
# Past 200 um a net costs four times its length, since the long ones broke
# the antenna rules in the first trials.
proc net_cost {signal} {
    set length [net_length $signal]
    return [expr {$length + 3.0 * max(0.0, $length - 200.0)}]
}
proc cell_length {index} {
    global cells
    set total 0.0
    foreach signal [lsort -unique [dict values [dict get [lindex $cells $index] pins]]] {
        set total [expr {$total + [net_cost $signal]}]
    }
    return $total
}
proc total_length {} {
    global members
    set total 0.0
    foreach signal [dict keys $members] {
        set total [expr {$total + [net_length $signal]}]
    }
    return $total
}
set before [total_length]
for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set index 0} {$index < [llength $cells]} {incr index} {
        set master [dict get [lindex $cells $index] master]
        foreach candidate [dict get $candidates $master] {
            set current [lindex $place $index]
            set inst [lindex $candidate 1]
            if {$inst eq [lindex $current 1]} {
                continue
            }
            set other [expr {[dict exists $taken $inst] ? [dict get $taken $inst] : -1}]
            set old [expr {[cell_length $index] + ($other >= 0 ? [cell_length $other] : 0.0)}]
            lset place $index $candidate
            if {$other >= 0} {
                lset place $other $current
            }
            set new [expr {[cell_length $index] + ($other >= 0 ? [cell_length $other] : 0.0)}]
            if {$new < $old - 0.01} {
                dict unset taken [lindex $current 1]
                dict set taken $inst $index
                if {$other >= 0} {
                    dict set taken [lindex $current 1] $other
                }
                set improved 1
            } else {
                lset place $index $current
                if {$other >= 0} {
                    lset place $other $candidate
                }
            }
        }
    }
    if {!$improved} {
        break
    }
}
set longest 0.0
foreach signal [dict keys $members] {
    set longest [expr {max($longest, [net_length $signal])}]
}
utl::info FLW 132 [format "patch nets %.0f um long (half perimeter, longest %.0f um) after placing on spares, %.0f um at first" \
    [total_length] $longest $before]
set chosen {}
set used {}
for {set index 0} {$index < [llength $cells]} {incr index} {
    lappend chosen [list [lindex $cells $index] {*}[lindex $place $index]]
    lappend used [lindex [lindex $place $index] 1]
}

# rewiring
# A chosen spare loses its ties and takes the patch's nets. The pins that
# took the replaced signal move to the patch outputs.
set prefix eco_[string map {. _} $path]_[dict get $eco block]
proc patch_net {signal} {
    global block sources prefix changed_nets
    if {[dict exists $sources $signal]} {
        return [dict get $sources $signal]
    }
    set name ${prefix}_[string map {[ _ ] "" ! n_} $signal]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    lappend changed_nets $net
    return $net
}

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set spare_log {}
foreach entry $chosen {
    lassign $entry cell distance inst group
    $inst setDoNotTouch 0
    foreach {pin signal} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend changed_nets $old
            $iterm disconnect
        }
        set net [patch_net $signal]
        $iterm connect $net
        lappend changed_nets $net
    }
    lassign [location $inst] x y
    lappend spare_log [list $group [$inst getName] [[$inst getMaster] getName] $x $y $distance]
    utl::info FLW 129 [format "spare %s (%s, group %d) at (%.1f, %.1f) um, %.0f um from the centre" \
        [$inst getName] [[$inst getMaster] getName] $group $x $y $distance]
}
foreach entry $sink_pins {
    lassign $entry iterm signal
    lappend changed_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $signal]
}
foreach net [dict values $sources] {
    lappend changed_nets $net
}

# Every net that gained or lost a pin is routed again, and nothing else.
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/patch_congestion.rpt

# Antennas can't be repaired with diodes here, since a diode is a cell. A
# gate that breaks a rule gets a free spare beside it whose input joins the
# net, which adds gate area to the same wire, and the net is routed again.
# Layer jumpers from the global router were tried first, and they left over
# 4,000 routing violations in the whole design.
proc route_patch {tag} {
    global route_threads thread_count report_dir stage_dir
    set_thread_count $route_threads
    detailed_route -output_drc $report_dir/patch_${tag}_drc.rpt -output_maze $stage_dir/patch_maze.log \
        -drc_report_iter_step 5 -verbose 1
    set_thread_count $thread_count
    return [check_antennas -report_file $report_dir/patch_${tag}_antennas.rpt]
}

set antenna_loads {}
set violations [route_patch route]
if {$violations > 0} {
    set handle [open $report_dir/patch_route_antennas.rpt]
    set failing {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> pin_inst pin_name]} {
            continue
        }
        if {[string match "*VIOLATED*" $line]} {
            dict set failing "$net_name $pin_inst" 1
        }
    }
    close $handle
    global_route -start_incremental
    foreach key [dict keys $failing] {
        lassign $key net_name pin_inst
        set net [$block findNet $net_name]
        lassign [location [$block findInst $pin_inst]] pin_x pin_y
        set pick ""
        set best 1e9
        foreach entry [spare_cells] {
            lassign $entry inst group
            if {[lsearch -exact $used $inst] >= 0 || ![spare_free $inst]} {
                continue
            }
            lassign [location $inst] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            set master [[$inst getMaster] getName]
            if {$distance < $best && $distance <= $spare_reach && [regexp {^sg13g2_(buf|inv)_} $master]} {
                set best $distance
                set pick $inst
            }
        }
        if {$pick eq ""} {
            utl::error FLW 134 "no free spare buffer or inverter within $spare_reach um of $pin_inst for the antenna rule of $net_name"
        }
        lappend used $pick
        $pick setDoNotTouch 0
        set input [$pick findITerm A]
        lappend changed_nets [$input getNet] $net
        $input disconnect
        $input connect $net
        lappend antenna_loads [list $net_name $pin_inst [$pick getName] [[$pick getMaster] getName] $best]
        utl::info FLW 135 [format "antenna: %s takes the input of spare %s, %.0f um from %s" $net_name [$pick getName] $best $pin_inst]
        foreach changed [list [$net getWire] [[lindex $changed_nets end-1] getWire]] {
            if {$changed ne "NULL"} {
                odb::dbWire_destroy $changed
            }
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/patch_antenna_congestion.rpt
    set violations [route_patch antenna]
}
if {$violations > 0} {
    utl::error FLW 130 "$violations antenna violations on the patched nets, see $report_dir/patch_antenna_antennas.rpt"
}
set changed_nets [lsort -unique $changed_nets]

# record
set handle [open $report_dir/patch_spares.txt w]
foreach entry $spare_log {
    puts $handle [format "%d %s %s %.2f %.2f %.1f" {*}$entry]
}
close $handle
set handle [open $report_dir/patch_nets.txt w]
foreach net $changed_nets {
    puts $handle [format "%s %d" [plain [$net getName]] [llength [$net getITerms]]]
}
close $handle
set handle [open $report_dir/patch_antenna_loads.txt w]
foreach entry $antenna_loads {
    puts $handle [format "%s %s %s %s %.1f" {*}$entry]
}
close $handle
set handle [open $report_dir/patch_pins.txt w]
foreach entry $sink_pins {
    lassign $entry iterm signal
    puts $handle "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] $signal"
}
close $handle
utl::info FLW 131 "[llength $chosen] spare cells used, [llength $sink_pins] pins moved, [llength $changed_nets] nets routed again"

global_connect
check_placement -verbose -report_file_name $report_dir/patch_check_placement.rpt
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/final.spef
report_design_area
