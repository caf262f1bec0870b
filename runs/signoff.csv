name,figure,value
neath_vfb,bench_line_cycles,128
neath_vfb,cell_area_um2,1.24419e+06
neath_vfb,core_area_um2,5.7683e+06
neath_vfb,die_area_um2,1.00298e+07
neath_vfb,excepted_endpoints,17987
neath_vfb,exceptions,16
neath_vfb,hold_slack_ns,0.094554
neath_vfb,max_delays_ns,55.948
neath_vfb,period_ns,8.474
neath_vfb,power_mw,43.4475
neath_vfb,setup_slack_ns,0.677016
neath_vfb,synth_cells,51936
neath_vfb,timed_endpoints,64789
neath_vfb,wire_length_um,6.30726e+06
neath_vfb_eco,bench_line_cycles,128
neath_vfb_eco,cell_area_um2,1.23578e+06
neath_vfb_eco,core_area_um2,5.7683e+06
neath_vfb_eco,die_area_um2,1.00298e+07
neath_vfb_eco,excepted_endpoints,17987
neath_vfb_eco,exceptions,16
neath_vfb_eco,hold_slack_ns,0.097791
neath_vfb_eco,max_delays_ns,48.474
neath_vfb_eco,period_ns,8.474
neath_vfb_eco,power_mw,43.0392
neath_vfb_eco,setup_slack_ns,0.457826
neath_vfb_eco,synth_cells,51894
neath_vfb_eco,timed_endpoints,64789
neath_vfb_eco,wire_length_um,6.30397e+06
