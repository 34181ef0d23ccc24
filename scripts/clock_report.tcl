# Insertion delay of gated and ungated flops, and the skew between them on shared paths, at one corner
source [file join [file dirname [info script]] .. flow config.tcl]

set database [file normalize $::env(CLOCK_DB)]
set corner $::env(CLOCK_CORNER)
set out_file [file normalize $::env(CLOCK_OUT)]
if {![file readable $database]} {
    utl::error FLW 161 "no database $database"
}

read_db $database
read_libraries $corner
set ::clock_tree_built 1
read_constraints [flow_sdc]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

# Clock pins of the flops behind each gate. A falling-edge register is
# clocked by the rise at its inverter's output, so half a period comes off
# its arrival.
set gated [dict create]
foreach gate [clock_gates] {
    set sinks [clock_gate_sink_pins $gate]
    if {[llength $sinks] == 0} {
        utl::error FLW 162 "clock gate [$gate getName] drives no clock pin"
    }
    foreach pin $sinks {
        dict set gated [get_full_name [get_cells -of_objects $pin]] [$gate getName]
    }
}

set flops [dict create]
set flop_cells [dict create]
foreach clock {core_clk xing_clk ring_clk} {
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
        set offset [expr {$edge eq "fall" ? $period / 2.0 : 0.0}]
        foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
            set cell [get_cells -of_objects $pin]
            if {[string match RM_* [get_property $cell ref_name]]} {
                continue
            }
            set name [get_full_name $cell]
            set arrival [expr {[get_property $pin arrival_max_rise] - $offset}]
            dict set flops $name [list $clock $arrival [dict exists $gated $name]]
            dict set flop_cells $name $cell
        }
    }
}
if {[dict size $flops] == 0} {
    utl::error FLW 163 "no register clock pins in $database"
}

# largest skew between a gated and an ungated flop of one clock on one path
# The timer lists the paths between each gate's flops and the ungated flops
# of its clock in both directions, the worst few to each endpoint.
set flops_by_gate [dict create]
set ungated_cells [dict create]
dict for {name entry} $flops {
    lassign $entry clock arrival is_gated
    if {$is_gated} {
        dict lappend flops_by_gate [dict get $gated $name] [dict get $flop_cells $name]
    } else {
        dict lappend ungated_cells $clock [dict get $flop_cells $name]
    }
}
set worst [dict create]
set pairs 0
dict for {gate cells} $flops_by_gate {
    set clock [lindex [dict get $flops [get_full_name [lindex $cells 0]]] 0]
    if {![dict exists $ungated_cells $clock]} {
        continue
    }
    set others [dict get $ungated_cells $clock]
    foreach {from to} [list $cells $others $others $cells] {
        foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 \
                -endpoint_path_count 4 -unique_paths_to_endpoint] {
            set launch [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
            set capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
            if {![dict exists $flops $launch] || ![dict exists $flops $capture]} {
                continue
            }
            incr pairs
            set skew [expr {[lindex [dict get $flops $capture] 1] - [lindex [dict get $flops $launch] 1]}]
            if {![dict exists $worst $clock] || abs($skew) > abs([lindex [dict get $worst $clock] 0])} {
                dict set worst $clock [list $skew "$launch -> $capture"]
            }
        }
    }
}
utl::info FLW 173 "$pairs paths between gated and ungated flops"

proc arrival_range {values} {
    if {[llength $values] == 0} {
        return {- -}
    }
    return [list [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f [tcl::mathfunc::max {*}$values]]]
}

set out [open $out_file w]
puts $out [format "%-8s %-5s %7s %9s %9s %7s %9s %9s %9s  %s" clock corner gated gated_min gated_max ungated \
    ungated_min ungated_max path_skew "launch -> capture"]
foreach clock {core_clk xing_clk ring_clk} {
    set gated_arrivals {}
    set free_arrivals {}
    dict for {name entry} $flops {
        lassign $entry flop_clock arrival is_gated
        if {$flop_clock ne $clock} {
            continue
        }
        if {$is_gated} {
            lappend gated_arrivals $arrival
        } else {
            lappend free_arrivals $arrival
        }
    }
    set row [list $clock $corner [llength $gated_arrivals] {*}[arrival_range $gated_arrivals] \
        [llength $free_arrivals] {*}[arrival_range $free_arrivals]]
    if {[dict exists $worst $clock]} {
        lassign [dict get $worst $clock] skew pair
        lappend row [format %.3f $skew] $pair
    } else {
        lappend row - "no gated flop shares a path with an ungated one"
    }
    puts $out [format "%-8s %-5s %7d %9s %9s %7d %9s %9s %9s  %s" {*}$row]
}
close $out
utl::info FLW 164 "clock report of $database at the $corner corner in $out_file"
