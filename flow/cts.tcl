set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/procs.tcl

set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# the trees are built for the functional mode; shift mode joins for the repairs
set sdc_files $::env(MODE_SDC)
read_sdc [lindex $sdc_files 0]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# scan enable tree, balanced, in place of the chains of buffers that placement left
set scan_enable [[[pad_instance scan_en] findITerm p2c] getNet]
remove_buffer_tree $scan_enable
build_buffer_tree $scan_enable $scan_enable_buffer $clock_cluster_size $tree_root_buffer
detailed_placement

# clock trees
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -max_slew $clock_leaf_slew
set tree_cells [expr {[llength [$block getInsts]] - $cells_before}]
set file [open $reports/cts_clock_buffers.txt w]
puts $file "clock buffers made by the tree builder $tree_cells"
close $file
puts "clock buffers made by the tree builder: $tree_cells"
adopt_clock_buffers
detailed_placement
estimate_parasitics -placement

# the tree builder refuses kept registers, so the spare registers are kept from repair only from here on
foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# the tree builder leaves the divided clock behind its master
align_divided_clock clk_det clk_core $divider_max_lead
lead_sram_clocks $sram_master $sram_clock_lead

# chains again, now that the leaves are known, and then the divider's data loads apart from its clock load
source $flow_dir/scan_restitch.tcl
buffer_divider_loads clk_det
detailed_placement
estimate_parasitics -placement

# port budgets follow the tree, so the constraints are read again with the tree in place
set ::clock_tree_built 1
set modes [read_timing_scenes $sdc_files]
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
estimate_parasitics -placement

# repair at both corners of both modes, then legalize
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
move_hold_cells
buffer_macro_inputs $sram_master $macro_input_buffer $macro_input_distance
detailed_placement

# the wires that moved to the delay cells' inputs, then hold again for what that changed
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
move_hold_cells
detailed_placement
check_placement -verbose
global_connect
report_buffer_tree [[[pad_instance scan_en] findITerm p2c] getNet]

estimate_parasitics -placement
report_stage_timing cts $modes $reports
if {[report_sram_clocks $reports/cts_sram_clocks.txt]} {
    error "an SRAM is clocked after its read registers"
}
write_db $::env(RESULT)
