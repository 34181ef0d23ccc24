# Variation, board and drive limits of every mode

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board edges at the input pads
set_input_transition 1.0 [get_ports {lane_d* rst_n ring_din ring_load test_mode scan_en bist_mode}]
set_input_transition 0.5 [get_ports {core_clk xing_clk ring_clk}]

# board load, 10 pF in the Liberty unit
set_load 10.0 [all_outputs]

set_max_fanout 8 [current_design]
