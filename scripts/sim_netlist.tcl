# Netlist, flop delays and renamed database for gate-level runs on a routed database
source [file join [file dirname [info script]] .. flow config.tcl]

set database [file normalize $::env(SIM_DB)]
set out_dir [file normalize $::env(SIM_DIR)]
file mkdir $out_dir

read_db $database
set block [ord::get_db_block]

# names
# Icarus finds no escaped name in an SDF file, and read_vcd matches escaped
# names poorly, so flops and every other escaped instance are renamed by
# database id. So are instances named like a net (the spare ties), which
# Icarus takes for a second declaration. The renamed database is written
# beside the netlist for the power runs, which must see the same names as the
# simulation.
set flops 0
set renamed 0
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        $inst rename flop_[$inst getId]
        incr flops
    } elseif {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} [$inst getName]] || [$block findNet [$inst getName]] ne "NULL"} {
        $inst rename cell_[$inst getId]
        incr renamed
    }
}

# flop delays
# Zero-delay cells race where the clock reaches two neighbours through
# different cell depths, so every flop gets 0.1 ns from clock to Q.
set sdf [open $out_dir/flops.sdf w]
puts $sdf "(DELAYFILE\n(SDFVERSION \"3.0\")\n(DESIGN \"$design_name\")\n(TIMESCALE 1ns)"
foreach inst [$block getInsts] {
    if {[string match flop_* [$inst getName]]} {
        puts $sdf "(CELL (CELLTYPE \"[[$inst getMaster] getName]\") (INSTANCE [$inst getName])"
        puts $sdf "  (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q (0.1) (0.1)))))"
    }
}
puts $sdf ")"
close $sdf

# Bond pads have no model and only join the pad to its port.
write_verilog -remove_cells {bondpad_70x70} $out_dir/netlist.v
write_db $out_dir/renamed.odb
utl::info FLW 90 "$flops flops and $renamed other instances renamed, netlist in $out_dir from $database"
