include = ["signoff/lauderdale_133.limits.toml", "signoff/common.toml"]
design = "design_133.json"

# MODES
# The core clock of the 133 MHz speed grade.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD = "7.5" }

# POWER
# The grid is sized on the window in which the demapper iterates on a full store while the
# transform serves all four channels, not on the whole run's average.
[power]
workload = "test=workload"
from_ns = "demap_window_start_ns"
to_ns = "demap_window_end_ns"
