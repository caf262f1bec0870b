set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/procs.tcl

read_def $::env(DEF)

# targets of the floorplan and scan
set target_utilization 0.52
set utilization_tolerance 0.02
set target_aspect 1.25
set target_keepout 400.0
set target_chains 4
set target_chain_spread 0.10
set target_layers Metal1-Metal5
set target_macro_spacing 2.2

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            lappend shapes [list [$path_shape cget -layer] [$path_shape cget -shape]]
        }
    }
    return $shapes
}

# utilization of the design's cells, every register counted as the scan flop. The spare cells came after the
# core was sized from the synthesized netlist, so they are reported apart
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match $spare_pattern [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + ([string match sg13g2_*df* [$master getName]] ? $scan_area : $area)}]
    }
}
if {$keepout_size != $target_keepout} {
    fail "the flow keeps out $keepout_size um, not $target_keepout um"
}
set keepout [microns $target_keepout]
set core_area [expr {double([$core dx]) * [$core dy] - double($keepout) * $keepout}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.3f mm2, SRAMs %.3f mm2, core less keep-out %.3f mm2), spare cells %.3f mm2 more" \
    [expr {100 * $utilization}] [expr {$cell_area / $dbu ** 2 / 1e6}] [expr {$macro_area / $dbu ** 2 / 1e6}] \
    [expr {$core_area / $dbu ** 2 / 1e6}] [expr {$spare_area / $dbu ** 2 / 1e6}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail "utilization is more than [expr {100 * $utilization_tolerance}] points from [expr {100 * $target_utilization}]%"
}
set aspect [expr {max(double([$core dx]) / [$core dy], double([$core dy]) / [$core dx])}]
if {$aspect > $target_aspect} {
    fail [format "core aspect %.3f is over %.2f" $aspect $target_aspect]
}

# keep-out
set keepout_box [list [$core xMin] [$core yMin] [expr {[$core xMin] + $keepout}] [expr {[$core yMin] + $keepout}]]
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout_box]} {
        fail "[$inst getName] lies in the keep-out"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps $shape {*}$keepout_box]} {
                fail "a shape of [$net getName] crosses the keep-out"
                break
            }
        }
    }
    foreach layer_shape [wire_shapes $net] {
        if {[overlaps [lindex $layer_shape 1] {*}$keepout_box]} {
            fail "a wire of [$net getName] crosses the keep-out"
            break
        }
    }
}

# cells clear of the SRAMs' nBuLay (NBL.d)
set macro_boxes [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {$inst getBBox} else continue}]
set spacing [microns $target_macro_spacing]
set near {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    foreach macro $macro_boxes {
        set dx [expr {max([$macro xMin] - [$box xMax], [$box xMin] - [$macro xMax], 0)}]
        set dy [expr {max([$macro yMin] - [$box yMax], [$box yMin] - [$macro yMax], 0)}]
        if {hypot($dx, $dy) < $spacing} {
            lappend near [$inst getName]
            break
        }
    }
}
if {[llength $near]} {
    fail "[llength $near] cells lie within $target_macro_spacing um of an SRAM, such as [lindex $near 0]"
}
if {$macro_halo_x < $target_macro_spacing || $macro_halo_y < $target_macro_spacing} {
    fail "the flow's SRAM halo of $macro_halo_x x $macro_halo_y um is under $target_macro_spacing um"
}

# pads and pins on their edges, video pads above the keep-out
proc edge_of {box} {
    set die [[ord::get_db_block] getDieArea]
    set distances [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set edge ""
    set least inf
    foreach {name distance} $distances {
        if {$distance < $least} {
            set least $distance
            set edge $name
        }
    }
    return $edge
}

set edges [list west [concat $pads_west_low $pads_west_high] east $pads_east north $pads_north \
    south [concat $pads_south_low $pads_south_high]]
foreach {edge names} $edges {
    foreach name $names {
        set pad [pad_instance $name]
        if {[edge_of [$pad getBBox]] ne $edge} {
            fail "pad [$pad getName] is not on the $edge edge"
        }
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [edge_of [$port getBBox]] ne $edge} {
            fail "pin $name is not on the $edge edge"
        }
        if {[string match vid_* $name] && [[$pad getBBox] yMin] < [lindex $keepout_box 3]} {
            fail "video pad [$pad getName] is not above the keep-out"
        }
    }
}

# macros turned so that their pins face the centre
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set expected [expr {$middle < $centre ? "R90" : "R270"}]
    if {[$inst getOrient] ne $expected} {
        fail "[$inst getName] is [$inst getOrient], expected $expected"
    }
    set pin [[$inst findITerm A_CLK] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {abs($pin_x - $centre) > abs($middle - $centre)} {
        fail "[$inst getName] has its pins away from the centre"
    }
}

# scan chains from each scan_in pad to the gate before its scan_out pad, through any buffers, delay cells and
# inverter pairs that repair added
proc loads_through_buffers {net} {
    set loads {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend pending [[$inst findITerm X] getNet] $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
            } elseif {!$inverted} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# spare registers stand outside the chains with their scan pins tied, which the spare check judges
set scan_cells {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![string match $spare_pattern [$inst getName]]} {
        dict set scan_cells [$inst getName] 0
    }
}
foreach iterm [loads_through_buffers [[[pad_instance scan_en] findITerm p2c] getNet]] {
    if {[[$iterm getMTerm] getName] eq "SCE"} {
        dict unset scan_cells [[$iterm getInst] getName]
    }
}
if {[dict size $scan_cells]} {
    fail "[dict size $scan_cells] registers have their scan enable off scan_en, such as [lindex [dict keys $scan_cells] 0]"
}

set static {}
foreach inst [static_after_reset] {
    dict set static $inst 1
}
set on_chain {}
set lengths {}
if {$scan_chain_count != $target_chains} {
    fail "the flow stitches $scan_chain_count chains, not $target_chains"
}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [[[pad_instance "scan_in\[$chain\]"] findITerm p2c] getNet]
    set end [format $scan_hold_gate $chain]
    set length 0
    set last ""
    set reached 0
    while {!$reached} {
        set next {}
        foreach iterm [loads_through_buffers $net] {
            set pin [[$iterm getMTerm] getName]
            set name [[$iterm getInst] getName]
            if {$name eq $end && $pin eq "B"} {
                set reached 1
            } elseif {$pin eq "SCD"} {
                lappend next [$iterm getInst]
            }
        }
        if {$reached || [llength $next] != 1 || [dict exists $on_chain [[lindex $next 0] getName]]} break
        set last [lindex $next 0]
        dict set on_chain [$last getName] $chain
        incr length
        set net [[$last findITerm Q] getNet]
    }
    if {!$reached} {
        fail "chain $chain stops after $length registers short of [format $scan_hold_gate $chain]"
    } elseif {$last ne "" && [string match $synchronizer_first_stage [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    } elseif {$last ne "" && ![dict exists $static $last]} {
        fail "chain $chain ends on [$last getName], which does not stay at its reset value"
    }
    lappend lengths $length
}
puts "scan chain lengths: $lengths"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > (1 + $target_chain_spread) * $shortest} {
    fail "chain lengths $shortest to $longest differ by more than [expr {100 * $target_chain_spread}]%"
}
set off_chain {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $on_chain [$inst getName]] &&
            ![string match $spare_pattern [$inst getName]]} {
        lappend off_chain [$inst getName]
    }
}
if {[llength $off_chain]} {
    fail "[llength $off_chain] registers are on no chain, such as [lindex $off_chain 0]"
}

# signals on Metal1 to Metal5
if {$signal_layers ne $target_layers} {
    fail "the flow routes signals on $signal_layers, not $target_layers"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach layer_shape [wire_shapes $net] {
        set layer [lindex $layer_shape 0]
        if {[$layer getRoutingLevel] > [[[ord::get_db] getTech] findLayer [lindex [split $target_layers -] 1]] getRoutingLevel]} {
            fail "[$net getName] is routed on [$layer getName]"
            break
        }
    }
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check passed"
