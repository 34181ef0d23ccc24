# Flow constraints: the functional mode with the scan enable left free
set constraints_dir [file dirname [info script]]

# mode controls
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir clocks.tcl]
source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir crossings.tcl]
source [file join $constraints_dir electrical.tcl]

# scan enable
# scan_en stays free so that placement and clock-tree repair buffer its net
# and see the shift paths into the scan inputs. It is static in function and
# only has to settle within a shift cycle (50 ns, less the tester's 10 ns), so
# its own paths get that bound instead of a core cycle. Sign-off's modes hold
# it by case analysis.
set_input_delay -clock core_clk 0.0 [get_ports scan_en]
set_max_delay 40.0 -from [get_ports scan_en]

# scan-in ports
# The first flop of each chain takes lane_d[k] on its scan input. The shift
# mode times that path against its own 50 ns clocks, so the flow leaves it out
# rather than repair it against the functional clocks.
set_false_path -from [get_ports {lane_d[0] lane_d[1] lane_d[2] lane_d[3] lane_d[4] lane_d[5] lane_d[6] lane_d[7]}] -to [get_pins */SCD]
