# scan clock
create_clock -name clk_scan -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# operating mode
# test_mode at 1 gives every register clk through the test clock muxes and every reset rst_n.
# scan_en stays free, so shift and capture paths are both timed, including capture paths
# between the separately built trees of the functional clocks.
set_case_analysis 1 [get_ports test_mode]

# variation and board
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 1.5 [current_design]

# scan pins
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay -clock clk_scan -max 10.0 $scan_inputs
set_input_delay -clock clk_scan -min 2.0 $scan_inputs
set_output_delay -clock clk_scan -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_scan -min 0.0 [get_ports {scan_out[*]}]

# functional pins, driven and strobed by the tester like the scan pins
set tester_inputs [get_ports {vid_data[*] vid_valid vid_sol vid_sos det_ready spi_cs_n spi_mosi}]
set_input_delay -clock clk_scan -max 10.0 $tester_inputs
set_input_delay -clock clk_scan -min 2.0 $tester_inputs
set tester_outputs [get_ports {det_clk det_data[*] det_valid det_last spi_miso irq}]
set_output_delay -clock clk_scan -max 10.0 $tester_outputs
set_output_delay -clock clk_scan -min 0.0 $tester_outputs

# reset
# in test mode rst_n clears every register directly, and the tester moves it only while clk is
# stopped. It is bounded to one scan period and has no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
