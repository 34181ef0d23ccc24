# Crossings between the pad clock domains
# Each crossing is bounded by the period of its destination clock, measured
# without clock latency, and takes no hold check, since the destination samples
# either the old or the new value. A synchronizer first stage then resolves
# within its own cycle, and qualified data arrives a cycle before the
# synchronized control that lets it be captured. The bounds name the capturing
# registers' D pins, so the scan inputs of the same flops keep the shift
# mode's budgets.

# lane words, xing_clk to core_clk
# The held word stays stable for eight crossings and event_* capture it only in
# the cycle after the synchronized toggle changes.
set word_capture [get_pins {u_core.g_input*.u_input.u_sync_toggle.stage1*/D u_core.g_input*.u_input.event_*/D}]
set_max_delay 8.3167 -ignore_clock_latency -from [get_clocks xing_clk] -to $word_capture
set_false_path -hold -from [get_clocks xing_clk] -to $word_capture

# ring configuration, snapshot request and soft reset, ring_clk to core_clk
# The configuration copies load the shadows only on the synchronized update
# toggle or while the core domain is in reset.
set ring_to_core [get_pins {
    u_core.u_ring.u_sync_core_update.stage1*/D
    u_core.u_ring.u_sync_core_soft_reset.stage1*/D
    u_core.u_ring.u_sync_request.stage1*/D
    u_core.u_ring.watchdog_reload*/D
    u_core.u_ring.group_offset*/D
    u_core.u_ring.rate_window*/D
    u_core.u_ring.rate_threshold*/D
}]
set_max_delay 8.3167 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# ring configuration and soft reset, ring_clk to xing_clk
# align_drop loads the shadow only on the synchronized update toggle or while
# the crossing domain is in reset.
set ring_to_xing [get_pins {
    u_core.u_ring.u_sync_xing_update.stage1*/D
    u_core.u_ring.u_sync_xing_soft_reset.stage1*/D
    u_core.u_ring.align_drop*/D
}]
set_max_delay 24.9501 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_xing
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_xing

# counter snapshot and acknowledge, core_clk to ring_clk
# The chain loads the snapshot only when the synchronized acknowledge shows no
# request pending, and the snapshot holds still until the next request.
set core_to_ring [get_pins {u_core.u_ring.u_sync_acknowledge.stage1*/D u_core.u_ring.chain*/D}]
set_max_delay 100.0 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring
