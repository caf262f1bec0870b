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

# each net's pins, to find the nets whose wires must go
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}
set pins_before [net_pins]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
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

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# a pin moves to another net; don't-touch marks on the cell and both nets are lifted for the move alone
proc rewire {iterm net} {
    set saved {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend saved $object
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach object $saved {
        $object setDoNotTouch 1
    }
}

# free spares by cluster and kind, found by name and checked by their connections: every output open and every
# input on one of the cluster's tie nets
set spares [dict create]
set cluster_points [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_(.+)_([0-9]+)$} [$inst getName] -> cluster kind index]} continue
    set master [[$inst getMaster] getName]
    set x [[$inst getBBox] xCenter]
    set y [[$inst getBBox] yCenter]
    dict lappend cluster_points $cluster [list $x $y]
    if {$master in [list [lindex [split $spare_tie /] 0] $spare_tie_high]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [load_count $net] > 0} {
                set free 0
            }
        } elseif {$net eq "NULL" || ![string match "spare_${cluster}_tie_*" [$net getName]]} {
            set free 0
        }
    }
    if {$free} {
        set list [expr {[dict exists $spares $cluster $master] ? [dict get $spares $cluster $master] : {}}]
        dict set spares $cluster $master [lappend list $inst]
    }
}
set cluster_centers [dict create]
dict for {cluster points} $cluster_points {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set cluster_centers $cluster [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
puts "spare clusters: [dict size $cluster_centers], with free cells in [dict size $spares]"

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

# the cells that the patch needs, each with the points that it joins: the drivers of its inputs in the layout
# and the registers whose inputs it gives
set cells [concat $eco_registers $eco_gates]
set anchors [dict create]
set masters [dict create]
set output_owner [dict create]
foreach cell $cells {
    lassign $cell name master connections
    if {[lsearch -exact $eco_registers $cell] >= 0} {
        set master $spare_register
    }
    dict set masters $name $master
    dict set anchors $name {}
    foreach connection $connections {
        lassign $connection pin reference
        switch [lindex $reference 0] {
            output {
                dict set output_owner [lindex $reference 1] $name
            }
            nets {
                dict lappend anchors $name [reference_point $reference]
            }
        }
    }
}
# a target for each cell: the mean of its anchors and of the new cells that it shares a net with, by relaxation
proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# a new register stands by the registers of its unit
foreach cell $eco_registers {
    lassign $cell name master connections unit
    set points {}
    foreach inst [$block getInsts] {
        if {[string first "[string map {\\ {}} $unit]." [$inst getName]] == 0 && [$inst findITerm CLK] ne "NULL"} {
            lappend points [$inst getLocation]
        }
    }
    if {![llength $points]} {
        error "no register of unit $unit in the layout"
    }
    dict lappend anchors $name [mean $points]
}
foreach root $eco_roots {
    lassign $root name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "register $name is not in the layout"
    }
    if {[lindex $reference 0] eq "net"} {
        dict lappend anchors [dict get $output_owner [lindex $reference 1]] [$inst getLocation]
    }
}

set neighbours [dict create]
foreach cell $cells {
    lassign $cell name master connections
    dict set neighbours $name {}
    foreach connection $connections {
        lassign $connection pin reference
        switch [lindex $reference 0] {
            net {
                dict lappend neighbours $name [dict get $output_owner [lindex $reference 1]]
            }
            added {
                foreach other $cells {
                    if {[lindex $other 0] eq [lindex $reference 1]} {
                        dict lappend neighbours $name [lindex $reference 1]
                    }
                }
            }
        }
    }
}
dict for {name others} $neighbours {
    foreach other $others {
        if {[lsearch -exact [dict get $neighbours $other] $name] < 0} {
            dict lappend neighbours $other $name
        }
    }
}
set targets [dict create]
dict for {name points} $anchors {
    if {[llength $points]} {
        dict set targets $name [mean $points]
    }
}
for {set round 0} {$round < 50} {incr round} {
    foreach cell $cells {
        set name [lindex $cell 0]
        set points [dict get $anchors $name]
        foreach other [dict get $neighbours $name] {
            if {[dict exists $targets $other]} {
                lappend points [dict get $targets $other]
            }
        }
        if {[llength $points]} {
            dict set targets $name [mean $points]
        }
    }
}
foreach cell $cells {
    if {![dict exists $targets [lindex $cell 0]]} {
        error "no target for [lindex $cell 0]"
    }
}

# the clusters: the pair among those nearest the targets that holds every kind needed, with the least distance
# from each cell's target to its cluster, each cell taken by the nearer cluster that has its kind free
set eco_cluster_candidates 8
set centroid [mean [dict values $targets]]
set nearest [lrange [lsort -real -index 1 [lmap cluster [dict keys $spares] {
    list $cluster [distance {*}$centroid {*}[dict get $cluster_centers $cluster]]
}]] 0 [expr {$eco_cluster_candidates - 1}]]
set nearest [lmap entry $nearest {lindex $entry 0}]

proc assign {clusters} {
    global cells masters targets spares cluster_centers
    set free [dict create]
    foreach cluster $clusters {
        dict for {master insts} [dict get $spares $cluster] {
            dict set free $cluster $master [llength $insts]
        }
    }
    set choice [dict create]
    set cost 0.0
    foreach cell $cells {
        set name [lindex $cell 0]
        set master [dict get $masters $name]
        set best {}
        foreach cluster $clusters {
            if {![dict exists $free $cluster $master] || [dict get $free $cluster $master] == 0} continue
            set reach [distance {*}[dict get $targets $name] {*}[dict get $cluster_centers $cluster]]
            if {![llength $best] || $reach < [lindex $best 1]} {
                set best [list $cluster $reach]
            }
        }
        if {![llength $best]} {
            return {}
        }
        lassign $best cluster reach
        dict set free $cluster $master [expr {[dict get $free $cluster $master] - 1}]
        dict set choice $name $cluster
        set cost [expr {$cost + $reach}]
    }
    return [list $cost $choice]
}

set best {}
foreach first $nearest {
    foreach second [concat [list {}] $nearest] {
        if {$second ne {} && $second <= $first} continue
        set result [assign [concat $first $second]]
        if {![llength $result]} continue
        if {![llength $best] || [lindex $result 0] < [lindex $best 0]} {
            set best $result
        }
    }
}
if {![llength $best]} {
    error "no pair among the $eco_cluster_candidates clusters nearest the change holds the spare kinds it needs"
}
lassign $best cost choice
puts [format "spare clusters chosen: %s, %.1f um from the cells' targets in all" \
    [lsort -unique [dict values $choice]] [expr {$cost / [$block getDefUnits]}]]

# each cell takes the free spare of its kind in its cluster nearest its target
set taken [dict create]
set used {}
foreach cell $cells {
    set name [lindex $cell 0]
    set master [dict get $masters $name]
    set cluster [dict get $choice $name]
    set best {}
    foreach inst [dict get $spares $cluster $master] {
        if {[dict exists $taken [$inst getName]]} continue
        set reach [distance {*}[dict get $targets $name] {*}[$inst getLocation]]
        if {![llength $best] || $reach < [lindex $best 1]} {
            set best [list $inst $reach]
        }
    }
    set inst [lindex $best 0]
    dict set taken [$inst getName] $name
    dict set spare_of $name $inst
    lappend used $inst
    puts [format "%s (%s) takes %s in cluster %s, %.1f um from its target" $name $master [$inst getName] $cluster \
        [expr {[lindex $best 1] / double([$block getDefUnits])}]]
}

# outputs first, then the inputs between new cells, and the inputs from the layout once every cell has its place
set deferred {}
foreach cell $cells {
    lassign $cell name master connections
    set inst [dict get $spare_of $name]
    foreach connection $connections {
        lassign $connection pin reference
        if {[lindex $reference 0] eq "output"} {
            rewire [$inst findITerm $pin] [eco_net [lindex $reference 1]]
        }
    }
}
foreach cell $cells {
    lassign $cell name master connections
    set inst [dict get $spare_of $name]
    foreach connection $connections {
        lassign $connection pin reference
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no pin $pin"
        }
        switch [lindex $reference 0] {
            output {}
            net {
                rewire $iterm [eco_net [lindex $reference 1]]
            }
            added {
                set source [[dict get $spare_of [lindex $reference 1]] findITerm [lindex $reference 2]]
                rewire $iterm [$source getNet]
            }
            default {
                lappend deferred [list $iterm $reference]
            }
        }
    }
}

# the changed registers take their new cones; the gates of the old cones stay where they are
foreach root $eco_roots {
    lassign $root name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    if {[lindex $reference 0] eq "net"} {
        rewire $iterm [eco_net [lindex $reference 1]]
    } else {
        lappend deferred [list $iterm $reference]
    }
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

# a leaf takes one more load up to the cells' fanout limit; the kept trees were built with room for it
set max_loads $tie_fanout
set tie_nets [dict create]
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
            # the cluster's own tie cells: a 0 stays on the input's low tie, a 1 takes the high tie cell
            if {[lindex $reference 1] == 0} {
                puts "[$inst getName]/$pin stays on [[$iterm getNet] getName]"
                continue
            }
            regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
            set tie [$block findInst "spare_${cluster}_[string map {sg13g2_ {}} $spare_tie_high]_0"]
            set net [eco_net "spare_${cluster}_tie_high"]
            if {[[output_iterm $tie] getNet] eq "NULL"} {
                rewire [output_iterm $tie] $net
            }
        }
        default {
            error "unknown reference $reference"
        }
    }
    rewire $iterm $net
    puts "connected [$inst getName]/$pin to [$net getName] ([load_count $net] loads)"
}

# the revision bits that change take their other tie cell: the bit's net, with its wire, moves from the output of
# one cell of the pair to that of the other, so that the router mends only the end beside the two cells, and the
# two cells swap nets
set kept_wires {}
foreach move $eco_tie_moves {
    lassign [lmap name $move {$block findInst $name}] source target
    if {$source eq "NULL" || $target eq "NULL"} {
        error "revision cells $move are not in the layout"
    }
    set net [[output_iterm $source] getNet]
    set spare_net [[output_iterm $target] getNet]
    if {$spare_net ne "NULL" && [load_count $spare_net] > 0} {
        error "[$target getName] drives [load_count $spare_net] loads already"
    }
    # the cell left unused takes the other's empty net, as in the base, so that no cell is left unconnected,
    # which the frozen check counts as removed
    if {$spare_net eq "NULL"} {
        set spare_net [eco_net "[$target getName]_open"]
    }
    rewire [output_iterm $target] NULL
    rewire [output_iterm $source] $spare_net
    rewire [output_iterm $target] $net
    lappend kept_wires [$net getName]
    puts "revision: [$net getName] moves from [$source getName] to [$target getName]"
}

# scan: each new register joins the chain of its nearest register of the same clock and edge, after it, with
# the chains kept within a tenth of each other, and takes the scan enable from the nearest leaf of its tree
set chains [dict create]
set file [open $::env(SCAN_CHAINS_START)]
foreach line [split [string trim [read $file]] \n] {
    lassign $line chain position edge clock name
    dict lappend chains $chain [list $edge $clock $name]
}
close $file
set scan_enable_nets {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set iterm [$inst findITerm SCE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [lsearch -exact $scan_enable_nets [$iterm getNet]] < 0} {
        lappend scan_enable_nets [$iterm getNet]
    }
}
# a place in a chain is taken only if the shift paths into the register and out of it to its successor hold
# this margin at the fast corner on placement estimates, which read within a few ps of the extraction here
set scan_hold_margin 0.10
set scan_skew_limit 0.10
set scan_candidates 40
estimate_parasitics -placement

proc scan_hold {pins} {
    global modes
    set worst inf
    foreach mode $modes {
        set path [lindex [find_timing_paths -scenes ${mode}_fast -path_delay min -to $pins -sort_by_slack] 0]
        if {$path ne ""} {
            set worst [expr {min($worst, [$path slack] * 1e9)}]
        }
    }
    return $worst
}

set registers [lmap cell $eco_registers {dict get $spare_of [lindex $cell 0]}]
foreach inst $registers {
    set lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    lassign [$inst getLocation] x y
    set candidates {}
    dict for {chain members} $chains {
        if {[llength $members] + 1 > 1.1 * $shortest} continue
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            lassign [lindex $members $index] edge clock name
            lassign [lindex $members [expr {$index + 1}]] next_edge next_clock
            if {$edge ne "rise" || $next_edge ne "rise" || $clock ne "u_pad_clk" || $next_clock ne "u_pad_clk"} continue
            lappend candidates [list [distance $x $y {*}[[$block findInst $name] getLocation]] $chain $index]
        }
    }
    # a successor clocked later than the new register by more than its clock-to-output is passed over untried
    set latency [pin_latency [get_pins [$inst getName]/CLK]]
    set candidates [lmap candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost chain index
        set next [lindex [dict get $chains $chain] [expr {$index + 1}] 2]
        if {[pin_latency [get_pins [string map {\\ {}} $next]/CLK]] - $latency > $scan_skew_limit} continue
        set candidate
    }]
    set placed 0
    set tie_net [[$inst findITerm SCD] getNet]
    rewire [$inst findITerm SCE] [nearest_net $scan_enable_nets $inst $max_loads]
    foreach candidate [lrange $candidates 0 [expr {$scan_candidates - 1}]] {
        lassign $candidate cost chain index
        set members [dict get $chains $chain]
        set previous [$block findInst [lindex $members $index 2]]
        set next [$block findInst [lindex $members [expr {$index + 1}] 2]]
        set scan_net [[$next findITerm SCD] getNet]
        rewire [$inst findITerm SCD] $scan_net
        rewire [$next findITerm SCD] [[$inst findITerm Q] getNet]
        estimate_parasitics -placement
        set slack [scan_hold [list [get_pins [$inst getName]/SCD] [get_pins [$next getName]/SCD]]]
        puts [format "scan chain %d: %s between %s and %s, %.1f um, shift hold %.3f ns" $chain [$inst getName] \
            [$previous getName] [$next getName] [expr {$cost / double([$block getDefUnits])}] $slack]
        if {$slack >= $scan_hold_margin} {
            set placed 1
            break
        }
        rewire [$next findITerm SCD] $scan_net
        rewire [$inst findITerm SCD] $tie_net
    }
    if {!$placed} {
        error "no place in a chain among the $scan_candidates nearest keeps the shift hold margin for [$inst getName]"
    }
    dict set chains $chain [linsert $members [expr {$index + 1}] [list rise u_pad_clk [$inst getName]]]
    puts "scan chain $chain: [$inst getName] after [$previous getName], before [$next getName]"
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

# no cell may have moved, changed or gone, and none may be new
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "cell $name was added"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]} {
        error "cell $name changed"
    }
    dict unset start_cells $name
}
if {[dict size $start_cells]} {
    error "cells removed: [dict keys $start_cells]"
}

# the wires of every net whose pins changed go, and those nets alone are routed again
set touched {}
dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $name ni $kept_wires} {
        odb::dbWire_destroy $wire
    }
    lappend touched $name
}
puts "nets routed again: [llength $touched]"
global_route -end_incremental -congestion_report_file $reports/eco_metal_congestion.rpt
lassign [split $global_route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_metal_drc.rpt -droute_end_iter $route_iterations -verbose 1

if {[check_antennas -report_file $reports/eco_metal_antennas.rpt] != 0} {
    error "antenna violations after the incremental route"
}
global_connect
check_placement -verbose
write_db $::env(RESULT)

# timing of the paths through the used spares and the touched nets, on the router's own extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco_metal.spef
read_spef $reports/eco_metal.spef
set pins [concat {*}[lmap inst $used {get_pins -of_objects [get_cells [$inst getName]]}]]
foreach name $touched {
    lappend pins {*}[get_pins -quiet -of_objects [get_nets $name]]
}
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
            puts [format "%-12s %s slack through the touched pins %7.3f at %s" $scene $check $slack [get_full_name [$path pin]]]
            lappend worst $slack
            report_checks -scenes $scene -path_delay $delay -through $pins -group_path_count 20 \
                -fields {slew cap fanout} -digits 3 > $reports/eco_metal_touched_${check}_$scene.rpt
        }
    }
}

# what the ECO changed, for the run record and the plan
set file [open $reports/eco_metal_changes.txt w]
puts $file "spare cells used: [llength $used] in clusters [lsort -unique [dict values $choice]]"
puts $file "nets routed again: [llength $touched]"
puts $file [format "worst slack through the touched pins: %.3f ns" [tcl::mathfunc::min {*}$worst]]
foreach cell $cells {
    set name [lindex $cell 0]
    set inst [dict get $spare_of $name]
    lassign [$inst getLocation] x y
    set reaches {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [lsearch -exact $used $other_inst] >= 0} continue
            lappend reaches [distance $x $y {*}[$other_inst getLocation]]
        }
    }
    set reach [expr {[llength $reaches] ? [tcl::mathfunc::min {*}$reaches] / double([$block getDefUnits]) : 0.0}]
    set far [expr {[llength $reaches] ? [tcl::mathfunc::max {*}$reaches] / double([$block getDefUnits]) : 0.0}]
    puts $file [format "used %s %s cluster %s at %.2f %.2f for %s, %.1f um to the nearest and %.1f um to the farthest cell it joins" \
        [$inst getName] [[$inst getMaster] getName] [dict get $choice $name] [expr {$x / double([$block getDefUnits])}] \
        [expr {$y / double([$block getDefUnits])}] $name $reach $far]
}
foreach name [lsort $touched] {
    puts $file "net $name"
}
close $file

report_stage_timing eco_metal $modes $reports
