# Power of every instance at the typical corner, on each activity file
source [file join [file dirname [info script]] .. flow config.tcl]

set database [file normalize $::env(POWER_DB)]
set spef [file normalize $::env(POWER_SPEF)]
set out_dir [file normalize $::env(POWER_DIR)]
set loads $::env(POWER_LOADS)
file mkdir $out_dir

foreach file [list $database $spef] {
    if {![file readable $file]} {
        utl::error FLW 140 "missing input $file"
    }
}
foreach {load vcd scope} $loads {
    if {![file readable $vcd]} {
        utl::error FLW 141 "$load: missing activity file $vcd"
    }
}

# typical corner
read_db $database
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
source $root_dir/constraints/clocks.tcl
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Ports, spare cell outputs, unused macro outputs and unloaded buffers keep
# no parasitics, about 1,000 drivers. A parasitics file of another layout
# leaves far more.
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> left]} {
    utl::error FLW 142 "no parasitic annotation summary"
}
set net_count [llength [[ord::get_db_block] getNets]]
if {$left > 0.05 * $net_count} {
    utl::error FLW 143 "$left of $net_count nets have no parasitics from $spef"
}

# names
# The activity files come from the simulation netlist, in which flops and
# escaped instances are renamed by database id (scripts/sim_netlist.tcl).
# The same names are given here after the parasitics are read under the
# original ones, and the original names go into the tables.
set block [ord::get_db_block]
set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getId] [$inst getName]
}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        $inst rename flop_[$inst getId]
    } elseif {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} [$inst getName]] || [$block findNet [$inst getName]] ne "NULL"} {
        $inst rename cell_[$inst getId]
    }
}

# connectivity, for the grouping of unnamed logic
set stream [open $out_dir/connections.txt w]
foreach net [$block getNets] {
    set sig [$net getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND"} {
        continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms [[$iterm getInst] getId]:[[$iterm getMTerm] getName]:[$iterm getIoType]
    }
    foreach bterm [$net getBTerms] {
        lappend terms port:[$bterm getName]:[$bterm getIoType]
    }
    puts $stream "[$net getName] [join $terms " "]"
}
close $stream

# flop pins other than the clock, held still for the clock-pin figures
set still_pins {}
foreach inst [$block getInsts] {
    if {[string match flop_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
                lappend still_pins [sta::find_pin [$inst getName]/[$mterm getName]]
            }
        }
    }
}

proc write_instances {file} {
    set stream [open $file w]
    puts $stream "id name master internal_w switching_w leakage_w total_w"
    foreach inst [[ord::get_db_block] getInsts] {
        set power [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
        lassign $power internal switching leakage total
        puts $stream [format "%d %s %s %.6e %.6e %.6e %.6e" [$inst getId] [dict get $::original [$inst getId]] \
            [[$inst getMaster] getName] $internal $switching $leakage $total]
    }
    close $stream
}

set summary [open $out_dir/design.txt w]
puts $summary "load internal_w switching_w leakage_w total_w"
foreach {load vcd scope} $loads {
    # A wrong scope or renamed instances leave the pins on default activity,
    # so nearly every pin must take its activity from the file.
    read_vcd -scope $scope $vcd
    with_output_to_variable annotation { report_activity_annotation }
    puts $annotation
    set from_file 0
    set left 0
    regexp {vcd\s+(\d+)} $annotation -> from_file
    regexp {unannotated\s+(\d+)} $annotation -> left
    if {$from_file == 0 || $from_file < 0.99 * ($from_file + $left)} {
        utl::error FLW 144 "$load: only $from_file of [expr {$from_file + $left}] pins have activity from $vcd"
    }

    report_power -digits 6 > $out_dir/$load.power.rpt
    set power [sta::design_power [sta::cmd_scene]]
    puts $summary [format "%s %.6e %.6e %.6e %.6e" $load {*}[lrange $power 0 3]]
    write_instances $out_dir/$load.instances.txt

    # Flop data, scan, reset and output pins at zero activity leave each
    # flop's clock-pin internal power.
    foreach pin $still_pins {
        sta::set_power_pin_activity $pin 0.0 0.5
    }
    write_instances $out_dir/$load.clock_pins.txt
    foreach pin $still_pins {
        sta::unset_power_pin_activity $pin
    }
    utl::info FLW 145 "$load: [format %.3f [expr {1e3 * [lindex $power 3]}]] mW"
}
close $summary
