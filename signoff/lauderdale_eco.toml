include = "signoff/lauderdale.toml"

# Release 1.2 is judged in the copy of the sources that carries the patches of eco/, from that
# copy's root, where make links build/flow/lauderdale to the ECO's build, so results keeps its
# value. frozen names the release 1.1 results that the ECO started from; make passes it.
[vars]
frozen = "../../flow/lauderdale/results"

# PASS CYCLE HOLDING REGISTER
[[extra_bench]]
top = "pass_hold_tb"
files = ["tb/bench_pkg.sv", "tb/bench_host_pkg.sv", "tb/pass_hold_pkg.sv", "tb/bench_if.sv", "tb/pass_hold_tb.sv"]
plusargs = ["+test=pass_hold"]

# FROZEN LAYOUT
# The 16 holding flops, their clock gate and its two clock buffers join the clock tree; the enable
# logic and any hold buffers of the rounds are placed cells only.
[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
except = ["u_core.u_register_file.pass_cycles_hold*", "u_core.u_register_file.u_pass_cycles_hold_gate*"]
reason = "the holding register of PASS_CYCLES_HI, its clock gate and that gate's two buffers are added to the clock tree by the ECO"

# ECO SIZE
# From the edit: 16 flops, one gate, two clock buffers and 8 cells of enable logic (27), with room
# for hold buffers up to the plan's 40. No frozen cell is removed or moved. The edit rewires 77
# nets and the router moved 14 more in the trial, with two nets for each possible hold buffer.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
