# CLOCKS
create_clock -name clk_scan -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Test mode hands every domain to clk through the test clock muxes and lets rst_n past the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free, so that capture cycles are timed too: all three domains then run from clk,
# and paths between them get their setup and hold checks on clk_scan.
# The tester holds both port clocks low because the test clock muxes deselect them.
set_case_analysis 0 [get_ports {smp_clk spi_sclk}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# PORTS
# The tester's budgets are given at the pads, against the clock at its pin.
set tester_inputs [get_ports {rst_n bist_start scan_en scan_in[*] smp_valid smp_chan[*] smp_data[*] spi_cs_n spi_mosi}]
set_input_delay -clock clk_scan -max 10.0 $tester_inputs
set_input_delay -clock clk_scan -min 0.0 $tester_inputs
set_output_delay -clock clk_scan -max 10.0 [all_outputs]
set_output_delay -clock clk_scan -min 0.0 [all_outputs]
