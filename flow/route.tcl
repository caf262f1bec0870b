set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/procs.tcl

set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# detailed route of the core and the pad ring
lassign [split $global_route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

check_antennas -report_file $reports/route_antennas.rpt
check_placement -verbose
global_connect
write_db $::env(RESULT)

# extracted timing at both corners of both modes
set ::clock_tree_built 1
set modes [read_timing_scenes $::env(MODE_SDC)]
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)
report_stage_timing route $modes $reports
