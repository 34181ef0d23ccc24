# BIST mode: the engine owns every macro's BIST port at core_clk speed
set constraints_dir [file dirname [info script]]

# mode controls
# bist_mode is held high for a whole run, and scan and test controls stay low.
set_case_analysis 1 [get_ports bist_mode]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir clocks.tcl]
source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir crossings.tcl]
source [file join $constraints_dir electrical.tcl]

# scan inputs
# The kit's scan flops time SCD whatever SCE holds, so the scan-in ports
# reach the first flop of each chain as a crossing from xing_clk. Scan data is
# never captured with scan_en at 0, so those paths keep only a bound of one
# crossing and no hold check.
set scan_in_ports [get_ports {lane_d[0] lane_d[1] lane_d[2] lane_d[3] lane_d[4] lane_d[5] lane_d[6] lane_d[7]}]
set_max_delay 24.9501 -ignore_clock_latency -from $scan_in_ports -to [get_pins */SCD]
set_false_path -hold -from $scan_in_ports -to [get_pins */SCD]
