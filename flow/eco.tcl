set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/procs.tcl

set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# timing on sign-off's extraction of the routed chip, one file a corner
set ::clock_tree_built 1
foreach file $fast_liberty {
    read_liberty $file
}
read_spef -name slow $::env(SPEF_SLOW)
read_spef -name fast $::env(SPEF_FAST)
set modes {}
foreach file $::env(MODE_SDC) {
    set mode [file rootname [file tail $file]]
    read_sdc -mode $mode $file
    lappend modes $mode
}
foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_liberty -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty -spef fast
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
report_stage_timing eco_before $modes $reports

# each net's pins and their places, to find the nets that the repairs touch
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]
        }]]
    }
    return $pins
}
set pins_before [net_pins]

# repairs with the fill cells out of the way; sign-off's extraction needs less margin than estimates.
# Design repair follows hold repair, so that no delay cell is left driving a long wire; the resets are
# balanced trees since placement, which it leaves alone where they meet the limits
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_slew_margin 5
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
}
# the decap cells stay where the first route left room for them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
move_hold_cells $placed
buffer_macro_inputs $sram_master $macro_input_buffer $macro_input_distance
detailed_placement
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin
move_hold_cells $placed

# slow edges at the slow corner of each mode, most on the scan enable tree, on tie nets to unused resets and
# on buffers into SRAM pins: each buffer that drives one gets the next larger size
set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsized {}
foreach mode $modes {
    set_mode $mode
    set report_file $reports/eco_slew_$mode.rpt
    report_check_types -scenes ${mode}_slow -max_slew -violators -no_line_splits > $report_file
    set file [open $report_file]
    set report [read $file]
    close $file
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set name [get_full_name $cell]
        if {[dict exists $stronger $master] && [lsearch -exact $upsized $name] < 0} {
            replace_cell $cell [dict get $stronger $master]
            lappend upsized $name
        }
    }
}
set_mode [lindex $modes 0]
puts "buffers upsized for slew: [llength $upsized]"
detailed_placement

set touched 0
dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "nets routed again: $touched"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

lassign [split $global_route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
filler_placement $fill_cells
check_antennas -report_file $reports/eco_antennas.rpt
check_placement -verbose
global_connect
write_db $::env(RESULT)

# the router's own extraction, for the stage report
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage_timing eco $modes $reports
