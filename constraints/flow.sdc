# CLOCKS
# Layout sees every mode at once, with test_mode and scan_en left free, so the functional clocks and
# the scan clock are all defined and the shift paths between domains are timed and repaired on clk_scan.
# CORE_PERIOD comes from the mode settings of each sign-off level and from the flow: 8.695 ns for
# the specification at 115 MHz and 7.5 ns for the 133 MHz grade. Every bound below that follows
# from the core clock is computed from it.
set core_period $::env(CORE_PERIOD)
create_clock -name clk_core -period $core_period [get_ports clk]
create_clock -name clk_scan -period 40.0 -add [get_ports clk]
create_clock -name clk_smp -period 31.25 [get_ports smp_clk]
create_clock -name clk_spi -period 100.0 [get_ports spi_sclk]
# Setup uncertainty is 3% of the period, rounded up to the picosecond.
set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period) / 1000.0}] [get_clocks clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -setup 0.938 [get_clocks clk_smp]
set_clock_uncertainty -setup 3.0 [get_clocks clk_spi]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_scan clk_smp clk_spi}]
# clk_core and clk_scan come from the same pad in different modes.
set_clock_groups -physically_exclusive -group [get_clocks clk_core] -group [get_clocks clk_scan]
# In test mode the test clock muxes give the sample and SPI domains clk, so clk_scan never meets the port clocks.
set_clock_groups -logically_exclusive -group [get_clocks clk_scan] -group [get_clocks {clk_smp clk_spi}]
# clk_core reaches the test legs of the muxes only in test mode, where clk_scan stands for it.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] [get_pins {u_core.u_clock_reset.u_smp_clock_mux.u_mux/X u_core.u_clock_reset.u_spi_clock_mux.u_mux/X}]
# The scan lockup latches, which scan stitching adds after placement, pass scan data only while scan_en
# shifts on clk_scan. With the functional clocks on them and on the flops before them, the timer credits
# a latch with the whole borrow for data of a clock that the clock groups exclude, and the flow would
# repair a 1.5 ns miss that no mode has. Before stitching the lists are empty.
set lockup_gates [get_pins -quiet {scan_lockup_*/GATE scan_lockup_*/GATE_N}]
set lockup_inputs [get_pins -quiet scan_lockup_*/D]
if {[llength $lockup_gates] > 0} {
  set_sense -type clock -stop_propagation -clocks [get_clocks {clk_core clk_smp clk_spi}] $lockup_gates
  set_false_path -from [get_clocks {clk_core clk_smp clk_spi}] -through $lockup_inputs
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# CROSSINGS BETWEEN CLOCKS
# Sample FIFO pointers and data, and the drop count, move from clk_smp to clk_core through Gray codes and two-flop synchronizers, so a bound of one core period keeps the skew between bits under one read clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
# No hold check applies between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
# The soft resets and the FIFO read pointer go from clk_core to clk_smp through synchronizers, bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
# No hold check applies between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
# SPI requests and write data are held stable under a toggle handshake that is synchronized on clk_core, bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
# No hold check applies between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
# Read data, status bits and the acknowledge reach clk_spi held stable or through synchronizers, bounded by one core period.
# Status bits that are read together change at least three core cycles apart, so the bound keeps their order.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
# No hold check applies between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

# SAMPLE PORT
# Port budgets are given at the pads, against the clock at its pin, so they do not follow the tree.
set sample_inputs [get_ports {smp_valid smp_chan[*] smp_data[*]}]
set_input_delay -clock clk_smp -max 14.0 $sample_inputs
set_input_delay -clock clk_smp -min 2.0 $sample_inputs

# SPI PORT
# The host drives spi_mosi and spi_cs_n from the falling edge of spi_sclk, and the chip samples them on the rising edge.
set_input_delay -clock clk_spi -clock_fall -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock clk_spi -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock clk_spi -max 35.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]
# The MISO driver is enabled by spi_cs_n without a clock. Bit 7 of the first byte is 0, which the bus
# pull-down gives while the driver is off, so the enable has until bit 6 is sampled on the second rising
# edge. With the 40 ns and 35 ns port budgets inside this path, 150 ns leaves 75 ns from pin to pin.
set_max_delay 150.0 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
# u_cs_sync samples spi_cs_n on clk_core. The 40 ns input budget stays in this path, so a bound of 40 ns plus one core period leaves one core period from the pin to the synchronizer.
set_max_delay [expr {40.0 + $core_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]
# No hold check applies between asynchronous clocks.
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk_core]
# The frame blocking flag on clk_core turns the MISO driver off only after a reset, long before the next frame. The 35 ns output budget stays in this path, so 85 ns leaves 50 ns.
set_max_delay 85.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_ports spi_miso]

# STATUS OUTPUTS
# irq, bist_done and bist_fail change within 12 ns of clk at its pin, so they are timed against the ideal clock and not the tree, with an output delay of one core period less 12 ns.
set_output_delay -clock clk_core -max [expr {$core_period - 12.0}] [get_ports {irq bist_done bist_fail}]
set_output_delay -clock clk_core -min 0.0 [get_ports {irq bist_done bist_fail}]

# TESTER PORTS
# In shift mode every port but the clock has a quarter of the scan period. rst_n and bist_start are timed
# here only, since their functional paths end at synchronizers a few cells from the pads.
set tester_inputs [get_ports {rst_n bist_start test_mode scan_en scan_in[*] smp_valid smp_chan[*] smp_data[*] spi_cs_n spi_mosi}]
set_input_delay -clock clk_scan -max 10.0 -add_delay $tester_inputs
set_input_delay -clock clk_scan -min 0.0 -add_delay $tester_inputs
set_output_delay -clock clk_scan -max 10.0 -add_delay [all_outputs]
set_output_delay -clock clk_scan -min 0.0 -add_delay [all_outputs]
