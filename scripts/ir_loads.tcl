# Static IR drop of VDD and VSS at the full-rate and BIST loads, and at 1.25 times each
source [file join [file dirname [info script]] .. flow config.tcl]

set database [file normalize $::env(IR_DB)]
set out_dir [file normalize $::env(IR_DIR)]
set loads $::env(IR_LOADS)
set load_factor 1.25
set limit_pct 2.0
set supply_volts 1.2
file mkdir $out_dir

# The wire loads are the hand-off extraction, the nominal SPEF of the views
# (the kit's OpenRCX rules), which gives the highest switching power of the
# extractions at hand. It names the instances of the database it was
# extracted from, so that database is read, the SPEF annotated, and the
# instances then renamed by database id as for the simulation netlist.
foreach name {IR_SPEF IR_SPEF_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 171 "$name is not set"
    }
}
set spef [file normalize $::env(IR_SPEF)]
set spef_database [file normalize $::env(IR_SPEF_DB)]
foreach file [list $database $spef $spef_database] {
    if {![file readable $file]} {
        utl::error FLW 165 "missing input $file"
    }
}
foreach {load vcd scope} $loads {
    if {![file readable $vcd]} {
        utl::error FLW 166 "$load: missing activity file $vcd"
    }
}

# typical corner, as for the sign-off power figure
read_db $spef_database
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
source $root_dir/constraints/clocks.tcl
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Ports, spare outputs and unused macro outputs keep no parasitics, about
# 1,000 drivers. A SPEF of another layout leaves far more.
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> left]} {
    utl::error FLW 167 "no parasitic annotation summary"
}
set net_count [llength [[ord::get_db_block] getNets]]
if {$left > 0.05 * $net_count} {
    utl::error FLW 168 "$left of $net_count nets have no parasitics from $spef"
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        $inst rename flop_[$inst getId]
    } elseif {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} [$inst getName]] || [$block findNet [$inst getName]] ne "NULL"} {
        $inst rename cell_[$inst getId]
    }
}

# The simulation's renamed database must name every instance alike.
set renamed_block [[odb::read_db [odb::dbDatabase_create] $database] getChip]
set renamed_block [$renamed_block getBlock]
set mismatches 0
foreach inst [$renamed_block getInsts] {
    set twin [$block findInst [$inst getName]]
    if {$twin eq "NULL" || [$twin getId] != [$inst getId]} {
        incr mismatches
    }
}
if {$mismatches > 0 || [llength [$renamed_block getInsts]] != [llength [$block getInsts]]} {
    utl::error FLW 169 "$database and $spef_database differ in $mismatches instance names"
}
utl::info FLW 170 "wire loads from $spef"

# Layer resistances are taken from the kit's technology LEF, as sign-off
# takes them, because the flow's set_layer_rc has changed the database's
# copies (Metal1 reads ten times the kit's figure there).
set tech [ord::get_db_tech]
set stream [open $tech_lef]
set layer_name ""
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
        set layer_name $name
    } elseif {[regexp {^\s*END\s+(\w+)} $line -> name] && $name eq $layer_name} {
        set layer_name ""
    } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
        [$tech findLayer $layer_name] setResistance $ohms
    }
}
close $stream
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
        utl::info FLW 93 "[$layer getName] [format %.4g [$layer getResistance]] ohm"
    }
}

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The pads' Liberty power mixes their core and I/O supplies, so their current
# is left out of the core rails, as sign-off does.
set block [ord::get_db_block]
set pads {}
foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]]} {
        lappend pads $inst
    }
}

# Drops count at logic cells and macros, as in sign-off, and not at fill,
# decap or pads.
set loaded [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] && ![string match BLOCK* [$master getType]]} {
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            dict set loaded [$inst getName] 1
            break
        }
    }
}

# worst drop of a rail from the solver's voltage file
proc worst_drop {file reference loaded} {
    set stream [open $file]
    gets $stream header
    set worst 0.0
    set where ""
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {![dict exists $loaded [string map {\\ {}} [lindex $fields 0]]]} {
            continue
        }
        set drop [expr {abs([lindex $fields end] - $reference)}]
        if {$drop > $worst} {
            set worst $drop
            set where [lindex $fields 0]
        }
    }
    close $stream
    return [list $worst $where]
}

set results {}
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
    if {$from_file < 0.99 * ($from_file + $left)} {
        utl::error FLW 94 "$load: only $from_file of [expr {$from_file + $left}] pins have activity from $vcd"
    }
    report_power > $out_dir/$load.power.rpt
    # design_power gives the total, then sequential, combinational, clock,
    # macro and pad groups, four figures each with the group's total last.
    set power [sta::design_power [sta::cmd_scene]]
    set total_mw [expr {1e3 * ([lindex $power 3] - [lindex $power 23])}]
    set macro_mw [expr {1e3 * [lindex $power 19]}]
    utl::info FLW 91 "$load: [format %.2f $total_mw] mW without the pads, [format %.2f $macro_mw] mW of it in the macros"
    foreach inst $pads {
        psm::set_inst_power $inst [sta::cmd_scene] 0.0
    }
    foreach net {VDD VSS} {
        set reference [expr {$net eq "VDD" ? $supply_volts : 0.0}]
        analyze_power_grid -net $net -voltage_file $out_dir/$load.$net.voltage.csv
        lassign [worst_drop $out_dir/$load.$net.voltage.csv $reference $loaded] drop where
        set worst_inst [$block findInst [string map {\\ {}} $where]]
        if {$worst_inst eq "NULL"} {
            utl::error FLW 95 "$load $net: worst instance $where is not in the database"
        }
        set dbu [$block getDbUnitsPerMicron]
        lassign [$worst_inst getLocation] x y
        set where [format "%s at (%.1f, %.1f) um" $where [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set drop_pct [expr {100.0 * $drop / $supply_volts}]
        set scaled_pct [expr {$load_factor * $drop_pct}]
        lappend results [list $load $net $total_mw $drop $drop_pct $scaled_pct $where]
    }
}

# table
set report [open $out_dir/ir_loads.txt w]
set heaviest ""
set heaviest_mw -1.0
set failures 0
foreach channel [list stdout $report] {
    puts $channel [format "%-9s %-4s %9s %10s %8s %12s  %s" load rail power_mw drop_mv drop_pct x1.25_pct worst_instance]
}
foreach result $results {
    lassign $result load net total_mw drop drop_pct scaled_pct where
    set line [format "%-9s %-4s %9.2f %10.3f %8.3f %12.3f  %s" $load $net $total_mw [expr {1e3 * $drop}] $drop_pct $scaled_pct $where]
    puts $line
    puts $report $line
    if {$total_mw > $heaviest_mw} {
        set heaviest $load
        set heaviest_mw $total_mw
    }
    if {$scaled_pct >= $limit_pct} {
        incr failures
    }
}
set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
set summary "IR LOADS $verdict: heavier load $heaviest ([format %.2f $heaviest_mw] mW), limit $limit_pct% per rail at $load_factor times each load"
puts $summary
puts $report $summary
close $report
