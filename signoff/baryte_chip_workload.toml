# Baryte-Concentrator sign-off on the full-rate workload's power
include = ["signoff/baryte_chip.limits.toml", "signoff/baryte_chip_common.toml"]
name = "baryte_chip-workload"

# The workload run's steady state, as the testbench prints it. Everything else
# is the main configuration's, so that power figures of two layouts compare.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
