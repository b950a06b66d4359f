patience = 3

# The flow's results folder; another build is judged with -D results=FOLDER.
[vars]
results = "build/flow/lauderdale/results"

[files]
synth = "$results/1_synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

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

# The pad ring: the kit's I/O cells, corners and fillers, and the flow platform's bond pad beside
# each I/O cell, with the views that the layout was made with.
[[macro]]
name = "sg13g2_IOPadIn"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadOut16mA"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadTriOut16mA"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["views/sg13g2_io_pads.v"]

[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler200"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler400"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler10000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

# The bond pad has no views of timing or function in the kit, so the project supplies
# them: one input pin with no capacitance and no arcs.
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# EXTRA BENCH
# Pin-level runs beside the chip testbench: exact prior-loop latency and sample words of two
# channels crossed at the port, with random data while smp_valid is low.
[[extra_bench]]
top = "extra_tb"
files = ["tb/bench_pkg.sv", "tb/bench_host_pkg.sv", "tb/extra_runs_pkg.sv", "tb/bench_if.sv", "tb/extra_tb.sv"]
plusargs = ["+test=latency", "+test=interleave", "+test=unanswered", "+test=slot_reuse", "+test=timeout_lower"]

# The holding register of PASS_CYCLES_HI, read in traffic, after each reset and after refused reads.
[[extra_bench]]
top = "pass_hold_tb"
files = ["tb/bench_pkg.sv", "tb/bench_host_pkg.sv", "tb/pass_hold_pkg.sv", "tb/bench_if.sv", "tb/pass_hold_tb.sv"]
plusargs = ["+test=pass_hold"]

# COVERAGE
# Code that no input can reach.
[[coverage.exclude]]
module = "bin_store_manager"
text = ["(chain_addr < 7'(SLOTS))"]
reason = "every slot number comes from the allocation scan over the 96 slots, so no index of 96 or more reaches the chain read port"

[[coverage.exclude]]
module = "complex_multiplier"
text = ["if (shifted > 18'sd32767) begin", "end else if (shifted < -18'sd32768) begin"]
reason = "the operands come from 12-bit samples, and the dechirp and the halving butterflies keep every part below about 2,900, far inside 16 bits"

[[coverage.exclude]]
module = "block_decoder"
text = ["if (margin > 11'sd127) begin", "end else if (margin < -11'sd128) begin", "end else if (extrinsic > 9'sd63) begin", "end else if (extrinsic < -9'sd64) begin"]
reason = "its inputs stay within 15 of zero, and every codeword bit lies in a codeword of weight 4 or less, so the margin stays within 60 and the extrinsic prior within 45 of zero"

[[coverage.exclude]]
module = "sram_*"
text = ["end else if (compare_pipe[1] && (rdata"]
reason = "the memory model returns what was written, so a March C- compare differs only on a defective macro"

[[coverage.exclude]]
module = "sync_tracker"
text = ["assign work_preamble"]
reason = "the register file raises preamble counts of 0 and 1 to 2 before they reach the tracker"

# CROSSINGS
# Entries are taken in order, so the SPI frame reset comes ahead of the general rst_n entry.
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_clock_reset.u_cs_sync.meta"]
reason = "chip select is watched on clk, so a frame that began during reset stays blocked"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
to = ["u_core.u_bist_sequencer.u_start_sync.meta"]
reason = "the self-test start pin is a level, taken on its rising edge after the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.req_toggle", "u_core.u_register_file.ack_toggle"]
reason = "request and acknowledge toggles of the SPI handshake, one bit each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_fifo.wr_gray", "u_core.u_smp_fifo.rd_gray", "u_core.u_smp_frontend.drop_gray"]
reason = "Gray-coded FIFO pointers and drop count, of which one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_register_file.spi_status"]
to = ["u_core.u_spi_slave.u_status_sync.meta"]
reason = "status levels, one synchroniser each; READY, IRQ, RESULT and REFUSED are each read on their own, and the self-test sequencer changes BIST_DONE at least three core cycles apart from BIST_BUSY and BIST_FAIL, and READY three apart from BIST_BUSY, so that a byte shows the bits that are read together from one state; a request carries the READY bit that its frame showed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_addr", "u_core.u_spi_slave.req_wdata", "u_core.u_spi_slave.req_read",
        "u_core.u_spi_slave.req_ready", "u_core.u_spi_slave.req_refused"]
reason = "request fields held from the request toggle to the acknowledge, taken when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_register_file.rd_data"]
reason = "read data held from the acknowledge toggle on, shifted out only once the synchronized acknowledge matches"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_fifo.entry"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.u_fifo_reset_sync.stage"]
reason = "the FIFO read side's reset asserts the sample front end's reset synchronizer, so the front end leaves reset after the read side"

[[crossing]]
scheme = "other"
from = ["rst_n", "spi_cs_n", "u_core.u_clock_reset.frame_blocked"]
to = ["u_core.u_spi_slave.*", "spi_miso"]
reason = "the SPI frame logic is held in reset while chip select is high, rst_n is low or the frame is blocked, and leaves it as chip select falls, while spi_sclk stays low for at least half a period"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n bypasses every reset synchronizer, and the tester holds it steady through shift and capture"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts every reset synchronizer at once, and each releases on its own clock"

# OUTPUT PADS
# The output pads' Liberty capacitance limits (0.7 to 2.6 pF) lie below the 10 pF board load, while
# their delay tables reach 30 pF.
[[timing.macro_pin]]
name = ["u_pad_irq/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad", "u_pad_spi_miso/pad",
        "u_pad_scan_out*/pad"]
reason = "a board load of 10 pF lies above the pad's Liberty limit but within its tables"

# SCAN
# The RTL has the scan ports, with scan_out driven low. The layout scripts swap the flops, stitch
# the chains and add a lockup latch wherever a chain changes clock tree.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis by the layout scripts"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds shift data for half a cycle where a chain passes between clock trees"

# DECKS
# The kit's extra rules hold the fill's spaces and the slits that wide top metal needs, so every run
# checks them, at both levels, though they take most of an hour on this die.
[decks]
extra_rules = true
