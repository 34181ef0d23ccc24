# Scan shift mode: the tester runs every pad clock at 20 MHz
set constraints_dir [file dirname [info script]]

# mode controls
# test_mode and scan_en are held high for the whole test, and BIST stays off.
# The tester holds rst_n high while the chains shift, since test_mode takes
# every domain reset straight from it.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]
set_case_analysis 1 [get_ports rst_n]

# scan clocks
# The tester drives all three pad clocks from one time base in phase, so they
# are timed together here.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name xing_clk -period 50.0 [get_ports xing_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
create_generated_clock -name frame_clk -source [get_ports core_clk] -master_clock core_clk \
    -edges {1 4 7} [get_ports frame_clk]

set_clock_uncertainty -setup 1.5 [get_clocks {core_clk xing_clk ring_clk}]
set_clock_uncertainty -setup 4.5 [get_clocks frame_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan ports, 20% of the period on each side
# scan_in[7:0] enter on lane_d[7:0] and scan_out[7:0] leave on frame_d[7:0].
set_input_delay -clock xing_clk -max 10.0 [get_ports lane_d*]
set_input_delay -clock xing_clk -min 0.0 [get_ports lane_d*]
set_input_delay -clock ring_clk -max 10.0 [get_ports {ring_din ring_load}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_din ring_load}]
set_output_delay -clock core_clk -max 10.0 [get_ports frame_d*]
set_output_delay -clock core_clk -min 0.0 [get_ports frame_d*]
set_output_delay -clock ring_clk -max 10.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

source [file join $constraints_dir crossings.tcl]
source [file join $constraints_dir electrical.tcl]
