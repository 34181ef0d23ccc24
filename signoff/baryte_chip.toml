# Baryte-Concentrator sign-off, one flat level with its pad ring
include = ["signoff/baryte_chip.limits.toml", "signoff/baryte_chip_common.toml"]

# power workload
# BIST on all eight macros draws more than the full-rate workload (make
# ir-loads: 69.8 mW against 40.0 mW without pads), so its window of the bist
# run is the power workload and the load of the IR drop check.
[power]
workload = "test=bist"
from_ns = 163500
to_ns = 188000

# BIST power no higher than release 1.1's 75.081 mW on the same window
# (runs/power_baseline.rst)
[[goal]]
figure = "power_mw"
max = 75.081
