# core clock
create_clock -name clk_core -period 8.474 [get_ports clk]

# detection clock
# defined on the test clock mux after the divider, because a generated clock on the divider's own
# output stops the tree builder; with test_mode at 0 the divider is the mux's only source
create_generated_clock -name clk_det -source [get_ports clk] -master_clock clk_core -divide_by 2 \
    [get_pins u_core.u_det_clock_mux.u_cell/X]
create_generated_clock -name clk_det_out -source [get_pins u_core.u_det_clock_mux.u_cell/X] -master_clock clk_det \
    -divide_by 1 [get_ports det_clk]

# video and spi clocks
create_clock -name clk_vid -period 25.0 [get_ports vid_clk]
create_clock -name clk_spi -period 50.0 [get_ports spi_sck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# operating mode
set_case_analysis 0 [get_ports test_mode] ;# functional clocks and synchronized resets
set_case_analysis 0 [get_ports scan_en] ;# chains hold their functional data path

# variation and board
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 1.5 [current_design]

# video
set video_inputs [get_ports {vid_data[*] vid_valid vid_sol vid_sos}]
set_input_delay -clock clk_vid -max 19.0 $video_inputs
set_input_delay -clock clk_vid -min 3.0 $video_inputs

# detection
set detection_outputs [get_ports {det_data[*] det_valid det_last}]
set_output_delay -clock clk_det_out -max 4.5 $detection_outputs
set_output_delay -clock clk_det_out -min -2.5 $detection_outputs
set_input_delay -clock clk_det_out -max 5.0 [get_ports det_ready]
set_input_delay -clock clk_det_out -min 1.0 [get_ports det_ready]

# spi
set_input_delay -clock clk_spi -max 40.0 [get_ports spi_mosi]
set_input_delay -clock clk_spi -min 10.0 [get_ports spi_mosi]
set_input_delay -clock clk_spi -max 0.0 [get_ports spi_cs_n]
set_input_delay -clock clk_spi -min 0.0 [get_ports spi_cs_n]
set_output_delay -clock clk_spi -max 5.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# interrupt and scan pins
# the host samples irq asynchronously: it reaches the pin 1 ns before the end of the core period that
# follows the clock's arrival at its register (NEATH-VFB interface, section Board timing), so it is bounded
# to 7.474 ns from that register's clock pin, with no hold check. The scan pins carry nothing in operation:
# scan_en at 0 deselects every scan input, bounded like an asynchronous pin to one core period with no hold
# check, and test_mode at 0 holds every scan_out at 0, so no path reaches them. scan_in keeps an input delay
# so that the scan inputs at the heads of the chains count as constrained.
set_max_delay 7.474 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]
set_input_delay -clock clk_core -max 2.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 2.0 [get_ports {scan_in[*]}]
set_max_delay 8.474 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# reset
# rst_n is asynchronous and reaches only the reset synchronizers and the spi target, whose clock
# is stopped around its release. It is bounded to one core period and has no hold check.
set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# crossings
# every path between the core and the asynchronous video and spi clocks is a Gray pointer, a
# toggle into a synchronizer or data held until a synchronized toggle. Each is bounded to one
# core period and has no hold check.
set_clock_groups -asynchronous -allow_paths -group {clk_core clk_det clk_det_out} -group clk_vid -group clk_spi
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks {clk_vid clk_spi}] -to [get_clocks clk_core]
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_vid clk_spi}]
set_false_path -hold -from [get_clocks {clk_vid clk_spi}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_vid clk_spi}]
