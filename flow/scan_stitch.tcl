set block [ord::get_db_block]
set scan_enable_net [[[pad_instance scan_en] findITerm p2c] getNet]

# registers by clock, the main clock being the one with the most
set flops {}
set roots {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match $spare_pattern [$inst getName]]} continue
    lassign [clock_root $inst] root inverted
    lappend flops [list $inst {*}[center $inst] $root $inverted]
    dict incr roots $root
}
set main_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]
set total [llength $flops]
set chain_length [expr {int(ceil(double($total) / $scan_chain_count))}]

# each other clock's registers form one run at the head of the chain whose stripe holds their centre, so that
# the shift paths between clocks join only the main clock to another
set stripe_edges {}
set by_x [lsort -integer -index 1 $flops]
for {set chain 1} {$chain < $scan_chain_count} {incr chain} {
    lappend stripe_edges [lindex $by_x [expr {$chain * $total / $scan_chain_count}] 1]
}
set heads [lrepeat $scan_chain_count {}]
foreach root [lsort [dict keys $roots]] {
    if {$root eq $main_root} continue
    set members [lsearch -all -inline -index 3 -exact $flops $root]
    set sum 0
    foreach flop $members {
        incr sum [lindex $flop 1]
    }
    set wanted 0
    foreach edge $stripe_edges {
        if {$sum / [llength $members] >= $edge} {
            incr wanted
        }
    }
    set free {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        if {[lindex $heads $chain] eq {}} {
            lappend free [list [expr {abs($chain - $wanted)}] $chain]
        }
    }
    set chain [expr {[llength $free] ? [lindex [lsort -integer -index 0 $free] 0 1] : $wanted}]
    lset heads $chain [concat [lindex $heads $chain] {*}[by_edge [walk $members]]]
}

# the main clock's registers fill the chains to equal length, in stripes from west to east, so that each
# chain starts and ends at the south edge by the scan pads
set static {}
foreach inst [static_after_reset] {
    dict set static $inst 1
}
set main_flops [lsort -integer -index 1 [lsearch -all -inline -index 3 -exact $flops $main_root]]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set count [expr {$chain == $scan_chain_count - 1 ? [llength $main_flops] - $first : $chain_length - [llength [lindex $heads $chain]]}]
    set stripe [lrange $main_flops $first [expr {$first + $count - 1}]]
    incr first $count

    # falling-edge registers lead the chain. It ends on the main clock's rising-edge register nearest the walk's
    # end that stays at its reset value when idle and is no synchronizer's first stage, so that scan_out is
    # known and quiet in functional mode.
    lassign [by_edge [walk $stripe]] falling rising
    set ordered [concat $falling [lindex $heads $chain] $rising]
    lassign [center [lindex $ordered end]] end_x end_y
    set best -1
    set best_distance inf
    for {set index 0} {$index < [llength $ordered]} {incr index} {
        set inst [lindex $ordered $index]
        if {![dict exists $static $inst] || [clock_root $inst] ne [list $main_root 0]} continue
        if {[string match $synchronizer_first_stage [$inst getName]]} continue
        lassign [center $inst] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "chain $chain has no register that stays at its reset value"
    }
    set ordered [concat [lreplace $ordered $best $best] [list [lindex $ordered $best]]]
    lappend chains $ordered
}

# rewire
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

set order_file [open $::env(SCAN_CHAINS) w]
set chain 0
foreach ordered $chains {
    set previous [output_net [pad_instance "scan_in\[$chain\]"] p2c]
    set position 0
    foreach inst $ordered {
        foreach pin {SCD SCE} {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable_net
        set previous [output_net $inst Q]
        lassign [clock_root $inst] root inverted
        puts $order_file "$chain $position [expr {$inverted ? "fall" : "rise"}] $root [$inst getName]"
        incr position
    }
    set hold_input [[$block findInst [format $scan_hold_gate $chain]] findITerm B]
    set tie [$hold_input getNet]
    $hold_input disconnect
    $hold_input connect $previous
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
    }
    puts "scan chain $chain: [llength $ordered] registers"
    incr chain
}
close $order_file
