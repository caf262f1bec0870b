name,figure,value
neath_vfb,bench_line_cycles,128
neath_vfb,cell_area_um2,1.20388e+06
neath_vfb,core_area_um2,5.7683e+06
neath_vfb,die_area_um2,1.00298e+07
neath_vfb,excepted_endpoints,17937
neath_vfb,exceptions,16
neath_vfb,hold_slack_ns,0.026296
neath_vfb,max_delays_ns,48.474
neath_vfb,period_ns,8.474
neath_vfb,power_mw,66.3321
neath_vfb,setup_slack_ns,0.344418
neath_vfb,synth_cells,52046
neath_vfb,timed_endpoints,64708
neath_vfb,wire_length_um,6.23607e+06
