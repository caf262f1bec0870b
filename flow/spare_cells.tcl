set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site_step [microns $site_width]
set row_step [microns $row_height]

# row spans by row outside blockages, where logic can stand, and free spans clear of the macros as well, where
# spare clusters can
set clearance [microns $spare_macro_clearance]
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set obstacles $blockages
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

proc cut_spans {spans x1 x2} {
    set result {}
    foreach span $spans {
        lassign $span a b
        if {$x2 <= $a || $x1 >= $b} {
            lappend result $span
            continue
        }
        if {$x1 > $a} {
            lappend result [list $a $x1]
        }
        if {$x2 < $b} {
            lappend result [list $x2 $b]
        }
    }
    return $result
}

proc row_spans {row obstacles} {
    global row_step
    set box [$row getBBox]
    set y [$box yMin]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
        lassign $obstacle x1 y1 x2 y2
        if {$y1 < $y + $row_step && $y2 > $y} {
            set spans [cut_spans $spans $x1 $x2]
        }
    }
    return $spans
}

set free {}
set placeable {}
set orients {}
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    dict lappend free $y {*}[row_spans $row $obstacles]
    dict lappend placeable $y {*}[row_spans $row $blockages]
    dict set orients $y [$row getOrient]
}
set row_ys [lsort -integer [dict keys $free]]

# the cells of one cluster in two rows of about equal width, widest first
set members {}
foreach {master count} $spare_mix {
    if {[$db findMaster $master] eq "NULL"} {
        error "spare cell $master is not in the library"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list $master $index [[$db findMaster $master] getWidth]]
    }
}
set input_count 0
foreach member $members {
    foreach mterm [[$db findMaster [lindex $member 0]] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            incr input_count
        }
    }
}
lassign [split $spare_tie /] tie_master tie_pin
set tie_count [expr {int(ceil($input_count / double($spare_tie_fanout)))}]
for {set index 0} {$index < $tie_count} {incr index} {
    lappend members [list $tie_master $index [[$db findMaster $tie_master] getWidth]]
}
lappend members [list $spare_tie_high 0 [[$db findMaster $spare_tie_high] getWidth]]
incr tie_count
set shelves [lrepeat $spare_rows {}]
set widths [lrepeat $spare_rows 0]
foreach member [lsort -integer -decreasing -index 2 $members] {
    set shelf [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset shelves $shelf [concat [lindex $shelves $shelf] [list $member]]
    lset widths $shelf [expr {[lindex $widths $shelf] + [lindex $member 2]}]
}
set cluster_width [tcl::mathfunc::max {*}$widths]
puts [format "spare cluster: %d cells and %d tie cells for %d inputs and one more, %.2f um wide in %d rows" \
    [expr {[llength $members] - $tie_count}] $tie_count $input_count [expr {$cluster_width / double([$block getDefUnits])}] \
    $spare_rows]

# the legal place nearest a point for a block of rows on top of each other with the width free in each
proc cluster_site {x y width search rows} {
    global free row_ys row_step site_step core
    set best {}
    set best_cost inf
    foreach row_y $row_ys {
        set centre_y [expr {$row_y + $rows * $row_step / 2}]
        if {abs($centre_y - $y) > $search} continue
        set spans [dict get $free $row_y]
        for {set index 1} {$index < $rows && [llength $spans]} {incr index} {
            set above [expr {$row_y + $index * $row_step}]
            if {![dict exists $free $above]} {
                set spans {}
                break
            }
            set common {}
            foreach lower $spans {
                foreach upper [dict get $free $above] {
                    set a [expr {max([lindex $lower 0], [lindex $upper 0])}]
                    set b [expr {min([lindex $lower 1], [lindex $upper 1])}]
                    if {$b > $a} {
                        lappend common [list $a $b]
                    }
                }
            }
            set spans $common
        }
        foreach span $spans {
            lassign $span a b
            if {$b - $a < $width} continue
            set left [expr {$x - $width / 2}]
            set left [expr {min(max($left, $a), $b - $width)}]
            set left [expr {[$core xMin] + (($left - [$core xMin] + $site_step - 1) / $site_step) * $site_step}]
            if {$left + $width > $b} {
                set left [expr {$left - $site_step}]
            }
            if {$left < $a} continue
            set cost [expr {abs($left + $width / 2 - $x) + abs($centre_y - $y)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $left $row_y $cost]
            }
        }
    }
    return $best
}

proc occupy {left row_y width rows} {
    global free row_step
    for {set index 0} {$index < $rows} {incr index} {
        set y [expr {$row_y + $index * $row_step}]
        dict set free $y [cut_spans [dict get $free $y] $left [expr {$left + $width}]]
    }
}

set regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend regions [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc place_fixed {inst x y} {
    global orients regions
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach entry $regions {
        lassign $entry region x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            $region addInst $inst
            break
        }
    }
}

# the revision's tie cells in pairs, each bit's high and low cell side by side, at the centre of the registers
# unit's region
set revision {}
foreach inst [$block getInsts] {
    if {[regexp $revision_pattern [string map {\\ {}} [$inst getName]] -> bit level]} {
        dict set revision $bit $level $inst
    }
}
if {[dict size $revision] != 8 || [llength [concat {*}[dict values $revision]]] != 32} {
    error "expected 8 revision bits with a high and a low tie cell each, found [dict size $revision] bits"
}
set pair_width [expr {[[[dict get $revision 0 high] getMaster] getWidth] + [[[dict get $revision 0 low] getMaster] getWidth]}]
set region_box [lindex [[$block findRegion $revision_region] getBoundaries] 0]
set site [cluster_site [expr {([$region_box xMin] + [$region_box xMax]) / 2}] \
    [expr {([$region_box yMin] + [$region_box yMax]) / 2}] [expr {4 * $pair_width}] [microns 100] 2]
if {$site eq {}} {
    error "no room for the revision cells in region $revision_region"
}
lassign $site left row_y
occupy $left $row_y [expr {4 * $pair_width}] 2
foreach bit [lsort -integer [dict keys $revision]] {
    set x [expr {$left + ($bit % 4) * $pair_width}]
    set y [expr {$row_y + ($bit / 4) * $row_step}]
    foreach level {high low} {
        set inst [dict get $revision $bit $level]
        place_fixed $inst $x $y
        $inst setDoNotTouch 1
        set net [[lindex [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0] getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
        }
        incr x [[$inst getMaster] getWidth]
    }
}
puts [format "revision cells: 8 pairs at (%.2f, %.2f) um" [expr {$left / double([$block getDefUnits])}] \
    [expr {$row_y / double([$block getDefUnits])}]]

# lattice points at the reach less the cluster's extent, on a checkerboard, whose diamonds tile the core
set reach [microns $spare_reach]
set extent [expr {$cluster_width / 2 + $spare_rows * $row_step / 2}]
set step [expr {$reach - $extent - [microns $spare_snap]}]
set sites {}
for {set i 0} {[$core xMin] + $i * $step <= [$core xMax] + $step / 2} {incr i} {
    for {set j 0} {[$core yMin] + $j * $step <= [$core yMax] + $step / 2} {incr j} {
        if {($i + $j) % 2} continue
        set x [expr {min([$core xMin] + $i * $step, [$core xMax])}]
        set y [expr {min([$core yMin] + $j * $step, [$core yMax])}]
        set site [cluster_site $x $y $cluster_width [microns $spare_snap] $spare_rows]
        if {$site eq {}} continue
        lassign $site left row_y
        occupy $left $row_y $cluster_width $spare_rows
        lappend sites [list $left $row_y]
    }
}
set lattice_count [llength $sites]

# every point of the rows within reach of a whole cluster; where one is not, a cluster goes beside it
proc uncovered {samples sites} {
    global reach extent cluster_width row_step spare_rows sample_error
    set result {}
    foreach sample $samples {
        lassign $sample x y
        set covered 0
        foreach site $sites {
            lassign $site left row_y
            set distance [expr {abs($left + $cluster_width / 2 - $x) + abs($row_y + $spare_rows * $row_step / 2 - $y)}]
            if {$distance + $extent + $sample_error <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend result $sample
        }
    }
    return $result
}

# every row is sampled from end to end, so a logic cell stands at most half a sample step from a sample
set sample_step [microns $spare_sample_step]
set sample_error [expr {$sample_step / 2}]
set samples {}
foreach row_y $row_ys {
    foreach span [dict get $placeable $row_y] {
        lassign $span a b
        if {$b - $a < $site_step} continue
        for {set x $a} {$x < $b} {incr x $sample_step} {
            lappend samples [list $x [expr {$row_y + $row_step / 2}]]
        }
        lappend samples [list $b [expr {$row_y + $row_step / 2}]]
    }
}
set missing [uncovered $samples $sites]
set added 0
while {[llength $missing]} {
    lassign [lindex $missing 0] x y
    set site [cluster_site $x $y $cluster_width $reach $spare_rows]
    if {$site eq {}} {
        error [format "no room for a spare cluster within reach of (%.1f, %.1f) um" \
            [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]]
    }
    lassign $site left row_y
    occupy $left $row_y $cluster_width $spare_rows
    lappend sites [list $left $row_y]
    incr added
    set missing [uncovered $missing [list [list $left $row_y]]]
}
puts "spare clusters: $lattice_count on the lattice of [format %.1f [expr {$step / double([$block getDefUnits])}]] um, $added added for rows out of reach"

# the cells, fixed, with every input on the cluster's own tie cells
set cluster 0
set spare_list [open [file join $reports spare_cells.txt] w]
set def_orients {R0 N MX FS MY FN R180 S}
foreach site [lsort -integer -index 0 [lsort -integer -index 1 $sites]] {
    lassign $site left row_y
    set ties {}
    set inputs {}
    for {set shelf 0} {$shelf < $spare_rows} {incr shelf} {
        set y [expr {$row_y + $shelf * $row_step}]
        set x $left
        foreach member [lindex $shelves $shelf] {
            lassign $member master index width
            set kind [string map {sg13g2_ {}} $master]
            set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${cluster}_${kind}_$index"]
            place_fixed $inst $x $y
            puts $spare_list "[$inst getName] $master $x $y [dict get $def_orients [$inst getOrient]] $cluster"
            if {$master eq $tie_master} {
                lappend ties $inst
            } elseif {$master eq $spare_tie_high} {
                $inst setDoNotTouch 1
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend inputs $iterm
                    }
                }
            }
            incr x $width
        }
    }
    set index 0
    foreach tie $ties {
        set net [odb::dbNet_create $block "spare_${cluster}_tie_$index"]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr index
    }
    foreach inst [concat $ties [lmap iterm $inputs {$iterm getInst}]] {
        if {[[$inst getMaster] getName] ne $spare_register} {
            $inst setDoNotTouch 1
        }
    }
    incr cluster
}
close $spare_list
puts "spare cells: [expr {$cluster * ([llength $members] - $tie_count)}] in $cluster clusters, with [expr {$cluster * $tie_count}] tie cells"
