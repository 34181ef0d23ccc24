# Port budgets of the func and bist modes, against the clock at the pin

# lanes, system-synchronous to xing_clk
set_input_delay -clock xing_clk -max 12.0 [get_ports lane_d*]
set_input_delay -clock xing_clk -min 2.0 [get_ports lane_d*]

# frame, double data rate on the forwarded frame_clk
set frame_ports [get_ports frame_d*]
set_output_delay -clock frame_clk -max 4.5 $frame_ports
set_output_delay -clock frame_clk -min 0.0 $frame_ports
set_output_delay -clock frame_clk -clock_fall -max 4.5 -add_delay $frame_ports
set_output_delay -clock frame_clk -clock_fall -min 0.0 -add_delay $frame_ports

# DDR launch registers
# frame_d is launch_rise ^ launch_fall. launch_rise loads only on the core_clk
# rising edge one cycle before frame_clk rises and launch_fall only on the
# falling edge one cycle before frame_clk falls, so each holds for three core
# cycles while the timer launches them on every edge. Against the opposite
# frame_clk edge the setup launch moves back two cycles (2.5 cycles before
# capture), and on both edges the hold launch moves to the register's next real
# change (0.5 cycles after the opposite edge, 2 after its own). The testbench
# asserts that frame_d changes only at those two edges.
set slot0_launch [get_cells u_core.u_packer.launch_rise*]
set slot1_launch [get_cells u_core.u_packer.launch_fall*]
set_multicycle_path -setup -start 3 -from $slot0_launch -fall_to [get_clocks frame_clk]
set_multicycle_path -setup -start 3 -from $slot1_launch -rise_to [get_clocks frame_clk]
set_multicycle_path -hold -start 2 -from [concat $slot0_launch $slot1_launch] -to [get_clocks frame_clk]

# register ring
set_input_delay -clock ring_clk -max 40.0 [get_ports {ring_din ring_load}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_din ring_load}]
set_output_delay -clock ring_clk -max 40.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

# asynchronous inputs
# rst_n reaches only the reset synchronizers and bist_mode only its two-flop
# synchronizer. Their delay is bounded to one core_clk period, the shortest
# destination period, so every domain sees an edge within one of its cycles,
# and hold is cut because the first stage may resolve either way.
set_max_delay 8.3167 -ignore_clock_latency -from [get_ports {rst_n bist_mode}]
set_false_path -hold -from [get_ports {rst_n bist_mode}]

# The timer leaves a path from a port without input delay unconstrained, so
# both get a zero delay against core_clk. They stay asynchronous, since the
# set_max_delay above replaces the clock's setup check and hold is cut.
set_input_delay -clock core_clk 0.0 [get_ports {rst_n bist_mode}]
