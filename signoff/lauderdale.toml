include = "signoff/lauderdale.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/lauderdale/results/1_synth.v"
def = "build/flow/lauderdale/results/6_final.def"
gds = "build/flow/lauderdale/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# CORNERS
# The pad cells have their own Liberty per corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PORTS
# The board drives every input as a strong buffer would.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# POWER
# The grid is sized on the window in which the demapper iterates on a full store while the
# transform serves all four channels, not on the whole run's average.
[power]
workload = "test=workload"
from_ns = "demap_window_start_ns"
to_ns = "demap_window_end_ns"
