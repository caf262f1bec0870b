set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set_thread_count $::env(THREADS)

# typical views, the corner of the power figure
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $platform/lib/${sram_master}_typ_1p20V_25C.lib
read_db $::env(DATABASE)
set block [ord::get_db_block]

# sign-off's total and its power of every instance
set report [open $::env(SIGNOFF_REPORT)]
set text [read $report]
close $report
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $text -> total_mw]} {
    error "no power_mw in $::env(SIGNOFF_REPORT)"
}

set table [open $::env(POWER_DIR)/instances.tsv]
set header "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
if {[gets $table line] < 0 || $line ne $header} {
    error "instances.tsv does not start with its header"
}
set row 1
while {[gets $table line] >= 0} {
    incr row
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        error "instances.tsv line $row: [llength $fields] fields"
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
            error "instances.tsv line $row: $value is not a number"
        }
    }
    if {abs($internal + $switching + $leakage - $total) > 1e-15 + 1e-6 * abs($total)} {
        error "instances.tsv line $row: the parts do not add up to $total"
    }
    if {[info exists signoff_power($name)]} {
        error "instances.tsv line $row: $name is listed twice"
    }
    set signoff_power($name) [list $cell $internal $switching $leakage]
}
close $table

# instances that synthesis wrote, to tell its buffers from those the layout flow added
set netlist [open $::env(SYNTH_NETLIST)]
set synthesized_count 0
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\($} $line -> master name]} {
        set synthesized($name) 1
        incr synthesized_count
    }
}
close $netlist
if {$synthesized_count == 0} {
    error "no cell instances in $::env(SYNTH_NETLIST)"
}

# signal pins of each master, and which of them the Liberty marks as clock pins
proc master_pins {master} {
    global master_pins_cache
    set name [$master getName]
    if {[info exists master_pins_cache($name)]} {
        return $master_pins_cache($name)
    }
    set clocks {}
    set inputs {}
    set outputs {}
    set liberty_cell [get_lib_cells -quiet */$name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs $pin
            continue
        }
        lappend inputs $pin
        if {$liberty_cell ne "" && [get_property [get_lib_pins -quiet */$name/$pin] is_clock]} {
            lappend clocks $pin
        }
    }
    set master_pins_cache($name) [list $clocks $inputs $outputs [expr {$liberty_cell ne ""}]]
    return $master_pins_cache($name)
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]
}

# clock nets: every net on a Liberty clock pin, and back from there through buffers, inverters and the
# data inputs of the test clock multiplexers. A register or clock gate that drives such a net passes nothing
# back, and a tie cell on an unused clock pin (the SRAMs' BIST clock) is no clock driver.
set pending {}
foreach inst [$block getInsts] {
    lassign [master_pins [$inst getMaster]] clocks
    foreach pin $clocks {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && ![info exists clock_net([$net getName])]} {
            set clock_net([$net getName]) 1
            lappend pending $net
        }
    }
}
set other_clock_drivers {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master getName] in {sg13g2_tiehi sg13g2_tielo}} continue
        lassign [master_pins $master] clocks inputs
        if {[llength $clocks]} continue
        if {[is_buffer $master]} {
            set through $inputs
        } elseif {[regexp {^sg13g2_mux2_[0-9]+$} [$master getName]]} {
            set through {A0 A1}
        } else {
            lappend other_clock_drivers [$inst getName]
            set through {}
        }
        foreach pin $through {
            set input [[$inst findITerm $pin] getNet]
            if {$input ne "NULL" && ![info exists clock_net([$input getName])]} {
                set clock_net([$input getName]) 1
                lappend pending $input
            }
        }
    }
}

# what a buffer tree ends on, through further buffers and inverters: reset pins, scan enables or anything else
proc tree_loads {net} {
    global tree_loads_cache
    set name [$net getName]
    if {[info exists tree_loads_cache($name)]} {
        return $tree_loads_cache($name)
    }
    set tree_loads_cache($name) {}
    set kinds {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_buffer [$load getMaster]]} {
            foreach output [output_nets $load] {
                lappend kinds {*}[tree_loads $output]
            }
        } else {
            switch -- [[$iterm getMTerm] getName] {
                RESET_B {lappend kinds reset}
                SCE {lappend kinds scan_enable}
                default {lappend kinds other}
            }
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend kinds other
    }
    set tree_loads_cache($name) [lsort -unique $kinds]
    return $tree_loads_cache($name)
}

proc layout_buffer_group {inst} {
    set kinds {}
    foreach net [output_nets $inst] {
        lappend kinds {*}[tree_loads $net]
    }
    set kinds [lsort -unique $kinds]
    if {$kinds eq "reset"} {
        return reset_tree
    } elseif {$kinds eq "scan_enable"} {
        return scan_enable_tree
    }
    return repair
}

# every instance into one group
set groups {clock_network registers srams pads hold_cells tie_cells repair reset_tree scan_enable_tree combinational physical}
foreach group $groups {
    set sum($group) {0 0 0 0}
}
set unplaced {}
set registers {}
set matched 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    set type [$master getType]
    lassign [master_pins $master] clocks inputs outputs has_liberty
    set drives_clock 0
    foreach net [output_nets $inst] {
        if {[info exists clock_net([$net getName])]} {
            set drives_clock 1
        }
    }
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP PAD_SPACER}} {
        set group physical
    } elseif {[$master isBlock]} {
        set group srams
    } elseif {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER COVER}} {
        set group pads
    } elseif {$type ne "CORE" || !$has_liberty} {
        lappend unplaced "$name ([$master getName], $type)"
        continue
    } elseif {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
        set group tie_cells
    } elseif {$drives_clock} {
        set group clock_network
    } elseif {[string match hold* $name] && [regexp {^sg13g2_(dlygate|buf)} [$master getName]]} {
        set group hold_cells
    } elseif {[llength $clocks]} {
        set group registers
    } elseif {[is_buffer $master] && ![info exists synthesized($name)]} {
        set group [layout_buffer_group $inst]
    } else {
        set group combinational
    }
    if {![info exists signoff_power($name)]} {
        lappend unplaced "$name (not in instances.tsv)"
        continue
    }
    lassign $signoff_power($name) cell internal switching leakage
    if {$cell ne [$master getName]} {
        lappend unplaced "$name (instances.tsv has $cell, the database [$master getName])"
        continue
    }
    set seen($name) 1
    incr matched
    dict incr masters_of($group) [$master getName]
    if {$group eq "registers"} {
        lappend registers $inst
    }
    lassign $sum($group) count group_internal group_switching group_leakage
    set sum($group) [list [incr count] [expr {$group_internal + $internal}] [expr {$group_switching + $switching}] \
        [expr {$group_leakage + $leakage}]]
}
foreach name [array names signoff_power] {
    if {![info exists seen($name)]} {
        lappend unplaced "$name (in instances.tsv, not in the database)"
    }
}

set lines {}
lappend lines [format "%-18s %7s %10s %10s %10s %10s %7s" group cells internal switching leakage total share]
set sum_mw 0.0
foreach group $groups {
    lassign $sum($group) count internal switching leakage
    set group_mw [expr {($internal + $switching + $leakage) * 1e3}]
    set sum_mw [expr {$sum_mw + $group_mw}]
    lappend lines [format "%-18s %7d %10.3f %10.3f %10.4f %10.3f %6.1f%%" $group $count [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $group_mw [expr {100.0 * $group_mw / $total_mw}]]
}
lappend lines [format "%-18s %7d %43.3f   (sign-off %.3f mW)" sum $matched $sum_mw $total_mw]
if {[llength $other_clock_drivers]} {
    lappend lines "other cells on clock nets: [join $other_clock_drivers {, }]"
}
puts [join $lines \n]
foreach group $groups {
    if {![info exists masters_of($group)]} continue
    set counts [lsort -stride 2 -index 1 -integer -decreasing $masters_of($group)]
    puts "$group: [lrange $counts 0 15]"
}

# the result is written only when every instance has its group and the groups make up the total
if {[llength $unplaced]} {
    puts "[llength $unplaced] instances in no group, the first:"
    puts [join [lrange $unplaced 0 19] \n]
    exit 1
}
if {abs($sum_mw - $total_mw) > 0.01} {
    puts [format "the groups add up to %.4f mW, sign-off's total is %.4f mW" $sum_mw $total_mw]
    exit 1
}

# workload activity on every pin, as sign-off annotated it
read_spef $::env(SPEF_TYPICAL)
source $::env(POWER_DIR)/ports.sdc
set activity_file [open $::env(ACTIVITY)]
set row 0
while {[gets $activity_file line] >= 0} {
    incr row
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        set activity([subst -nocommands -novariables $name]) [list $density $duty]
    } elseif {[string match "foreach *" $line]} {
        break
    } else {
        error "activity line $row not read: $line"
    }
}
close $activity_file

set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
}
puts "annotated pins and ports: $annotated of [array size activity]"

# registers' internal power with the workload, then again with the clock alone: every pin but the clock pin
# keeps its duty at a density of 0, so the Liberty's state conditions weigh the clock pin's tables as before
set scene [sta::cmd_scene]
set register_pins {}
set held 0
set held_clock_mw 0.0
set idle 0
set normal_internal 0.0
set signoff_internal 0.0
foreach inst $registers {
    set sta_inst [get_cells [$inst getName]]
    set name [string map {\\ {}} [$inst getName]]
    lassign [master_pins [$inst getMaster]] clocks
    set normal_internal [expr {$normal_internal + [lindex [sta::instance_power $sta_inst $scene] 0]}]
    set clock_density [lindex $activity($name.[lindex $clocks 0]) 0]
    set q_density [lindex $activity($name.Q) 0]
    if {$clock_density == 0} {
        incr idle
    } elseif {$q_density < 0.01 * $clock_density / 2} {
        set held_register($name) 1
    }
    foreach pin [get_pins -of_objects $sta_inst] {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name in $clocks || ![info exists activity($name.$pin_name)]} continue
        lappend register_pins $pin [lindex $activity($name.$pin_name) 1]
    }
}
foreach {pin duty} $register_pins {
    set_power_activity -pins $pin -density 0 -duty $duty
}

set clock_internal 0.0
foreach inst $registers {
    set name [string map {\\ {}} [$inst getName]]
    set internal [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 0]
    set clock_internal [expr {$clock_internal + $internal}]
    set signoff_internal [expr {$signoff_internal + [lindex $signoff_power($name) 1]}]
    if {[info exists held_register($name)]} {
        incr held
        set held_clock_mw [expr {$held_clock_mw + $internal * 1e3}]
    }
}

lappend lines ""
lappend lines [format "register internal power, sign-off %.3f mW, this run %.3f mW" [expr {$signoff_internal * 1e3}] \
    [expr {$normal_internal * 1e3}]]
lappend lines [format "  clock alone      %8.3f mW (%.1f%% of this run's)" [expr {$clock_internal * 1e3}] \
    [expr {100.0 * $clock_internal / $normal_internal}]]
lappend lines [format "  data and output  %8.3f mW" [expr {($normal_internal - $clock_internal) * 1e3}]]
lappend lines [format "registers whose Q toggles in under 1%% of their clock cycles: %d of %d, clock alone %.3f mW" \
    $held [llength $registers] $held_clock_mw]
lappend lines "registers with a stopped clock: $idle"
puts [join [lrange $lines end-5 end] \n]

set out [open $::env(RESULT) w]
puts $out [join $lines \n]
close $out
