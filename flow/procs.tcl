proc pad_instance {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        foreach iterm [[$port getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match PAD* [[$inst getMaster] getType]]} {
                return $inst
            }
        }
        error "port $name reaches no pad"
    }
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL"} {
        error "no pad for $name"
    }
    return $inst
}

proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# whether the reset pin is driven by logic, through buffers and inverters, rather than by a tie cell
proc has_reset {inst} {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL"} {
        return 0
    }
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 1
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 0
        }
        if {![string match sg13g2_inv_* $master] && ![string match sg13g2_buf_* $master]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# registers that stay at their reset value in functional mode while the chip idles after reset. Every register
# resets to 0, so the set starts with all that have a reset, outputs at 0, and loses each register whose data
# input can then be other than 0, evaluated in three values from the cells' Liberty functions. Registers
# without a reset, macro outputs and inputs not in idle_inputs are unknown.
proc static_after_reset {} {
    set block [ord::get_db_block]
    set ::cell_functions {}
    set ::net_values {}
    set ::static_registers {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [has_reset $inst]} {
            dict set ::static_registers $inst 1
        }
    }

    # registers whose data input is not 0 leave the set, and their outputs go unknown
    set pending {}
    dict for {inst _} $::static_registers {
        if {[net_value [[$inst findITerm D] getNet]] ne "0"} {
            lappend pending $inst
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        if {![dict exists $::static_registers $inst]} continue
        dict unset ::static_registers $inst
        set changed [list [[$inst findITerm Q] getNet]]
        dict set ::net_values [lindex $changed 0] X
        while {[llength $changed]} {
            set changed [lassign $changed net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[$load findITerm SCD] ne "NULL"} {
                    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $::static_registers $load]} {
                        lappend pending $load
                    }
                    continue
                }
                foreach output [$load getITerms] {
                    if {![$output isOutputSignal]} continue
                    set output_net [$output getNet]
                    if {$output_net eq "NULL" || ![dict exists $::net_values $output_net]} continue
                    if {[dict get $::net_values $output_net] eq "X"} continue
                    if {[pin_value $load [[$output getMTerm] getName]] eq "X"} {
                        dict set ::net_values $output_net X
                        lappend changed $output_net
                    }
                }
            }
        }
    }
    return [dict keys $::static_registers]
}

proc net_value {net} {
    if {$net eq "NULL"} {
        return X
    }
    if {[dict exists $::net_values $net]} {
        return [dict get $::net_values $net]
    }
    dict set ::net_values $net X
    set value X
    foreach port [$net getBTerms] {
        if {[dict exists $::idle_inputs [$port getName]]} {
            set value [dict get $::idle_inputs [$port getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[$driver findITerm SCD] ne "NULL"} {
            set value [expr {[dict exists $::static_registers $driver] ? 0 : "X"}]
            break
        }
        if {[[$driver getMaster] isBlock]} break
        set pin [[$iterm getMTerm] getName]
        if {[cell_function [[$driver getMaster] getName] $pin] ne ""} {
            set value [pin_value $driver $pin]
            break
        }
    }
    dict set ::net_values $net $value
    return $value
}

# the Liberty function of an output as a Tcl expression and the inputs that it names
proc cell_function {master pin} {
    if {![dict exists $::cell_functions $master/$pin]} {
        set function ""
        set names {}
        set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
        if {$lib_pin ne "" && [get_property $lib_pin direction] in {output tristate}} {
            set function [$lib_pin function]
        }
        if {$function ne ""} {
            set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
            set function [string map {* && + ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)}]]
        }
        dict set ::cell_functions $master/$pin [list $function $names]
    }
    return [lindex [dict get $::cell_functions $master/$pin] 0]
}

# three-valued output of a cell: every way of setting its unknown inputs must give the same value
proc pin_value {inst pin} {
    set master [[$inst getMaster] getName]
    set function [cell_function $master $pin]
    if {$function eq ""} {
        return X
    }
    set unknown {}
    foreach name [lindex [dict get $::cell_functions $master/$pin] 1] {
        set v($name) [net_value [[$inst findITerm $name] getNet]]
        if {$v($name) eq "X"} {
            lappend unknown $name
        }
    }
    set results {}
    for {set combination 0} {$combination < (1 << [llength $unknown])} {incr combination} {
        set bit 0
        foreach name $unknown {
            set v($name) [expr {($combination >> $bit) & 1}]
            incr bit
        }
        dict set results [expr $function] 1
        if {[dict size $results] > 1} {
            return X
        }
    }
    return [expr {[dict keys $results] ? 1 : 0}]
}

# each SDC file is a mode named after it, timed at the slow and the fast corner; the scenes are MODE_slow and
# MODE_fast, and the first file's slow scene is the scene of later commands
proc read_timing_scenes {sdc_files} {
    foreach file $::fast_liberty {
        read_liberty $file
    }
    set modes {}
    foreach file $sdc_files {
        set mode [file rootname [file tail $file]]
        read_sdc -mode $mode $file
        lappend modes $mode
    }
    foreach mode $modes {
        define_scene ${mode}_slow -mode $mode -liberty $::slow_liberty
        define_scene ${mode}_fast -mode $mode -liberty $::fast_liberty
    }
    set_mode [lindex $modes 0]
    return $modes
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# nets of the clock path above a pin, nearest first, as far as buffers and inverters reach
proc clock_ancestors {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $nets
}

proc net_arrival {net} {
    set driver [net_driver $net]
    return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

# moves a clock pin onto the net above it, among the tree's nets with room for one more load, whose arrival
# is nearest the target, or with no_later the latest at or before the target and else the earliest; returns
# the change in ns. The net of the clock pad is left out, as its wire is long.
proc retap_clock_pin {iterm target {no_later 0}} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set before [get_property [get_pins $name] arrival_max_rise]
    set candidates {}
    foreach net [lrange [clock_ancestors $iterm] 1 end] {
        if {[llength [$net getITerms]] >= $::clock_cluster_size} continue
        if {![regexp {^sg13g2_(buf|inv)_} [[[[net_driver $net] getInst] getMaster] getName]]} continue
        lappend candidates [list $net [net_arrival $net]]
    }
    set best [$iterm getNet]
    if {$no_later} {
        set early [lmap candidate $candidates {if {[lindex $candidate 1] <= $target} {set candidate} else continue}]
        if {[llength $early]} {
            set best [lindex [lsort -real -index 1 -decreasing $early] 0 0]
        } elseif {[llength $candidates]} {
            set earliest [lindex [lsort -real -index 1 $candidates] 0]
            if {[lindex $earliest 1] < [net_arrival $best]} {
                set best [lindex $earliest 0]
            }
        }
    } else {
        foreach candidate $candidates {
            if {abs([lindex $candidate 1] - $target) < abs([net_arrival $best] - $target)} {
                set best [lindex $candidate 0]
            }
        }
    }
    if {$best ne [$iterm getNet]} {
        $iterm disconnect
        $iterm connect $best
        estimate_parasitics -placement
    }
    return [expr {[get_property [get_pins $name] arrival_max_rise] - $before}]
}

# clock latency at a register pin, from the clock edge at time zero whichever edge the register takes
proc pin_latency {pin} {
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc median_latency {pins} {
    set latencies [lsort -real [lmap pin $pins {pin_latency $pin}]]
    return [lindex $latencies [expr {[llength $latencies] / 2}]]
}

# clock buffers join no region, and the rows beside the SRAM columns belong to the bank regions, so the
# tree builder leaves the leaves of bank registers far off: a clock buffer whose loads all lie in one region
# joins it
proc adopt_clock_buffers {} {
    set adopted 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getRegion] ne "NULL" || [$inst isFixed]} continue
        set output [lindex [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
        if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        set regions {}
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set region [[$iterm getInst] getRegion]
            lappend regions [expr {$region eq "NULL" ? "none" : [$region getName]}]
        }
        set regions [lsort -unique $regions]
        if {[llength $regions] == 1 && $regions ne "none"} {
            [[ord::get_db_block] findRegion $regions] addInst $inst
            incr adopted
        }
    }
    puts "clock buffers moved into their loads' regions: $adopted"
}

# the register ahead of a generated clock's source cell, through buffers, and the cell on its output that
# leads to the clock
proc clock_divider {clock} {
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set cell [[ord::get_db_block] findInst [file dirname $source]]
    foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set nets [clock_ancestors $iterm]
        set driver [net_driver [lindex $nets end]]
        if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] ne "NULL"} {
            return [list [$driver getInst] [expr {[llength $nets] > 1 ? [[net_driver [lindex $nets end-1]] getInst] : $cell}]]
        }
    }
    error "no divider register drives [$cell getName]"
}

# the divided clock's registers are aligned with those of its master by tapping the divider, the register
# ahead of the divided clock's source cell, higher up the master's tree
proc align_divided_clock {divided master max_lead} {
    lassign [clock_divider $divided] divider clock_load
    set master_latency [median_latency [all_registers -clock $master -clock_pins]]
    set offset [expr {[median_latency [all_registers -clock $divided -clock_pins]] - $master_latency}]
    set target [expr {[get_property [get_pins [$divider getName]/CLK] arrival_max_rise] - $offset}]

    # in test mode the divider is one more register of the scan clock, so it may lead the others only so far
    set target [expr {max($target, $master_latency - $max_lead)}]
    set change [retap_clock_pin [$divider findITerm CLK] $target]
    puts [format "%s: registers %.3f ns after those of %s, divider %s moved by %+.3f ns" \
        $divided $offset $master [$divider getName] $change]
}

# the divider's other loads, its scan successor among them, get a net of their own, which hold repair can
# pad, as it leaves clock nets alone
proc buffer_divider_loads {divided} {
    lassign [clock_divider $divided] divider clock_load
    set data_loads {}
    foreach iterm [[[$divider findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $clock_load} {
            lappend data_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    insert_buffer -buffer_cell $::clock_divider_buffer -load_pins $data_loads -buffer_name divider_data -net_name divider_data
}

# clock arrival at each SRAM against the earliest of its read-data registers, which must not come first
proc report_sram_clocks {file} {
    set out [open $file w]
    set late 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set bank [join [lrange [split $name .] 0 end-2] .]
        set macro_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
        set register_arrival inf
        foreach pin [get_pins $bank.read_data*/CLK] {
            set register_arrival [expr {min($register_arrival, [get_property $pin arrival_max_rise])}]
        }
        set lead [expr {$register_arrival - $macro_arrival}]
        puts $out [format "%-40s macro %.3f ns, read registers from %.3f ns, lead %+.3f ns" $bank $macro_arrival $register_arrival $lead]
        if {$lead < 0} {
            incr late
        }
    }
    close $out
    puts "SRAMs clocked after their read registers: $late"
    return $late
}

# takes out the buffers and inverter pairs below a net, so that repair can build the tree anew
proc remove_buffer_tree {root {through_inverters 1}} {
    set block [ord::get_db_block]
    set sinks {}
    set cells {}
    set pending [list $root 0]
    while {[llength $pending]} {
        set pending [lassign $pending net parity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend pending [[$inst findITerm X] getNet] $parity
                lappend cells $inst
            } elseif {$through_inverters && [string match sg13g2_inv_* $master]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {!$parity}]
                lappend cells $inst
            } elseif {$parity} {
                error "[$inst getName] takes [$root getName] inverted"
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach inst $cells {
        set output [lindex [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
        set net [$output getNet]
        odb::dbInst_destroy $inst
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $root
    }
    puts "[$root getName]: [llength $cells] buffers removed, [llength $sinks] loads"
}

# a balanced tree of buffers from a net to its loads: the loads are split by halves along the wider side of
# their spread into groups of at most max_fanout, each group gets a buffer at its centre, and so on up
# the rows' spans outside blockages and macros
proc free_row_spans {} {
    global free_spans
    if {[info exists free_spans]} {
        return $free_spans
    }
    set block [ord::get_db_block]
    set obstacles {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set free_spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spans [list [list [$box xMin] [$box xMax]]]
        foreach obstacle $obstacles {
            lassign $obstacle x1 y1 x2 y2
            if {$y1 >= [$box yMax] || $y2 <= [$box yMin]} continue
            set cut {}
            foreach span $spans {
                lassign $span a b
                if {$x2 <= $a || $x1 >= $b} {
                    lappend cut $span
                    continue
                }
                if {$x1 > $a} {
                    lappend cut [list $a $x1]
                }
                if {$x2 < $b} {
                    lappend cut [list $x2 $b]
                }
            }
            set spans $cut
        }
        foreach span $spans {
            lappend free_spans [list [$box yMin] [$box yMax] {*}$span]
        }
    }
    return $free_spans
}

# the nearest point to x y on a free row span
proc nearest_free_site {x y} {
    set best [list $x $y]
    set best_distance inf
    foreach span [free_row_spans] {
        lassign $span y1 y2 x1 x2
        if {$x2 - $x1 < [microns 20]} continue
        set site_x [expr {min(max($x, $x1 + [microns 5]), $x2 - [microns 5])}]
        set site_y [expr {($y1 + $y2) / 2}]
        set distance [expr {abs($site_x - $x) + abs($site_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $site_x $site_y]
        }
    }
    return $best
}

# the fenced region at a point, or NULL
proc region_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $region
            }
        }
    }
    return NULL
}

# a buffer of a tree at x y: inside the region of all its loads, or else on the nearest row, joining the
# region there if there is one
proc place_tree_buffer {inst x y regions} {
    if {[llength $regions] == 1 && $regions ne "NULL"} {
        $regions addInst $inst
    } else {
        lassign [nearest_free_site $x $y] x y
        set region [region_at $x $y]
        if {$region ne "NULL"} {
            $region addInst $inst
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# repeaters every reach along the way from x y to a load, each driving the next; returns the input to drive
proc repeat_to_load {iterm x y reach master name} {
    set block [ord::get_db_block]
    lassign [iterm_center $iterm] end_x end_y
    set count [expr {int((abs($end_x - $x) + abs($end_y - $y)) / $reach)}]
    set load $iterm
    for {set index $count} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / ($count + 1)}]
        set repeater [odb::dbInst_create $block $master ${name}_$index]
        place_tree_buffer $repeater [expr {round($x + $fraction * ($end_x - $x))}] \
            [expr {round($y + $fraction * ($end_y - $y))}] NULL
        set net [odb::dbNet_create $block ${name}_${index}_out]
        [$repeater findITerm X] connect $net
        $load disconnect
        $load connect $net
        set load [$repeater findITerm A]
    }
    return [list $load $count]
}

# the farthest load from the group's centre, in x plus y
proc group_reach {group} {
    set x 0
    set y 0
    foreach point $group {
        incr x [lindex $point 1]
        incr y [lindex $point 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set reach 0
    foreach point $group {
        set reach [expr {max($reach, abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y))}]
    }
    return [list $x $y $reach]
}

# a balanced tree from the loads up: each buffer takes at most max_fanout loads, or leaf_fanout at the leaves,
# none farther than the trunk's repeater spacing, and the leaves are formed within each region
proc build_buffer_tree {root master max_fanout {root_master ""} {leaf_fanout 0}} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $master]
    set strong_master [expr {$root_master eq "" ? $buffer_master : [[ord::get_db] findMaster $root_master]}]
    set reach [microns $::tree_trunk_spacing]
    if {!$leaf_fanout} {
        set leaf_fanout $max_fanout
    }
    set loads [lmap iterm [$root getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    set level 0
    set buffers 0
    set fanout $leaf_fanout
    while {[llength $loads] > $max_fanout || ($level == 0 && [llength $loads] > $fanout)} {
        set by_region {}
        foreach iterm $loads {
            set region [expr {$level == 0 ? [[$iterm getInst] getRegion] : "all"}]
            dict lappend by_region $region [concat $iterm [iterm_center $iterm]]
        }
        set pending {}
        dict for {region points} $by_region {
            lappend pending {*}[split_points $points [expr {int(ceil([llength $points] / double($fanout)))}]]
        }
        # a leaf takes no load beyond the repeater spacing; above the leaves a far load gets repeaters
        set groups {}
        while {[llength $pending]} {
            set pending [lassign $pending group]
            if {$level == 0 && [llength $group] > 1 && [lindex [group_reach $group] 2] > $reach} {
                lappend pending {*}[split_points $group 2]
            } else {
                lappend groups $group
            }
        }
        set next {}
        foreach group $groups {
            lassign [group_reach $group] x y spread
            set name [$root getName]_tree_${level}_$buffers
            # an instance and a net of one name make the parasitics' name map ambiguous, so the net is named apart.
            # A buffer whose loads reach farther than half the repeater spacing is of the root's size
            set inst [odb::dbInst_create $block [expr {$spread > $reach / 2 ? $strong_master : $buffer_master}] $name]
            set net [odb::dbNet_create $block ${name}_out]
            place_tree_buffer $inst $x $y [lsort -unique [lmap point $group {[[lindex $point 0] getInst] getRegion}]]
            [$inst findITerm X] connect $net
            set branch 0
            foreach point $group {
                lassign [repeat_to_load [lindex $point 0] $x $y $reach $strong_master ${name}_branch_$branch] input count
                $input disconnect
                $input connect $net
                incr buffers $count
                incr branch
            }
            lappend next [$inst findITerm A]
            incr buffers
        }
        set loads $next
        set fanout $max_fanout
        incr level
    }

    # a strong buffer beside the driver, with repeaters of its size along the trunk to the tree's top and on
    # every branch from there that reaches farther than their spacing, since repair strings dozens of small
    # buffers on a long wire into a tree's top and lost 3 ns of recovery on the detection reset that way
    set driver [net_driver $root]
    if {$root_master ne "" && $driver ne "NULL"} {
        set name [$root getName]_tree_root
        set inst [odb::dbInst_create $block $strong_master $name]
        set net [odb::dbNet_create $block ${name}_out]
        lassign [iterm_center $driver] start_x start_y
        place_tree_buffer $inst $start_x $start_y NULL
        [$inst findITerm X] connect $net
        incr buffers

        set end_x 0
        set end_y 0
        foreach iterm $loads {
            lassign [iterm_center $iterm] x y
            incr end_x $x
            incr end_y $y
        }
        set end_x [expr {$end_x / [llength $loads]}]
        set end_y [expr {$end_y / [llength $loads]}]
        set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
        set repeaters [expr {int($length / $reach)}]
        for {set index 1} {$index <= $repeaters} {incr index} {
            set fraction [expr {double($index) / ($repeaters + 1)}]
            set repeater [odb::dbInst_create $block $strong_master ${name}_trunk_$index]
            place_tree_buffer $repeater [expr {round($start_x + $fraction * ($end_x - $start_x))}] \
                [expr {round($start_y + $fraction * ($end_y - $start_y))}] NULL
            [$repeater findITerm A] connect $net
            set net [odb::dbNet_create $block ${name}_trunk_${index}_out]
            [$repeater findITerm X] connect $net
            incr buffers
        }
        set branch 0
        foreach iterm $loads {
            lassign [repeat_to_load $iterm $end_x $end_y $reach $strong_master ${name}_branch_$branch] input count
            $input disconnect
            $input connect $net
            incr buffers $count
            incr branch
        }
        set loads [list [$inst findITerm A]]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root
    }
    puts "[$root getName]: tree of $buffers buffers in $level levels"
}

proc iterm_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# points {item x y} in groups, split in halves along the wider side
proc split_points {points groups} {
    if {$groups <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set first_groups [expr {$groups / 2}]
    set count [expr {int(round([llength $points] * double($first_groups) / $groups))}]
    return [concat [split_points [lrange $sorted 0 [expr {$count - 1}]] $first_groups] \
        [split_points [lrange $sorted $count end] [expr {$groups - $first_groups}]]]
}

# levels, buffers and largest fanout of a buffer tree
proc report_buffer_tree {net} {
    set level 0
    set buffers 0
    set sinks 0
    set widest 0
    set nets [list $net]
    while {[llength $nets]} {
        incr level
        set next {}
        foreach net $nets {
            set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
            set widest [expr {max($widest, [llength $loads])}]
            foreach iterm $loads {
                set master [[[$iterm getInst] getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                    incr buffers
                    lappend next [[[$iterm getInst] findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
                } else {
                    incr sinks
                }
            }
        }
        set nets $next
    }
    puts "[$net getName] tree: $sinks sinks, $buffers buffers, $level levels, fanout at most $widest"
    return $widest
}

# worst slack and total negative slack of one scene, in ns
proc scene_slack {scene delay} {
    set worst inf
    set total 0.0
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max 0] {
        set slack [expr {[$path slack] * 1e9}]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
    }
    if {$worst == inf} {
        set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack] 0]
        set worst [expr {$path eq "" ? inf : [$path slack] * 1e9}]
    }
    return [list $worst $total]
}

# latency at the registers of a clock in one scene, from its own edge, leaving out macros and dividers:
# {earliest latest median-of-means spread-of-means largest-slew earliest-pin latest-pin}
proc clock_latency_summary {scene clock} {
    set fall_time [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
    set dividers {}
    foreach generated [all_clocks] {
        if {[get_property $generated is_generated] && ![catch {clock_divider [get_name $generated]} found]} {
            lappend dividers [[lindex $found 0] getName]
        }
    }
    set early inf
    set late -inf
    set means {}
    set slew 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [$pin instance]
        if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} continue
        if {[get_full_name $cell] in $dividers} continue
        with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
        if {![regexp "\\($clock (\\^|v)\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> edge min max]} continue
        if {$edge eq "v"} {
            set min [expr {$min - $fall_time}]
            set max [expr {$max - $fall_time}]
        }
        if {$min < $early} {
            set early $min
            set earliest [get_full_name $pin]
        }
        if {$max > $late} {
            set late $max
            set latest [get_full_name $pin]
        }
        lappend means [expr {($min + $max) / 2}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    if {![llength $means]} {
        return {}
    }
    set means [lsort -real $means]
    return [list $early $late [lindex $means [expr {[llength $means] / 2}]] [expr {[lindex $means end] - [lindex $means 0]}] \
        $slew $earliest $latest]
}

# worst slack, total negative slack, skew and latency of every scene
proc report_stage_timing {stage modes reports} {
    set table [open $reports/${stage}_timing.txt w]
    foreach mode $modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
                > $reports/${stage}_setup_$scene.rpt
            report_checks -scenes $scene -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 \
                > $reports/${stage}_hold_$scene.rpt
            report_clock_skew -scenes $scene -digits 3 > $reports/${stage}_skew_$scene.rpt
            report_clock_skew -hold -scenes $scene -digits 3 >> $reports/${stage}_skew_$scene.rpt
            report_clock_latency -scenes $scene -digits 3 > $reports/${stage}_latency_$scene.rpt
            lassign [scene_slack $scene max] setup setup_total
            lassign [scene_slack $scene min] hold hold_total
            set line [format "%-12s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $scene $setup $setup_total $hold $hold_total]
            puts $line
            puts $table $line
            set resets [get_pins -quiet -hierarchical */RESET_B]
            set recovery [lindex [find_timing_paths -scenes $scene -path_delay max -to $resets -sort_by_slack] 0]
            set removal [lindex [find_timing_paths -scenes $scene -path_delay min -to $resets -sort_by_slack] 0]
            if {$recovery ne "" && $removal ne ""} {
                set line [format "%-12s recovery WNS %7.3f at %s  removal WNS %7.3f at %s" $scene \
                    [expr {[$recovery slack] * 1e9}] [get_full_name [$recovery pin]] \
                    [expr {[$removal slack] * 1e9}] [get_full_name [$removal pin]]]
                puts $line
                puts $table $line
            }
            set_mode $mode
            foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
                set summary [clock_latency_summary $scene $clock]
                if {![llength $summary]} continue
                set line [format "%-12s %-12s latency %6.3f to %6.3f ns, median %6.3f, spread of means %6.3f, clock slew %5.3f (%s, %s)" \
                    $scene $clock {*}$summary]
                puts $line
                puts $table $line
            }
        }
    }
    close $table
    set_mode [lindex $modes 0]
    report_design_area
}

# a buffer beside each SRAM input whose driver is a delay cell or stands far off, so that the macro's pin sees
# a sharp edge at every corner; hold repair puts its delay cells at the driver, ahead of the whole wire. The
# rows beside the pins belong to the bank regions, so the buffer joins the region nearest the pin.
proc buffer_macro_inputs {master buffer max_distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {int($max_distance * $dbu)}]
    set buffered 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set driver [net_driver [$iterm getNet]]
            if {$driver eq "NULL"} continue
            set driver_master [[[$driver getInst] getMaster] getName]
            if {[string match sg13g2_tie* $driver_master]} continue
            set pin_box [$iterm getBBox]
            set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            lassign [iterm_center $driver] driver_x driver_y
            if {![string match sg13g2_dlygate* $driver_master] && abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $limit} continue
            insert_buffer -buffer_cell $buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
                -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
                -buffer_name macro_input -net_name macro_input
            set region [nearest_region $pin_x $pin_y]
            if {$region ne "NULL"} {
                $region addInst [[net_driver [$iterm getNet]] getInst]
            }
            incr buffered
        }
    }
    puts "buffers beside SRAM inputs: $buffered"
}

proc nearest_region {x y} {
    set best NULL
    set best_distance inf
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
            set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
            if {$dx + $dy < $best_distance} {
                set best $region
                set best_distance [expr {$dx + $dy}]
            }
        }
    }
    return $best
}

# nets that drive the registers' reset pins, traced back through buffers, with at least min_loads reset pins
proc reset_roots {min_loads} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        while {1} {
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        dict incr counts [$net getName]
    }
    set roots {}
    dict for {name count} $counts {
        if {$count >= $min_loads} {
            lappend roots [[ord::get_db_block] findNet $name]
        }
    }
    return $roots
}

# hold repair puts its delay cells at the driver, so a cell drives the whole wire to its loads; each is moved
# to the middle of its loads, and joins their region where they share one
proc move_hold_cells {{placed {}}} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]] || ![regexp {^sg13g2_(dlygate|buf)} [[$inst getMaster] getName]]} continue
        if {[dict exists $placed [$inst getName]]} continue
        set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
        if {![llength $loads]} continue
        set x 0
        set y 0
        foreach iterm $loads {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set box [$iterm getBBox]
                set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
                set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                lassign [iterm_center $iterm] load_x load_y
            }
            incr x $load_x
            incr y $load_y
        }
        $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
        set regions [lsort -unique [lmap iterm $loads {[$iterm getInst] getRegion}]]
        if {[llength $regions] == 1 && $regions ne "NULL"} {
            $regions addInst $inst
        } elseif {[$inst getRegion] ne "NULL"} {
            [$inst getRegion] removeInst $inst
        }
        incr moved
    }
    puts "hold cells moved beside their loads: $moved"
}

# the read and write data registers of each SRAM beside their own pins, through any buffers between; the
# placer pulls them along the edge toward the clock gate that drives them all
proc place_pin_registers {master offset} {
    set block [ord::get_db_block]
    set gap [microns $offset]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![regexp {^A_(DOUT|DIN)\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set registers {}
            if {[$iterm isOutputSignal]} {
                set pending [list [$iterm getNet]]
                while {[llength $pending]} {
                    set pending [lassign $pending net]
                    foreach load [$net getITerms] {
                        if {![$load isInputSignal]} continue
                        set cell [$load getInst]
                        if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                            lappend pending [[$cell findITerm X] getNet]
                        } elseif {[[$load getMTerm] getName] eq "D"} {
                            lappend registers $cell
                        }
                    }
                }
            } else {
                set driver [net_driver [$iterm getNet]]
                while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
                }
                if {$driver ne "NULL" && [[$driver getInst] findITerm D] ne "NULL"} {
                    lappend registers [$driver getInst]
                }
            }
            set pin [$iterm getBBox]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            foreach register $registers {
                if {[$register isFixed]} continue
                set width [[$register getMaster] getWidth]
                if {[$inst getOrient] eq "R90"} {
                    set x [expr {[$box xMax] + $gap}]
                } else {
                    set x [expr {[$box xMin] - $gap - $width}]
                }
                $register setLocation $x [expr {$y - [[$register getMaster] getHeight] / 2}]
                incr moved
            }
        }
    }
    puts "data registers placed beside their SRAM pins: $moved"
}

proc load_point {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [iterm_center $iterm]
}

# groups the tied inputs of one tie output by halves until each group has at most max_fanout loads within
# max_distance of its centre; each group keeps the placed tie cell nearest its centre. Macro pins keep a tie
# cell each, because design repair splits every shared tie net that reaches a macro pin again (RSZ-9912).
# The macro pins' tie cells are left out of the count.
proc share_tie_cells {port max_fanout max_distance} {
    lassign [split $port /] master_name pin_name
    set block [ord::get_db_block]
    set reach [microns $max_distance]
    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL" || [$net isDoNotTouch]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                lappend points [list $iterm {*}[load_point $iterm]]
            }
        }
    }
    set before [llength [lsort -unique [lmap point $points {[net_driver [[lindex $point 0] getNet]] getInst}]]]
    if {![llength $points]} {
        puts "$port: no tied inputs outside the macros"
        return
    }
    set pending [split_points $points [expr {int(ceil([llength $points] / double($max_fanout)))}]]
    set groups {}
    while {[llength $pending]} {
        set pending [lassign $pending group]
        set x [expr {round([tcl::mathop::+ 0 {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ 0 {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
        set span 0
        foreach point $group {
            set span [expr {max($span, abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y))}]
        }
        if {[llength $group] > $max_fanout || ($span > $reach && [llength $group] > 1)} {
            lappend pending {*}[split_points $group 2]
        } else {
            lappend groups [list $x $y $group]
        }
    }
    foreach entry $groups {
        lassign $entry x y group
        set tie ""
        set best inf
        foreach point $group {
            set driver [net_driver [[lindex $point 0] getNet]]
            lassign [iterm_center $driver] tie_x tie_y
            set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
            if {$distance < $best} {
                set tie $driver
                set best $distance
            }
        }
        set net [$tie getNet]
        foreach point $group {
            set iterm [lindex $point 0]
            set old_net [$iterm getNet]
            if {$old_net eq $net} continue
            $iterm disconnect
            $iterm connect $net
            if {[llength [lmap other [$old_net getITerms] {if {[$other isInputSignal]} {set other} else continue}]] == 0} {
                odb::dbInst_destroy [[net_driver $old_net] getInst]
                odb::dbNet_destroy $old_net
            }
        }
        set inst [$tie getInst]
        set regions [lsort -unique [lmap point $group {[[lindex $point 0] getInst] getRegion}]]
        if {[llength $regions] == 1 && $regions ne "NULL"} {
            $regions addInst $inst
        } elseif {[$inst getRegion] ne "NULL"} {
            [$inst getRegion] removeInst $inst
        }
    }
    puts "$port: [llength $points] tied inputs on $before tie cells, now [llength $groups] tie cells"
}

# the clock source of a register (the first clock mux or the clock pad) and whether it sees the falling edge
proc clock_root {inst} {
    set inverted 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set input A
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set input A
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set input CLK
        } else {
            return [list [$driver getName] $inverted]
        }
        set net [[$driver findITerm $input] getNet]
    }
    return [list none $inverted]
}

proc by_edge {records} {
    set falling {}
    set rising {}
    foreach record $records {
        if {[lindex $record 4]} {
            lappend falling [lindex $record 0]
        } else {
            lappend rising [lindex $record 0]
        }
    }
    return [list $falling $rising]
}

# lanes of the set's width walked up and down, an even number so that the walk ends at the south edge
proc walk {records} {
    set records [lsort -integer -index 1 $records]
    set west [lindex $records 0 1]
    set east [lindex $records end 1]
    set lane [microns $::scan_lane_width]
    set lanes [expr {max(2, 2 * int(ceil(($east - $west + 1) / double(2 * $lane))))}]
    set lane_width [expr {($east - $west + 1) / double($lanes)}]
    set walked {}
    for {set index 0} {$index < $lanes} {incr index} {
        set members {}
        foreach record $records {
            if {min(int(([lindex $record 1] - $west) / $lane_width), $lanes - 1) == $index} {
                lappend members $record
            }
        }
        set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
        lappend walked {*}[lsort -integer $direction -index 2 $members]
    }
    return $walked
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the registers that launch into a macro's inputs, through buffers
proc macro_input_registers {inst} {
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
        set driver [net_driver [$iterm getNet]]
        while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] ne "NULL"} {
            lappend registers [$driver getInst]
        }
    }
    return [lsort -unique $registers]
}

# every SRAM is clocked at least lead ahead of the earliest register that drives its inputs; the tree builder
# balances the macros with the registers, so the lead comes from a net higher up the macro's branch
proc lead_sram_clocks {master lead} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [$inst getName]
        set registers [macro_input_registers $inst]
        set earliest [tcl::mathfunc::min {*}[lmap register $registers {
            get_property [get_pins [$register getName]/CLK] arrival_max_rise}]]
        set before [expr {$earliest - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
        set change 0.0
        if {$before < $lead} {
            set change [retap_clock_pin [$inst findITerm A_CLK] [expr {$earliest - $lead}] 1]
        }
        puts [format "%s: %d input registers, lead %.3f ns, clock pin moved by %+.3f ns" $name [llength $registers] \
            $before $change]
    }
}

# the cells that form a net's value from registers, ports and buffer trees, through logic alone
proc input_logic {net {limit 16}} {
    set cells {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL" || [$inst isFixed] || $inst in $cells} continue
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend cells $inst
        if {[llength $cells] > $limit} {
            error "more than $limit cells ahead of [$net getName]"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    return $cells
}

# cells by name patterns and the logic ahead of the reset pins of those named by reset_patterns, moved to the
# centre of a net's loads
proc place_at_loads {patterns reset_patterns net} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend cells $inst
                break
            }
        }
    }
    foreach inst $cells {
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        foreach pattern $reset_patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend cells {*}[input_logic [$pin getNet]]
                break
            }
        }
    }
    set cells [lsort -unique $cells]
    set x 0
    set y 0
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    foreach iterm $loads {
        lassign [iterm_center $iterm] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    # the centre can fall on a macro, so the cells go to the nearest row, and join the region there if any
    lassign [nearest_free_site [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]] x y
    set region [region_at $x $y]
    foreach inst $cells {
        if {[$inst getRegion] ne "NULL"} {
            [$inst getRegion] removeInst $inst
        }
        if {$region ne "NULL"} {
            $region addInst $inst
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts [format "%d cells moved to the centre of the %d loads of %s at (%.1f, %.1f) um: %s" [llength $cells] \
        [llength $loads] [$net getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [lmap inst $cells {$inst getName}]]
}

# a buffer tree kept as built: repair neither resizes, removes nor adds to it
proc keep_buffer_tree {root} {
    set nets [list $root]
    set buffers {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            lappend buffers $inst
            lappend nets $output
            lappend pending $output
        }
    }
    foreach inst $buffers {
        $inst setDoNotTouch 1
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    puts "[$root getName]: [llength $buffers] buffers and [llength $nets] nets kept as built"
    return $nets
}
