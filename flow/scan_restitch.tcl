set block [ord::get_db_block]

# the register whose scan input a net reaches, through buffers that repair put in
proc scan_successor {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $inst
            }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return NULL
}

proc clock_leaf {inst} {
    return [[$inst findITerm CLK] getNet]
}

# the net above a leaf's buffer, or the leaf itself where no buffer drives it
proc clock_parent {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        return $net
    }
    return [[[$driver getInst] findITerm A] getNet]
}

proc group_center {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# items {key x y} from a start point, each next the nearest one left
proc nearest_order {items x y} {
    set ordered {}
    while {[llength $items]} {
        set best 0
        set best_distance inf
        for {set index 0} {$index < [llength $items]} {incr index} {
            lassign [lindex $items $index] key item_x item_y
            set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lassign [lindex $items $best] key x y
        lappend ordered $key
        set items [lreplace $items $best $best]
    }
    return $ordered
}

# registers of one clock and edge: groups under one parent buffer walked in lanes, their leaves and registers
# each taken nearest first, so that neighbours in the chain share their last clock buffer wherever they can
proc leaf_order {insts start_x start_y} {
    set leaves [dict create]
    foreach inst $insts {
        dict lappend leaves [clock_leaf $inst] $inst
    }
    set parents [dict create]
    dict for {leaf members} $leaves {
        dict lappend parents [clock_parent $leaf] $leaf
    }
    set records {}
    dict for {parent members} $parents {
        set registers [concat {*}[lmap leaf $members {dict get $leaves $leaf}]]
        lappend records [list $parent {*}[group_center $registers]]
    }
    set ordered {}
    set x $start_x
    set y $start_y
    foreach record [walk $records] {
        set leaf_items {}
        foreach leaf [dict get $parents [lindex $record 0]] {
            lappend leaf_items [list $leaf {*}[group_center [dict get $leaves $leaf]]]
        }
        foreach leaf [nearest_order $leaf_items $x $y] {
            set register_items [lmap inst [dict get $leaves $leaf] {concat $inst [center $inst]}]
            foreach inst [nearest_order $register_items $x $y] {
                lappend ordered $inst
                lassign [center $inst] x y
            }
        }
    }
    return $ordered
}

proc chain_length {chain} {
    set length 0
    foreach first [lrange $chain 0 end-1] second [lrange $chain 1 end] {
        lassign [center $first] x1 y1
        lassign [center $second] x2 y2
        set length [expr {$length + abs($x1 - $x2) + abs($y1 - $y2)}]
    }
    return [expr {$length / double([[ord::get_db_block] getDefUnits]) / 1000.0}]
}

proc shared_leaves {chain} {
    set leaves 0
    set parents 0
    foreach first [lrange $chain 0 end-1] second [lrange $chain 1 end] {
        if {[clock_leaf $first] eq [clock_leaf $second]} {
            incr leaves
        } elseif {[clock_parent [clock_leaf $first]] eq [clock_parent [clock_leaf $second]]} {
            incr parents
        }
    }
    return [list $leaves $parents]
}

# the chains as placement stitched them
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members {}
    set inst [scan_successor [[[pad_instance "scan_in\[$chain\]"] findITerm p2c] getNet]]
    while {$inst ne "NULL"} {
        lappend members $inst
        set inst [scan_successor [[$inst findITerm Q] getNet]]
    }
    lappend chains $members
}

# each run of one clock and edge is ordered again, and the chain keeps its last register, which stays static
set order_file [open $::env(SCAN_CHAINS) w]
set removed 0
set chain 0
foreach members $chains {
    lassign [shared_leaves $members] leaves_before parents_before
    set last [lindex $members end]
    set runs {}
    set run {}
    set run_key ""
    foreach inst [lrange $members 0 end-1] {
        set key [clock_root $inst]
        if {$key ne $run_key && [llength $run]} {
            lappend runs $run
            set run {}
        }
        set run_key $key
        lappend run $inst
    }
    lappend runs $run
    lassign [center [pad_instance "scan_in\[$chain\]"]] x y
    set ordered {}
    foreach run $runs {
        lappend ordered {*}[leaf_order $run $x $y]
        lassign [center [lindex $ordered end]] x y
    }
    lappend ordered $last
    if {[llength $ordered] != [llength $members]} {
        error "chain $chain: [llength $ordered] registers after ordering, [llength $members] before"
    }

    set previous [[[pad_instance "scan_in\[$chain\]"] findITerm p2c] getNet]
    set position 0
    foreach inst $ordered {
        set iterm [$inst findITerm SCD]
        set old_net [$iterm getNet]
        if {$old_net ne $previous} {
            $iterm disconnect
            $iterm connect $previous
        }
        set previous [[$inst findITerm Q] getNet]
        lassign [clock_root $inst] root inverted
        puts $order_file "$chain $position [expr {$inverted ? "fall" : "rise"}] $root [$inst getName]"
        incr position
    }
    lassign [shared_leaves $ordered] leaves parents
    puts [format "scan chain %d: %d registers, neighbours on one leaf %d before and %d after, under one parent\
        buffer %d before and %d after, %.1f mm between neighbours before and %.1f mm after" $chain [llength $ordered] \
        $leaves_before $leaves $parents_before $parents [chain_length $members] [chain_length $ordered]]
    incr chain
}
close $order_file

# buffers that drove only scan inputs are left without loads
set dangling 1
while {$dangling} {
    set dangling 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set dangling 1
    }
}
puts "buffers left without loads and removed: $removed"
