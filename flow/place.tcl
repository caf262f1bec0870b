set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/procs.tcl

set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# macros are fixed, inside the core, on the row grid and clear of each other and of the keep-out
set core [$block getCoreArea]
set site_step [microns $site_width]
set row_step [microns $row_height]
set keepout [list [$core xMin] [$core yMin] \
    [expr {[$core xMin] + [microns $keepout_size]}] [expr {[$core yMin] + [microns $keepout_size]}]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R90 R270}} {
        error "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_step || ([$box yMin] - [$core yMin]) % $row_step} {
        error "macro $name is off the row grid"
    }
    lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend macro_boxes [list keep-out {*}$keepout]
foreach first $macro_boxes {
    foreach second $macro_boxes {
        if {[lindex $first 0] eq [lindex $second 0]} continue
        lassign $first name_a ax1 ay1 ax2 ay2
        lassign $second name_b bx1 by1 bx2 by2
        if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
            error "$name_a overlaps $name_b"
        }
    }
}

# buffers that the placer adds join no region: one whose nets stay within one region joins it
proc adopt_buffers {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set regions {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
                set region [$neighbour getRegion]
                lappend regions [expr {$region eq "NULL" ? "none" : [$region getName]}]
            }
        }
        set regions [lsort -unique $regions]
        if {[llength $regions] == 1 && $regions ne "none"} {
            [[ord::get_db_block] findRegion $regions] addInst $inst
        }
    }
}

# until the trees are built, clk_det_out carries the delay of its own pad, which the det_* outputs also
# pass. The timer gives a generated clock no latency behind an ideal master, so the pad path is timed with
# both clocks propagated and set as the source latency of clk_det_out.
proc time_forwarded_clock {} {
    set clocks [get_clocks {clk_det clk_det_out}]
    set_propagated_clock $clocks
    set early [[lindex [find_timing_paths -path_delay max -to [get_ports det_valid]] 0] target_clk_delay]
    set late [[lindex [find_timing_paths -path_delay min -to [get_ports det_valid]] 0] target_clk_delay]
    unset_propagated_clock $clocks
    set_clock_latency -source -early [expr {$early * 1e9}] [get_clocks clk_det_out]
    set_clock_latency -source -late [expr {$late * 1e9}] [get_clocks clk_det_out]
    puts [format "clk_det_out source latency %.3f ns early, %.3f ns late" [expr {$early * 1e9}] [expr {$late * 1e9}]]
}

# spare cells and the revision cells stand before the design's cells are placed
source $flow_dir/spare_cells.tcl

# global placement, then the chains by location
foreach tie $tie_pins {
    repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */$tie] 0]
}
global_placement -timing_driven -density $place_density

place_pin_registers $sram_master $pin_register_gap

# reset trees, balanced, in place of the buffers that timing-driven placement strung; the detection reset's
# synchronizer moves to its loads along the east edge first. The detection and core resets' trees are kept out
# of every later repair
set detection_reset [[[$block findInst $detection_reset_driver] findITerm X] getNet]
set kept_resets {}
foreach driver $kept_reset_drivers {
    lappend kept_resets [[[$block findInst [file dirname $driver]] findITerm [file tail $driver]] getNet]
}
foreach root [reset_roots $reset_tree_min_loads] {
    remove_buffer_tree $root 0
    if {$root eq $detection_reset} {
        place_at_loads $detection_reset_cells $detection_reset_stages $root
    }
    build_buffer_tree $root $reset_buffer $clock_cluster_size $tree_root_buffer \
        [expr {$root in $kept_resets ? $kept_reset_leaf_fanout : 0}]
}

# the kept trees' long nets are routed at twice the spacing, which takes most of their coupling to neighbours
create_ndr -name $reset_tree_rule -spacing *2
set spaced 0
foreach root $kept_resets {
    foreach net [keep_buffer_tree $root] {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [iterm_center $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$length > [microns $reset_tree_rule_length]} {
            assign_ndr -ndr $reset_tree_rule -net [$net getName]
            incr spaced
        }
    }
}
puts "kept reset tree nets at twice the spacing: $spaced"
adopt_buffers
source $flow_dir/scan_stitch.tcl

estimate_parasitics -placement
time_forwarded_clock
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# repair gives the constants behind synthesis buffers a tie cell each, so the sharing follows it
foreach tie $tie_pins {
    share_tie_cells $tie $tie_fanout $tie_distance
}
adopt_buffers
detailed_placement
check_placement -verbose

# every supply pin reaches the grid
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# placed timing
estimate_parasitics -placement
time_forwarded_clock
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_checks -path_delay max -group_path_count 1 -format end -digits 3 > $reports/place_groups.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
if {[info exists ::env(PLACE_HOOK)]} {
    source $::env(PLACE_HOOK)
}

write_db $::env(RESULT)
