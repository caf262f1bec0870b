set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/procs.tcl

set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]

set bound $::env(BOUND)
if {![string is double -strict $bound] || $bound <= 0} {
    error "BOUND must be a positive fraction of the supply: $bound"
}
set spef $::env(SPEF)
set estimated [expr {$spef eq "placement"}]
if {!$estimated && ![file isfile $spef]} {
    error "no parasitics: $spef"
}

# cell groups of the slow corner's Liberty, by name
set liberty_cells {}
foreach file $slow_liberty {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![info exists slew_share]} {
        regexp {slew_lower_threshold_pct_fall\s*:\s*([0-9.]+)} $text -> slew_lower
        regexp {slew_upper_threshold_pct_fall\s*:\s*([0-9.]+)} $text -> slew_upper
        set slew_share [expr {($slew_upper - $slew_lower) / 100.0}]
    }
    set starts [regexp -all -indices -inline {\mcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $text]
    for {set index 0} {$index < [llength $starts]} {incr index 2} {
        set begin [lindex $starts $index 0]
        set end [expr {$index + 2 < [llength $starts] ? [lindex $starts $index+2 0] - 1 : [string length $text] - 1}]
        dict set liberty_cells [string range $text {*}[lindex $starts $index+1]] [string range $text $begin $end]
    }
}

# asynchronous pins are those named in the clear or preset of a flip-flop or latch
proc async_pins {master} {
    if {![dict exists $::async_pins $master]} {
        set pins {}
        if {[dict exists $::liberty_cells $master]} {
            foreach {- expression} [regexp -all -inline {\m(?:clear|preset)\s*:\s*"([^"]*)"} \
                [dict get $::liberty_cells $master]] {
                lappend pins {*}[regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression]
            }
        }
        dict set ::async_pins $master [lsort -unique $pins]
    }
    return [dict get $::async_pins $master]
}

# the resistance that holds an output high, from the slope of its rise delay over the two largest loads at
# the fastest input edge (delay = R C ln 2); the weakest arc counts
proc holding_resistance {master pin} {
    if {[dict exists $::tie_resistance $master]} {
        return [dict get $::tie_resistance $master]
    }
    if {![dict exists $::liberty_cells $master]} {
        error "no Liberty for $master"
    }
    set text [dict get $::liberty_cells $master]
    if {![regexp -indices "\\mpin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text start]} {
        error "no pin $pin in the Liberty of $master"
    }
    set text [string range $text [lindex $start 0] end]
    if {[regexp -indices -start 1 {\mpin\s*\(} $text next]} {
        set text [string range $text 0 [lindex $next 0]]
    }
    set resistance 0.0
    foreach {- loads values} [regexp -all -inline \
        {cell_rise\s*\([^)]*\)\s*\{\s*index_1\s*\([^)]*\);\s*index_2\s*\("([^"]*)"\);\s*values\s*\(\s*\\?\s*"([^"]*)"} $text] {
        set loads [split [string map {" " ""} $loads] ,]
        set values [split [string map {" " ""} $values] ,]
        set slope [expr {([lindex $values end] - [lindex $values end-1]) / ([lindex $loads end] - [lindex $loads end-1])}]
        set resistance [expr {max($resistance, $slope / log(2))}]
    }
    if {$resistance == 0.0} {
        error "no rise delay table for $master/$pin"
    }
    return $resistance
}

# tie cells have no timing in the Liberty; their pull-up and pull-down were simulated from the kit's transistor
# netlist at the slow corner, as the current into the output held 10% of the supply from its rail (kohm)
set tie_resistance {sg13g2_tiehi 2.65 sg13g2_tielo 1.45}
set async_pins {}

# reset nets: every net on an asynchronous pin, and the nets of the logic ahead of it up to registers, ports,
# pads and macros
set reset_pins {}
set pending {}
foreach inst [$block getInsts] {
    foreach name [async_pins [[$inst getMaster] getName]] {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        dict lappend reset_pins $net $iterm
        lappend pending $net
    }
}
if {![dict size $reset_pins]} {
    error "no net reaches an asynchronous set or reset pin"
}
dict for {master pins} $async_pins {
    if {[llength $pins]} {
        puts "asynchronous pins of $master: $pins"
    }
}
set reset_nets {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $reset_nets $net] || [$net getSigType] in {POWER GROUND}} continue
    dict set reset_nets $net 1
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$inst findITerm CLK] ne "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}

# reset pins below each net, through the logic between
proc pins_below {net} {
    if {[dict exists $::pins_below $net]} {
        return [dict get $::pins_below $net]
    }
    dict set ::pins_below $net 0
    set count [expr {[dict exists $::reset_pins $net] ? [llength [dict get $::reset_pins $net]] : 0}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $::reset_nets [$output getNet]]} {
                incr count [pins_below [$output getNet]]
            }
        }
    }
    dict set ::pins_below $net $count
    return $count
}
set pins_below {}

proc pin_capacitance {iterm} {
    set lib_pin [lindex [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    return [expr {$lib_pin eq "" ? 0.0 : [get_property $lib_pin capacitance]}]
}

proc fall_slew {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return ""
    }
    set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
    if {$pin eq ""} {
        return ""
    }
    return [get_property $pin slew_min_fall]
}

proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [iterm_center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set units [$::block getDefUnits]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
}

# Manhattan distance from the driver to the farthest load, in um
proc farthest_load {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return 0.0
    }
    lassign [iterm_center $driver] x y
    set farthest 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [iterm_center $iterm] load_x load_y
        set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
    }
    return [expr {$farthest / double([$::block getDefUnits])}]
}

proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [half_perimeter $net]
    }
    return [expr {[$wire getLength] / double([$::block getDefUnits])}]
}

# parasitics, in pF
set ground {}
set couplings {}
if {$estimated} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    # placement knows no neighbours, so this share of every wire's capacitance is taken as coupling to
    # switching nets; 90% of the reset nets longer than 200 um had less in release 1.3's extraction
    set coupling_share 0.4
    set resistance_per_micron [expr {[rsz::wire_signal_resistance [sta::cmd_scene]] * 1e-6 * 1e-3}]
    set wire_resistance {}
    foreach net [dict keys $reset_nets] {
        dict set wire_resistance $net [expr {[farthest_load $net] * $resistance_per_micron}]
        set wire [sta::Net_wire_capacitance [sta::find_net [$net getName]] [sta::cmd_scene] max]
        set wire [expr {$wire * 1e12}]
        dict set ground $net [expr {(1 - $coupling_share) * $wire}]
        dict set couplings $net {}
        dict set couplings $net estimate [expr {$coupling_share * $wire}]
    }
} else {
    read_spef $spef

    # the name map and every coupling of the reset nets, read from the file; the timer keeps no couplings
    set ids {}
    foreach net [dict keys $reset_nets] {
        dict set wanted [$net getName] $net
    }
    set names {}
    set scale 1.0
    set resistance_scale 1e-3
    set resistors {}
    set terminals {}
    set current ""
    set in_map 0
    set channel [open $spef]
    while {[gets $channel line] >= 0} {
        if {$current eq ""} {
            if {$in_map && [regexp {^\*([0-9]+) (.*)$} $line -> id name]} {
                set name [regsub -all {\\(.)} $name {\1}]
                dict set names $id $name
                if {[dict exists $wanted $name]} {
                    dict set ids $id [dict get $wanted $name]
                }
            } elseif {[string match {\*NAME_MAP*} $line]} {
                set in_map 1
            } elseif {[string match {\*[A-Z]*} $line]} {
                set in_map 0
            }
            if {[string match {\*D_NET *} $line]} {
                set id [string range [lindex $line 1] 1 end]
                if {[dict exists $ids $id]} {
                    set current [dict get $ids $id]
                    set section conn
                    dict set ground $current 0.0
                    dict set couplings $current {}
                    dict set resistors $current {}
                    dict set terminals $current {}
                }
            } elseif {[string match {\*C_UNIT *} $line]} {
                lassign $line - value unit
                set scale [expr {$value * [dict get {FF 1e-3 PF 1.0} [string toupper $unit]]}]
            } elseif {[string match {\*R_UNIT *} $line]} {
                lassign $line - value unit
                set resistance_scale [expr {$value * [dict get {OHM 1e-3 KOHM 1.0} [string toupper $unit]]}]
            }
            continue
        }
        if {[string match {\*CAP*} $line]} {
            set section cap
        } elseif {[string match {\*RES*} $line]} {
            set section res
        } elseif {[string match {\*END*} $line]} {
            set current ""
        } elseif {$section eq "conn" && [regexp {^\*([IP]) (\S+) ([IOB])} $line -> kind node direction]} {
            # a cell output or an input port drives the net
            set drives [expr {($kind eq "I") == ($direction eq "O")}]
            dict lappend terminals $current [list $node $drives]
        } elseif {$section eq "res" && [string length $line]} {
            set fields [split [string trim $line]]
            if {[llength $fields] != 4} {
                error "unparsed line in $spef: $line"
            }
            dict lappend resistors $current [lrange $fields 1 2] [expr {[lindex $fields 3] * $resistance_scale}]
        } elseif {$section eq "cap" && [string length $line]} {
            set fields [split [string trim $line]]
            if {[llength $fields] == 3} {
                dict set ground $current [expr {[dict get $ground $current] + [lindex $fields 2] * $scale}]
            } elseif {[llength $fields] == 4} {
                set pair [lrange $fields 1 2]
                dict set couplings $current $pair [expr {[lindex $fields 3] * $scale + \
                    ([dict exists $couplings $current $pair] ? [dict get $couplings $current $pair] : 0.0)}]
            } else {
                error "unparsed line in $spef: $line"
            }
        }
    }
    close $channel
    set missing [lmap net [dict keys $reset_nets] {if {[dict exists $ground $net]} continue else {$net getName}}]
    if {[llength $missing]} {
        error "[llength $missing] reset nets have no parasitics in $spef, such as [lrange $missing 0 4]"
    }

    # wire resistance from the driver to the farthest load, by shortest paths through the resistors
    set wire_resistance {}
    dict for {net parts} $resistors {
        set links {}
        foreach {pair value} $parts {
            lassign $pair first second
            dict lappend links $first $second $value
            dict lappend links $second $first $value
        }
        set sources [lmap terminal [dict get $terminals $net] {if {[lindex $terminal 1]} {lindex $terminal 0} else continue}]
        set sinks [lmap terminal [dict get $terminals $net] {if {![lindex $terminal 1]} {lindex $terminal 0} else continue}]
        if {![llength $sources]} {
            error "[$net getName] has no driver among its connections in $spef"
        }
        set distance {}
        foreach source $sources {
            dict set distance $source 0.0
        }
        set pending $sources
        while {[llength $pending]} {
            set pending [lassign $pending node]
            if {![dict exists $links $node]} continue
            foreach {next value} [dict get $links $node] {
                set through [expr {[dict get $distance $node] + $value}]
                if {![dict exists $distance $next] || $through < [dict get $distance $next] - 1e-12} {
                    dict set distance $next $through
                    lappend pending $next
                }
            }
        }
        set farthest 0.0
        foreach sink $sinks {
            if {![dict exists $distance $sink] && [llength $parts]} {
                error "[$net getName] has no resistive path to $sink in $spef"
            }
            if {[dict exists $distance $sink]} {
                set farthest [expr {max($farthest, [dict get $distance $sink])}]
            }
        }
        dict set wire_resistance $net $farthest
    }

    # each coupling node as the net that holds it
    proc node_net {node} {
        lassign [split [string range $node 1 end] :] id suffix
        if {![dict exists $::names $id]} {
            error "node $node is not in the name map"
        }
        set name [dict get $::names $id]
        if {$suffix eq "" || [string is integer -strict $suffix]} {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set port [$::block findBTerm $name]
                set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
            }
        } else {
            set inst [$::block findInst $name]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $suffix]}]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
        if {$net eq "NULL"} {
            error "node $node names no net"
        }
        return $net
    }
    dict for {victim parts} $couplings {
        set by_net {}
        dict for {pair value} $parts {
            # either node may be the victim's own
            lassign [lmap node $pair {node_net $node}] first second
            set other [expr {$first eq $victim ? $second : $first}]
            if {$other eq $victim} continue
            dict set by_net $other [expr {$value + ([dict exists $by_net $other] ? [dict get $by_net $other] : 0.0)}]
        }
        dict set couplings $victim $by_net
    }
}

# aggressor edges: with placement estimates, or where no neighbour has a driver, the edge is the tenth
# percentile of the fall slews of every driven net
proc default_slew {} {
    if {![info exists ::default_slew]} {
        set slews {}
        foreach net [$::block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set slew [fall_slew $net]
            if {$slew ne "" && $slew > 0} {
                lappend slews $slew
            }
        }
        if {![llength $slews]} {
            error "no slews from the timer"
        }
        set slews [lsort -real $slews]
        set ::default_slew [lindex $slews [expr {[llength $slews] / 10}]]
        puts [format "default aggressor slew %.3f ns over %d nets" $::default_slew [llength $slews]]
    }
    return $::default_slew
}

# a victim held high through its driver (Rd) and the wire to its farthest load (Rw), with Cg to ground and
# Cc to neighbours whose edge takes tr from rail to rail, has dipped at the end of that edge by
#   Vp / VDD = Cc / (Cc + Cg) * (tau / tr) * (1 - exp(-tr / tau)),  tau = (Rd + Rw) (Cc + Cg)
# which tends to the charge-sharing bound Cc / (Cc + Cg) for a weak hold. Tie nets and supplies are quiet
# and count with Cg; tr is the fastest edge among the neighbours that hold at least 10% of Cc.
set rows {}
dict for {net -} $reset_nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        set port [lindex [$net getBTerms] 0]
        error "[$net getName] has no driving cell[expr {$port ne "" ? " (port [$port getName])" : ""}]"
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    set resistance [holding_resistance $driver_master [[$driver getMTerm] getName]]

    set pin_load 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin_load [expr {$pin_load + [pin_capacitance $iterm]}]
        }
    }
    set grounded [expr {[dict get $ground $net] + $pin_load}]
    set coupled 0.0
    set aggressors {}
    dict for {other value} [dict get $couplings $net] {
        if {$other eq "estimate"} {
            set coupled [expr {$coupled + $value}]
            continue
        }
        set quiet [expr {[$other getSigType] in {POWER GROUND}}]
        set other_driver [net_driver $other]
        if {$other_driver ne "NULL" && [string match sg13g2_tie* [[[$other_driver getInst] getMaster] getName]]} {
            set quiet 1
        }
        if {$quiet} {
            set grounded [expr {$grounded + $value}]
        } else {
            set coupled [expr {$coupled + $value}]
            lappend aggressors [list $other $value]
        }
    }
    set slew inf
    foreach aggressor $aggressors {
        lassign $aggressor other value
        if {$value < 0.1 * $coupled} continue
        set edge [fall_slew $other]
        if {$edge ne "" && $edge > 0} {
            set slew [expr {min($slew, $edge)}]
        }
    }
    if {$slew == inf} {
        set slew [default_slew]
    }
    set rise_time [expr {$slew / $slew_share}]

    set wire [dict get $wire_resistance $net]
    set total [expr {$coupled + $grounded}]
    set tau [expr {($resistance + $wire) * $total}]
    if {$coupled == 0.0} {
        set noise 0.0
    } else {
        set noise [expr {$coupled / $total * $tau / $rise_time * (1 - exp(-$rise_time / $tau))}]
    }
    set strongest [lrange [lsort -real -decreasing -index 1 $aggressors] 0 2]
    set neighbours [join [lmap aggressor $strongest {
        format "%s:%.1f" [[lindex $aggressor 0] getName] [expr {[lindex $aggressor 1] * 1000}]}] " "]
    set length [expr {$estimated ? [half_perimeter $net] : [routed_length $net]}]
    lappend rows [list [$net getName] $driver_master [llength [$net getITerms]] [pins_below $net] $length \
        [expr {$coupled * 1000}] [expr {$grounded * 1000}] $resistance $wire $rise_time $noise $neighbours]
}

set rows [lsort -real -decreasing -index 10 $rows]
set above [llength [lmap row $rows {if {[lindex $row 10] > $bound} {set row} else continue}]]
set out [open $::env(RESULT) w]
puts $out [format "parasitics %s, bound %.3f of the supply, %d reset nets, %d above" $spef $bound [llength $rows] $above]
puts $out [format "%-40s %-18s %5s %6s %9s %9s %9s %7s %7s %6s %8s  %s" net driver pins resets length_um \
    cc_ff cg_ff rd_kohm rw_kohm tr_ns estimate "strongest neighbours (fF)"]
foreach row $rows {
    puts $out [format "%-40s %-18s %5d %6d %9.1f %9.2f %9.2f %7.3f %7.3f %6.3f %8.3f  %s" {*}$row]
}
close $out
puts [format "worst reset net %s at %.3f of the supply, %d of %d above %.3f" [lindex $rows 0 0] \
    [lindex $rows 0 10] $above [llength $rows] $bound]
if {$above} {
    error "$above reset nets above the bound of $bound"
}
