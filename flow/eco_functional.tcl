set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/procs.tcl

set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS)
file mkdir $reports
source $::env(CONES)

set ::clock_tree_built 1
set modes [read_timing_scenes $::env(MODE_SDC)]
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# each net's pins and their places, to find the nets whose wires must go
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]
        }]]
    }
    return $pins
}
set pins_before [net_pins]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

proc load_count {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc distance {x1 y1 x2 y2} {
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# the new cells; each register takes its scan twin
set new_cells {}
set deferred {}
set anchors [dict create]
set units [dict create]
foreach cell [concat $eco_registers $eco_gates] {
    lassign $cell name master connections unit
    dict set units $name $unit
    if {[dict exists $scan_flop_twins $master]} {
        set master [dict get $scan_flop_twins $master]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name of $master"
    }
    lappend new_cells $inst
    dict set anchors $name {}
    foreach connection $connections {
        lassign $connection pin reference
        if {[lindex $reference 0] eq "output"} {
            [$inst findITerm $pin] connect [eco_net [lindex $reference 1]]
        }
    }
}
set registers [lmap cell $eco_registers {$block findInst [lindex $cell 0]}]

# the nets of the layout that a reference names, which all carry the signal that the new cell needs
proc reference_nets {reference} {
    set nets {}
    foreach name [lindex $reference 1] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "net $name is not in the layout"
        }
        lappend nets $net
    }
    return $nets
}

# the place of a signal for the targets: the driver of the first of its nets that no buffer or delay cell drives
proc reference_point {reference} {
    set nets [reference_nets $reference]
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver ne "NULL" && ![regexp {^sg13g2_(buf|dlygate|inv)} [[[$driver getInst] getMaster] getName]]} {
            return [[$driver getInst] getLocation]
        }
    }
    return [[[net_driver [lindex $nets 0]] getInst] getLocation]
}

# inputs between new cells now, the rest once the cells stand
foreach cell [concat $eco_registers $eco_gates] {
    lassign $cell name master connections
    set inst [$block findInst $name]
    foreach connection $connections {
        lassign $connection pin reference
        set kind [lindex $reference 0]
        set iterm [$inst findITerm $pin]
        switch $kind {
            output {}
            net {
                $iterm connect [eco_net [lindex $reference 1]]
            }
            added {
                $iterm connect [[[$block findInst [lindex $reference 1]] findITerm [lindex $reference 2]] getNet]
            }
            nets {
                dict lappend anchors $name [reference_point $reference]
                lappend deferred [list $iterm $reference]
            }
            default {
                lappend deferred [list $iterm $reference]
            }
        }
    }
}

# the changed registers take their new cones
set removed {}
set dead_nets {}
foreach root $eco_roots {
    lassign $root name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "register $name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    lappend dead_nets [$iterm getNet]
    $iterm disconnect
    if {[lindex $reference 0] eq "net"} {
        $iterm connect [eco_net [lindex $reference 1]]
        foreach gate $eco_gates {
            foreach connection [lindex $gate 2] {
                if {[lindex $connection 1] eq [list output [lindex $reference 1]]} {
                    dict lappend anchors [lindex $gate 0] [$inst getLocation]
                }
            }
        }
    } else {
        lappend deferred [list $iterm $reference]
    }
}
# a target for each new cell: the mean of its fixed anchors and of the new cells it shares a net with, found by
# relaxation from the anchors alone
set positions [dict create]
foreach inst $new_cells {
    set points [dict get $anchors [$inst getName]]
    if {[llength $points]} {
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set positions [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
for {set round 0} {$round < 50} {incr round} {
    foreach inst $new_cells {
        set points [dict get $anchors [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [dict exists $positions [$other_inst getName]] && [lsearch -exact $new_cells $other_inst] >= 0} {
                    lappend points [dict get $positions [$other_inst getName]]
                }
            }
        }
        if {![llength $points]} continue
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set positions [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# plain fill cells by row, as runs of abutting cells; a new cell goes into the nearest run that holds it, and
# only the fill cells under it are taken out
set fill_masters $fill_cells
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]

# the floorplan's fences: a new cell of a unit that has one stands inside it and joins it, and any other
# new cell stands outside every fence
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
    }
}
set unit_regions [dict create]
foreach inst [$block getInsts] {
    set region [$inst getRegion]
    if {$region eq "NULL"} continue
    set unit [join [lrange [split [$inst getName] .] 0 end-1] .]
    if {![dict exists $unit_regions $unit]} {
        dict set unit_regions $unit $region
    }
}

proc cell_region {inst} {
    global units unit_regions
    set unit [expr {[dict exists $units [$inst getName]] ? [dict get $units [$inst getName]] : ""}]
    if {[dict exists $unit_regions $unit]} {
        return [dict get $unit_regions $unit]
    }
    return NULL
}

proc fence_allows {region x0 y0 x1 y1} {
    foreach fence $::fences {
        lassign $fence fx0 fy0 fx1 fy1 fence_region
        set inside [expr {$x0 >= $fx0 && $x1 <= $fx1 && $y0 >= $fy0 && $y1 <= $fy1}]
        set overlaps [expr {$x0 < $fx1 && $x1 > $fx0 && $y0 < $fy1 && $y1 > $fy0}]
        if {$region ne "NULL" && $fence_region eq $region && $inside} {
            return 1
        }
        if {$region eq "NULL" && $overlaps} {
            return 0
        }
    }
    return [expr {$region eq "NULL"}]
}

proc place_in_fill {inst target_x target_y} {
    global rows row_orients site_dbu row_dbu block fences
    set width [[$inst getMaster] getWidth]
    set region [cell_region $inst]
    set edges {}
    foreach fence $fences {
        if {[lindex $fence 4] eq $region} {
            lappend edges [lindex $fence 0] [expr {[lindex $fence 2] - $width}]
        }
    }
    set best {}
    foreach y [dict keys $rows] {
        if {abs($y - $target_y) > 40 * $row_dbu} continue
        set cells [lsort -integer -index 0 [dict get $rows $y]]
        set run_start -1
        set run_end -1
        set runs {}
        foreach cell $cells {
            lassign $cell x0 x1
            if {$x0 == $run_end} {
                set run_end $x1
            } else {
                if {$run_start >= 0} {lappend runs [list $run_start $run_end]}
                set run_start $x0
                set run_end $x1
            }
        }
        if {$run_start >= 0} {lappend runs [list $run_start $run_end]}
        foreach run $runs {
            lassign $run x0 x1
            if {$x1 - $x0 < $width} continue
            foreach x [list [expr {$target_x - $width / 2}] $x0 [expr {$x1 - $width}] {*}$edges] {
                set x [expr {max($x0, min($x1 - $width, $x))}]
                set x [expr {$x0 + (($x - $x0) / $site_dbu) * $site_dbu}]
                if {![fence_allows $region $x $y [expr {$x + $width}] [expr {$y + $row_dbu}]]} continue
                set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $row_dbu / 2 - $target_y)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y]
                }
            }
        }
    }
    if {![llength $best]} {
        error "no fill run holds [$inst getName] near $target_x $target_y"
    }
    lassign $best cost x y
    # the fill cells under the new cell go, and what they leave beside it is filled again
    set kept {}
    set gaps {}
    set taken {}
    foreach cell [dict get $rows $y] {
        lassign $cell x0 x1 fill
        if {$x1 <= $x || $x0 >= $x + $width} {
            lappend kept $cell
            continue
        }
        if {$x0 < $x} {lappend gaps [list $x0 $x]}
        if {$x1 > $x + $width} {lappend gaps [list [expr {$x + $width}] $x1]}
        # fill that this ECO put in for an earlier cell is taken back and not counted
        set index [lsearch -exact $::fills_added [$fill getName]]
        if {$index >= 0} {
            set ::fills_added [lreplace $::fills_added $index $index]
        } else {
            lappend taken [$fill getName]
        }
        odb::dbInst_destroy $fill
    }
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$region ne "NULL"} {
        $region addInst $inst
    }
    dict set rows $y $kept
    return [list $taken $gaps $y]
}

set fills_removed {}
set fills_added {}
set fill_count 0

proc fill_gaps {gaps row_y} {
    global block db fill_masters row_orients rows
    foreach gap $gaps {
        lassign $gap x0 x1
        while {$x0 < $x1} {
            foreach master $fill_masters {
                set fill_width [[$db findMaster $master] getWidth]
                if {$fill_width <= $x1 - $x0} break
            }
            set fill [odb::dbInst_create $block [$db findMaster $master] eco_fill_[incr ::fill_count]]
            $fill setOrient [dict get $row_orients $row_y]
            $fill setLocation $x0 $row_y
            $fill setPlacementStatus PLACED
            lappend ::fills_added [$fill getName]
            dict lappend rows $row_y [list $x0 [expr {$x0 + $fill_width}] $fill]
            set x0 [expr {$x0 + $fill_width}]
        }
    }
}

proc place_cell {inst x y} {
    lassign [place_in_fill $inst [expr {int($x)}] [expr {int($y)}]] taken gaps row_y
    lappend ::fills_removed {*}$taken
    fill_gaps $gaps $row_y
    set region [$inst getRegion]
    puts [format "placed %s (%s) at %.2f %.2f, target %.2f %.2f, region %s, in place of %s" [$inst getName] \
        [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] {expr {$value / 1000.0}}] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$region eq "NULL" ? "none" : [$region getName]}] $taken]
}

foreach inst $new_cells {
    if {![dict exists $positions [$inst getName]]} {
        error "no target for [$inst getName]"
    }
    place_cell $inst {*}[dict get $positions [$inst getName]]
}

# the net among the candidates with room for one more load whose nearest pin lies closest
proc nearest_net {nets inst max_loads} {
    lassign [$inst getLocation] x y
    set best {}
    foreach net $nets {
        if {[load_count $net] >= $max_loads} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [[$iterm getInst] getLocation] px py
            set cost [distance $x $y $px $py]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $net]
            }
        }
    }
    if {![llength $best]} {
        error "no net with room for [$inst getName] among [llength $nets]"
    }
    return [lindex $best 1]
}

# clock and reset leaves of the registers that share the new register's clock or reset in the netlist
proc leaf_nets {siblings pin} {
    set nets {}
    foreach name $siblings {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    return $nets
}

set max_loads [expr {$tie_fanout}]
foreach item $deferred {
    lassign $item iterm reference
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [lindex $reference 0] {
        nets {
            set net [nearest_net [reference_nets $reference] $inst $max_loads]
        }
        siblings {
            set net [nearest_net [leaf_nets [lindex $reference 1] $pin] $inst $max_loads]
        }
        const {
            set master [expr {[lindex $reference 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set nets {}
            foreach tie [$block getInsts] {
                if {[[$tie getMaster] getName] eq $master} {
                    lappend nets [[lindex [$tie getITerms] 0] getNet]
                }
            }
            set nets [lmap net $nets {expr {$net eq "NULL" ? [continue] : $net}}]
            set net [nearest_net $nets $inst $tie_fanout]
        }
        default {
            error "unknown reference $reference"
        }
    }
    $iterm connect $net
    puts "connected [$inst getName]/$pin to [$net getName] ([load_count $net] loads)"
}

# scan: each new register joins the shortest chain after its nearest register of the same clock and edge, and
# takes the scan enable from the nearest leaf of its tree
set chains [dict create]
set file [open $::env(SCAN_CHAINS_START)]
foreach line [split [string trim [read $file]] \n] {
    lassign $line chain position edge clock name
    dict lappend chains $chain [list $edge $clock $name]
}
close $file
set scan_enable_nets {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [lsearch -exact $scan_enable_nets [$iterm getNet]] < 0} {
        lappend scan_enable_nets [$iterm getNet]
    }
}
foreach inst $registers {
    set shortest [lindex [lsort -integer -index 1 [lmap chain [dict keys $chains] {
        list $chain [llength [dict get $chains $chain]]
    }]] 0 0]
    set members [dict get $chains $shortest]
    lassign [$inst getLocation] x y
    set best {}
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        lassign [lindex $members $index] edge clock name
        lassign [lindex $members [expr {$index + 1}]] next_edge next_clock
        if {$edge ne "rise" || $next_edge ne "rise" || $clock ne "u_pad_clk" || $next_clock ne "u_pad_clk"} continue
        set member [$block findInst $name]
        lassign [$member getLocation] mx my
        set cost [distance $x $y $mx $my]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $index]
        }
    }
    set index [lindex $best 1]
    set previous [$block findInst [lindex $members $index 2]]
    set next [$block findInst [lindex $members [expr {$index + 1}] 2]]
    set scan_net [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_net
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect [nearest_net $scan_enable_nets $inst $max_loads]
    dict set chains $shortest [linsert $members [expr {$index + 1}] [list rise u_pad_clk [$inst getName]]]
    puts "scan chain $shortest: [$inst getName] after [$previous getName], before [$next getName]"
}
set file [open $::env(SCAN_CHAINS) w]
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach member [dict get $chains $chain] {
        puts $file "$chain $position [join $member { }]"
        incr position
    }
}
close $file
foreach chain [lsort -integer [dict keys $chains]] {
    puts "scan chain $chain: [llength [dict get $chains $chain]] registers"
}

# the gates of the old cones that are left without loads go, once every new input is connected
while {[llength $dead_nets]} {
    set net [lindex $dead_nets 0]
    set dead_nets [lrange $dead_nets 1 end]
    if {[load_count $net] > 0} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match sg13g2_*df* $master] || [string match sg13g2_IOPad* $master]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend dead_nets [$iterm getNet]
        }
    }
    lappend removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "gates left without loads and removed: [llength $removed]"
foreach cell $removed {
    puts "  removed [lindex $cell 0] [lindex $cell 1]"
}

global_connect
check_placement -verbose

# the wires of every net whose pins changed or moved go, and those nets are routed again
set touched {}
proc route_changes {stage} {
    global block pins_before touched reports global_route_layers route_iterations
    dict for {name pins} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {[lsearch -exact $touched $name] < 0} {
            lappend touched $name
        }
    }
    puts "$stage: nets routed again so far: [llength $touched]"
    global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
    lassign [split $global_route_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
    set pins_before [net_pins]
}

# cells that a repair added go into fill beside the place that the repair gave them
proc place_repair_cells {} {
    global block start_cells new_cells fill_masters units
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] || [lsearch -exact $new_cells $inst] >= 0} continue
        if {[[$inst getMaster] getName] in $fill_masters || [string match eco_fill_* [$inst getName]]} continue
        # a repair cell joins the unit of the first cell on its nets that stands in a fence
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [dict exists $units [$inst getName]]} continue
            foreach other [[$iterm getNet] getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour getRegion] ne "NULL"} {
                    dict set units [$inst getName] [join [lrange [split [$neighbour getName] .] 0 end-1] .]
                    break
                }
            }
        }
        place_cell $inst {*}[$inst getLocation]
        lappend new_cells $inst
    }
    global_connect
}

route_changes eco_functional

# the router mends antennas on the nets that it routes (jumpers and diodes), and a second repair on routed
# wires would leave its jumpers unrouted, so the check must find none
if {[check_antennas -report_file $reports/eco_functional_antennas.rpt] != 0} {
    error "antenna violations after the incremental route"
}

# timing of the paths through the new cells and the touched nets, on the router's own extraction; the rest of
# the chip keeps the timing that sign-off gave release 1.1, and the router reads the pads' board nets slower
proc extract_timing {file} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $file
    read_spef $file
}

proc touched_pins {cells nets} {
    set pins [concat {*}[lmap inst $cells {get_pins -of_objects [get_cells [$inst getName]]}]]
    foreach name $nets {
        lappend pins {*}[get_pins -quiet -of_objects [get_nets $name]]
    }
    return $pins
}

proc report_touched {stage pins modes reports} {
    set worst {}
    foreach mode $modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            foreach delay {max min} check {setup hold} {
                set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -through $pins -sort_by_slack] 0]
                if {$path eq ""} {
                    error "no $check path through the touched pins in $scene"
                }
                set slack [expr {[$path slack] * 1e9}]
                puts [format "%s %-12s %s slack through the touched pins %7.3f at %s" $stage $scene $check $slack \
                    [get_full_name [$path pin]]]
                lappend worst $slack
                report_checks -scenes $scene -path_delay $delay -through $pins -group_path_count 20 \
                    -fields {slew cap fanout} -digits 3 > $reports/${stage}_touched_${check}_$scene.rpt
            }
        }
    }
    return [tcl::mathfunc::min {*}$worst]
}

extract_timing $reports/eco_functional.spef
set worst [report_touched eco_functional [touched_pins $new_cells $touched] $modes $reports]

# a miss on a touched path is repaired with every other cell and net held
if {$worst < 0} {
    set held_cells [lmap inst [$block getInsts] {
        if {[lsearch -exact $new_cells $inst] >= 0} continue
        $inst getName
    }]
    set held_nets [lmap net [$block getNets] {
        if {[$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0} continue
        $net getName
    }]
    set_dont_touch [get_cells $held_cells]
    set_dont_touch [get_nets $held_nets]
    global_route -start_incremental
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 0
    unset_dont_touch [get_cells $held_cells]
    unset_dont_touch [get_nets $held_nets]
    place_repair_cells
    route_changes eco_functional_repair
    if {[check_antennas -report_file $reports/eco_functional_repair_antennas.rpt] != 0} {
        error "the timing repair left antenna violations"
    }
    extract_timing $reports/eco_functional.spef
    set worst [report_touched eco_functional_repair [touched_pins $new_cells $touched] $modes $reports]
}
check_placement -verbose
global_connect
write_db $::env(RESULT)

# what the ECO changed, for the run record
set logic_removed [llength $removed]
set file [open $reports/eco_functional_changes.txt w]
puts $file "cells added: [expr {[llength $new_cells] + [llength $fills_added]}] ([llength $new_cells] logic, [llength $fills_added] fill)"
puts $file "cells removed: [expr {$logic_removed + [llength $fills_removed]}] ($logic_removed logic, [llength $fills_removed] fill)"
puts $file "nets routed again: [llength $touched]"
puts $file [format "worst slack through the touched pins: %.3f ns" $worst]
foreach inst $new_cells {
    puts $file [format "added %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [$inst getLocation] {expr {$value / 1000.0}}]]
}
foreach cell $removed {
    puts $file "removed [lindex $cell 0] [lindex $cell 1]"
}
foreach name $fills_removed {
    puts $file "removed fill $name"
}
foreach name $fills_added {
    puts $file "added fill $name"
}
foreach name [lsort $touched] {
    puts $file "net $name"
}
close $file

report_stage_timing eco_functional $modes $reports
