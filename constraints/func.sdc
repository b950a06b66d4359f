# CLOCKS
# CORE_PERIOD comes from the mode settings of each sign-off level and from the flow: 8.695 ns for
# the specification at 115 MHz and 7.5 ns for the 133 MHz grade. Every bound below that follows
# from the core clock is computed from it.
set core_period $::env(CORE_PERIOD)
create_clock -name clk_core -period $core_period [get_ports clk]
create_clock -name clk_smp -period 31.25 [get_ports smp_clk]
create_clock -name clk_spi -period 100.0 [get_ports spi_sclk]
# Setup uncertainty is 3% of the period, rounded up to the picosecond.
set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period) / 1000.0}] [get_clocks clk_core]
set_clock_uncertainty -setup 0.938 [get_clocks clk_smp]
set_clock_uncertainty -setup 3.0 [get_clocks clk_spi]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_smp clk_spi}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Test mode is off in normal use, which selects smp_clk and spi_sclk at the test clock muxes and the reset synchronizers' own outputs.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only the scan inputs of flops, which scan_en = 0 deselects, so its level cannot reach a register.
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# STATUS OUTPUTS
# irq, bist_done and bist_fail change within 12 ns of clk at its pin, so they are timed against the ideal clock and not the tree, with an output delay of one core period less 12 ns.
set_output_delay -clock clk_core -max [expr {$core_period - 12.0}] [get_ports {irq bist_done bist_fail}]
set_output_delay -clock clk_core -min 0.0 [get_ports {irq bist_done bist_fail}]

# ASYNCHRONOUS INPUTS
# rst_n asserts every reset at once and is released through a reset synchronizer in each domain. Its
# edge still runs through the reset trees to every flop, and since the pin stays low for 1 us, a bound
# of two core periods is ample.
set_max_delay [expr {2.0 * $core_period}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks {clk_core clk_smp clk_spi}]
# No hold check applies to an asynchronous input.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks {clk_core clk_smp clk_spi}]
# rst_n also turns the MISO driver off without a clock. The 35 ns output budget stays in this path, so 85 ns leaves 50 ns from pin to pin.
set_max_delay 85.0 -from [get_ports rst_n] -to [get_ports spi_miso]
# The frame blocking flag on clk_core turns the MISO driver off only after a reset, long before the next frame. The 35 ns output budget stays in this path, so 85 ns leaves 50 ns.
set_max_delay 85.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_ports spi_miso]
# bist_start is sampled by a two-flop synchronizer on clk_core, bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports bist_start] -to [get_clocks clk_core]
# No hold check applies to an asynchronous input.
set_false_path -hold -from [get_ports bist_start] -to [get_clocks clk_core]

# SCAN OUTPUTS
# Outside test mode scan_out shows the last flop of each chain, which nobody reads, so it only gets a bound of one core period.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
# No hold check applies to an output that nobody reads.
set_false_path -hold -to [get_ports {scan_out[*]}]
