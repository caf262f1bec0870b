# decap cells in the free sites of every row_step-th row inside a box of die coordinates, widest first, each
# master given with its Activ in um2; macros count with their halo
proc place_decaps {box masters halo row_step} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $dbu)}}] box_x1 box_y1 box_x2 box_y2
    lassign [lmap value $halo {expr {round($value * $dbu)}}] halo_x halo_y

    set cells {}
    foreach {name activ} $masters {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "no decap master $name"
        }
        lappend cells [list $master $activ [$master getWidth]]
    }
    set cells [lsort -integer -decreasing -index 2 $cells]

    # rows wholly inside the box
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $box_y1 || [$row_box yMax] > $box_y2} continue
        if {[$row_box xMax] <= $box_x1 || [$row_box xMin] >= $box_x2} continue
        dict lappend rows [$row_box yMin] $row
    }
    if {![dict size $rows]} {
        error "no row lies inside the box $box"
    }
    set row_height [[[lindex [dict values $rows] 0 0] getSite] getHeight]
    set base_y [tcl::mathfunc::min {*}[dict keys $rows]]

    # placed cells, blockages and macro halos, sorted into the rows they touch
    set taken [dict create]
    set shapes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set inst_box [$inst getBBox]
        set x1 [$inst_box xMin]
        set y1 [$inst_box yMin]
        set x2 [$inst_box xMax]
        set y2 [$inst_box yMax]
        if {[$inst isBlock]} {
            set own_halo [$inst getHalo]
            if {$own_halo ne "NULL"} {
                set x1 [expr {$x1 - [$own_halo xMin]}]
                set y1 [expr {$y1 - [$own_halo yMin]}]
                set x2 [expr {$x2 + [$own_halo xMax]}]
                set y2 [expr {$y2 + [$own_halo yMax]}]
            } else {
                set x1 [expr {$x1 - $halo_x}]
                set y1 [expr {$y1 - $halo_y}]
                set x2 [expr {$x2 + $halo_x}]
                set y2 [expr {$y2 + $halo_y}]
            }
        }
        lappend shapes [list $x1 $y1 $x2 $y2]
    }
    foreach blockage [$block getBlockages] {
        set blockage_box [$blockage getBBox]
        lappend shapes [list [$blockage_box xMin] [$blockage_box yMin] [$blockage_box xMax] [$blockage_box yMax]]
    }
    foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        if {$x2 <= $box_x1 || $x1 >= $box_x2 || $y2 <= $box_y1 || $y1 >= $box_y2} continue
        set first [expr {max(0, ($y1 - $base_y) / $row_height)}]
        set last [expr {($y2 - $base_y - 1) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend taken [expr {$base_y + $index * $row_height}] [list $x1 $x2]
        }
    }

    # a decap never crosses a region edge, and one inside an exclusive region joins it
    set region_boxes {}
    foreach region [$block getRegions] {
        foreach boundary [$region getBoundaries] {
            lappend region_boxes [list $region [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
        }
    }

    set placed [dict create]
    set serial 0
    dict for {row_y row_list} $rows {
        if {(($row_y - $base_y) / $row_height) % $row_step} continue
        set row_spans {}
        if {[dict exists $taken $row_y]} {
            set row_spans [dict get $taken $row_y]
        }
        foreach row $row_list {
            lassign [$row getOrigin] origin_x origin_y
            set pitch [$row getSpacing]
            set orient [$row getOrient]
            set first_site [expr {max(0, ($box_x1 - $origin_x + $pitch - 1) / $pitch)}]
            set end_site [expr {min([$row getSiteCount], ($box_x2 - $origin_x) / $pitch)}]

            set used {}
            foreach span $row_spans {
                lassign $span x1 x2
                set start [expr {($x1 - $origin_x) / $pitch}]
                set end [expr {($x2 - $origin_x + $pitch - 1) / $pitch}]
                if {$end > $first_site && $start < $end_site} {
                    lappend used [list $start $end]
                }
            }
            foreach entry $region_boxes {
                lassign $entry region rx1 ry1 rx2 ry2
                if {$ry2 <= $origin_y || $ry1 >= $origin_y + $row_height} continue
                foreach edge [list $rx1 $rx2] {
                    set start [expr {($edge - $origin_x) / $pitch}]
                    set end [expr {($edge - $origin_x + $pitch - 1) / $pitch}]
                    if {$end >= $first_site && $start <= $end_site} {
                        lappend used [list $start $end]
                    }
                }
            }
            lappend used [list $end_site $end_site]

            set site $first_site
            foreach span [lsort -integer -index 0 $used] {
                lassign $span start end
                while {$site < $start} {
                    set fitted 0
                    foreach cell $cells {
                        lassign $cell master activ width
                        set sites [expr {$width / $pitch}]
                        if {$site + $sites > $start} continue
                        set x [expr {$origin_x + $site * $pitch}]
                        while {[$block findInst DECAP_$serial] ne "NULL"} {
                            incr serial
                        }
                        set inst [odb::dbInst_create $block $master DECAP_$serial]
                        $inst setOrient $orient
                        $inst setLocation $x $origin_y
                        $inst setPlacementStatus FIRM
                        foreach entry $region_boxes {
                            lassign $entry region rx1 ry1 rx2 ry2
                            if {$x >= $rx1 && $x + $width <= $rx2 && $origin_y >= $ry1 && $origin_y < $ry2} {
                                $region addInst $inst
                                break
                            }
                        }
                        dict incr placed [$master getName]
                        incr site $sites
                        set fitted 1
                        break
                    }
                    if {!$fitted} break
                }
                set site [expr {max($site, $end)}]
                if {$site >= $end_site} break
            }
        }
    }
    global_connect

    set total 0
    set activ_total 0.0
    foreach cell $cells {
        lassign $cell master activ width
        set count 0
        if {[dict exists $placed [$master getName]]} {
            set count [dict get $placed [$master getName]]
        }
        set activ_total [expr {$activ_total + $count * $activ}]
        incr total $count
        puts [format "decaps: %-16s %6d cells, Activ %9.1f um2" [$master getName] $count [expr {$count * $activ}]]
    }
    puts [format "decaps: %d cells, Activ %.1f um2 in box %s" $total $activ_total $box]
    return $total
}
