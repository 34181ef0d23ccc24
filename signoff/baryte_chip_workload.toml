# Baryte-Concentrator sign-off on the full-rate workload's power
include = ["signoff/baryte_chip.limits.toml", "signoff/baryte_chip_common.toml"]
name = "baryte_chip-workload"

# The workload run's steady state, as the testbench prints it. Everything else
# is the main configuration's, so that power figures of two layouts compare.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# core power at most 80% of release 1.1's
# Release 1.1 (5f7429f, its final database rebuilt at that commit) drew
# 88.143 mW on this workload with 42.780 mW in the pads, so 45.363 mW in
# the core (runs/power_baseline.rst).
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 36.290
