# Functional mode
set constraints_dir [file dirname [info script]]

# mode controls
# Scan and test controls are static and low in functional use. bist_mode stays
# free, so that its synchronizer input is timed as an asynchronous input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir clocks.tcl]
source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir crossings.tcl]
source [file join $constraints_dir electrical.tcl]

# scan inputs
# The kit's scan flops time SCD whatever SCE holds, so with scan_en at 0 the
# scan-in paths from lane_d[7:0] and along the chains would be timed as
# functional paths. Scan data is never captured in this mode.
set_false_path -to [get_pins */SCD]
