# Netlist, flop delays and chain lengths for the scan shift simulation
source [file join [file dirname [info script]] .. flow config.tcl]

set database $build_dir/scan.odb
if {[info exists ::env(SCAN_DB)] && $::env(SCAN_DB) ne ""} {
    set database [file normalize $::env(SCAN_DB)]
}
set out_dir $build_dir/scan_shift
file mkdir $out_dir

read_db $database
set block [ord::get_db_block]

# flop delays
# Zero-delay cells race where the clock reaches two neighbours through
# different cell depths, so every flop gets 0.1 ns from clock to Q. Icarus
# finds no escaped name in an SDF file, so the flops are renamed by their
# database id for this netlist alone.
set sdf [open $out_dir/flops.sdf w]
puts $sdf "(DELAYFILE\n(SDFVERSION \"3.0\")\n(DESIGN \"$design_name\")\n(TIMESCALE 1ns)"
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
    set name flop_[$inst getId]
    $inst rename $name
    puts $sdf "(CELL (CELLTYPE \"[$master getName]\") (INSTANCE $name)"
    puts $sdf "  (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q (0.1) (0.1)))))"
}
puts $sdf ")"
close $sdf

# Bond pads have no model and only join the pad to its port.
write_verilog -remove_cells {bondpad_70x70} $out_dir/netlist.v

# chain lengths as stitched
set arguments [list "+scan_flops=$scan_flops"]
set chains [open $build_dir/scan_chains.txt]
while {[gets $chains line] >= 0} {
    if {[regexp {^chain (\d+) \S+ (\d+)} $line -> chain length]} {
        lappend arguments "+chain_length$chain=$length"
    }
}
close $chains
set args_file [open $out_dir/plusargs w]
puts $args_file [join $arguments \n]
close $args_file
utl::info FLW 70 "$scan_flops scan flops, netlist and delays in $out_dir"
