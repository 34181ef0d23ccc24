# Clocks of the func and bist modes

# pad clocks
create_clock -name core_clk -period 8.3167 [get_ports core_clk]
create_clock -name xing_clk -period 24.9501 [get_ports xing_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# forwarded frame clock
# core_clk divided by three: frame_clk rises with a core_clk rising edge (edge 1)
# and falls with the falling edge one and a half cycles later (edge 4). It is
# defined on the output port, so frame_d is timed against the clock at the pin.
create_generated_clock -name frame_clk -source [get_ports core_clk] -master_clock core_clk \
    -edges {1 4 7} [get_ports frame_clk]

# uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 0.2495 [get_clocks core_clk]
set_clock_uncertainty -setup 0.7485 [get_clocks {xing_clk frame_clk}]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
