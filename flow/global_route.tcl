set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/procs.tcl
source $flow_dir/place_decaps.tcl

set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

set ::clock_tree_built 1
set modes [read_timing_scenes $::env(MODE_SDC)]
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# an input pad's LEF gives its output no diffusion area, so the long wires from the pads break the antenna rule
# at the gates they reach, which the router's repair does not mend; every such gate gets a diode beside it
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach pad [$block getInsts] {
    if {[[$pad getMaster] getName] ne "sg13g2_IOPadIn"} continue
    set net [[$pad findITerm p2c] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $pad || ![$iterm isInputSignal] || ![[$load getMaster] isCore]} continue
        set diode [odb::dbInst_create $block $diode_master ${antenna_diode}_$diodes]
        lassign [$load getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        if {[$load getRegion] ne "NULL"} {
            [$load getRegion] addInst $diode
        }
        # a kept reset tree's net takes its diodes too
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $kept
        incr diodes
    }
}
puts "antenna diodes beside the loads of input pads: $diodes"
global_connect
detailed_placement

# global route
set_routing_layers -signal $global_route_layers
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing global_route_before_repair $modes $reports

# repair on global-route parasitics, with the changed nets routed again
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
move_hold_cells
buffer_macro_inputs $sram_master $macro_input_buffer $macro_input_distance
detailed_placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_repair_congestion.rpt

# antennas, then plain fill cells ahead of the detailed route
repair_antennas -iterations 5 -ratio_margin $antenna_ratio_margin
check_antennas
place_decaps $decap_box $decap_cells [list $macro_halo_x $macro_halo_y] $decap_row_step
filler_placement $fill_cells
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage_timing global_route $modes $reports
write_db $::env(RESULT)
