# Setup and hold through every net that the patch routed, one layout and corner a session
source [file join [file dirname [info script]] .. flow backend.tcl]

set corner $::env(PATHS_CORNER)
if {$::env(PATHS_LAYOUT) eq "base"} {
    set layout_dir [file normalize $::env(PATHS_BASE)]
} else {
    set layout_dir $stage_dir
}
read_db $layout_dir/final.odb
read_libraries $corner
set ::clock_tree_built 1
read_constraints [dict get $mode_sdcs func]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $layout_dir/final.spef

# The rerouted nets are named in the patch's record. A net that only one
# layout has is timed in that one.
set block [ord::get_db_block]
set out [open $::env(PATHS_OUT) w]
set handle [open $stage_dir/reports/patch_nets.txt]
foreach line [split [read $handle] "\n"] {
    set name [lindex $line 0]
    if {$name eq "" || [string match spare_*_tie_net_* $name]} {
        continue
    }
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$net eq ""} {
        puts $out "absent $name"
        continue
    }
    foreach delay {max min} {
        set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 100 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            puts $out "none $delay $name"
        }
        foreach path $paths {
            set slack [get_property $path slack]
            puts $out [format "path %s %s %s %s %.3f" $delay $name \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $slack]
        }
    }
}
close $handle
close $out
