# Core ring, straps and SRAM grid
source [file join [file dirname [info script]] config.tcl]

read_db $build_dir/floorplan.odb
read_libraries

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid in the kit's directions: TopMetal1 vertical, TopMetal2 horizontal
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths $core_ring_width -spacings $core_ring_spacing \
    -core_offsets $core_ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# The SRAM supplies are upright Metal4 pins, so horizontal Metal5 straps
# cross them and reach the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells $sram_masters \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
    -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# An unconnected supply fails the stage.
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt
}

write_db $build_dir/pdn.odb
