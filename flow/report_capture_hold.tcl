set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/procs.tcl

set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# timing at both corners in both modes, on sign-off's extraction or on placement estimates
set ::clock_tree_built 1
foreach file $fast_liberty {
    read_liberty $file
}
set estimated [expr {$::env(SPEF_FAST) eq "placement"}]
foreach corner {fast slow} {
    set spef $::env(SPEF_[string toupper $corner])
    if {($spef eq "placement") != $estimated} {
        error "both corners must be extracted or both estimated: $::env(SPEF_FAST), $::env(SPEF_SLOW)"
    }
    if {!$estimated && ![file isfile $spef]} {
        error "no parasitics for the $corner corner: $spef"
    }
    if {!$estimated} {
        read_spef -name $corner $spef
    }
}
set modes {}
foreach file $::env(MODE_SDC) {
    set mode [file rootname [file tail $file]]
    read_sdc -mode $mode $file
    foreach corner {fast slow} {
        set liberty [set ${corner}_liberty]
        if {$estimated} {
            define_scene ${mode}_$corner -mode $mode -liberty $liberty
        } else {
            define_scene ${mode}_$corner -mode $mode -liberty $liberty -spef $corner
        }
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
    lappend modes $mode
}
if {$modes ne {func shift}} {
    error "the modes must be func and shift in this order, not $modes"
}
if {$estimated} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

proc is_hold_cell {inst} {
    return [expr {[string match hold* [$inst getName]] && [regexp {^sg13g2_(dlygate|buf)} [[$inst getMaster] getName]]}]
}

# the endpoints behind a delay cell, through further delay cells and buffers
proc hold_endpoints {inst} {
    set endpoints {}
    set pending [list [[$inst findITerm X] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^sg13g2_(dlygate|buf)} [[$load getMaster] getName]]} {
                lappend pending [[$load findITerm X] getNet]
            } else {
                lappend endpoints $iterm
            }
        }
    }
    return $endpoints
}

proc pin_instance {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        return [list [get_full_name $pin] port]
    }
    return [list [get_full_name $cell] [get_property $cell ref_name]]
}

# the instances that a clock path passes from its source to the register's clock pin
proc clock_route {pins} {
    set route {}
    foreach pin $pins {
        set entry [pin_instance $pin]
        if {[lindex $route end] ne $entry} {
            lappend route $entry
        }
    }
    return $route
}

proc latch_gates {route} {
    set gates [lmap entry $route {if {[string match *lgcp* [lindex $entry 1]]} {lindex $entry 0} else continue}]
    return [expr {[llength $gates] ? [join $gates ,] : "-"}]
}

proc tree_buffers {route} {
    return [llength [lsearch -all -regexp [lmap entry $route {lindex $entry 1}] {^sg13g2_(buf|inv)_}]]
}

proc db_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc location {inst} {
    if {$inst eq "NULL"} {
        return "-"
    }
    lassign [center $inst] x y
    return [format "%.1f,%.1f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc root_of {inst} {
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        return [list - 0]
    }
    return [clock_root $inst]
}

# the tightest path through a delay cell to an endpoint, or an empty string
proc hold_path {inst endpoint scene} {
    return [lindex [find_timing_paths -scenes $scene -path_delay min -through [get_pins [$inst getName]/X] -to $endpoint] 0]
}

# delay and count of the hold cells on a path
proc hold_cell_delay {path} {
    set delay 0.0
    set chain 0
    set previous 0.0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        lassign [pin_instance $pin] name master
        if {[string match hold* $name] && [regexp {^sg13g2_(dlygate|buf)} $master] &&
                [get_property $pin direction] eq "output"} {
            set delay [expr {$delay + $arrival - $previous}]
            incr chain
        }
        set previous $arrival
    }
    return [list $delay $chain]
}

# one row per mode for a delay cell and one of its endpoints, on the tightest path through the cell
proc trace_row {inst endpoint mode} {
    set_mode $mode
    set row [list [$inst getName] [get_full_name $endpoint] $mode]
    set slow_path [hold_path $inst $endpoint ${mode}_slow]
    if {$slow_path eq "" || ![$slow_path is_check]} {
        set slow [list - - -]
    } else {
        set slow [list [format %.4f [expr {[$slow_path slack] * 1e9}]] [format %.4f [lindex [hold_cell_delay $slow_path] 0]] \
            [get_full_name [get_property $slow_path startpoint]]]
    }
    set path [hold_path $inst $endpoint ${mode}_fast]
    if {$path eq "" || ![$path is_check]} {
        return [concat $row [lrepeat 20 -] $slow]
    }
    set start [get_full_name [get_property $path startpoint]]
    lassign [hold_cell_delay $path] cell_delay chain

    # clock paths from the source, their common part and the branches after it
    set pins [lreverse [[$path path] pins]]
    set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
    set launch_route [clock_route [lrange $pins 0 [expr {$index - 1}]]]
    if {[lindex $launch_route end 1] eq "port"} {
        set launch_route [lrange $launch_route 0 end-1]
    }
    set capture_route [clock_route [lreverse [[$path target_clk_path] pins]]]
    set common 0
    while {$common < [llength $launch_route] && $common < [llength $capture_route] &&
            [lindex $launch_route $common] eq [lindex $capture_route $common]} {
        incr common
    }
    set common_point [expr {$common ? [lindex $capture_route [expr {$common - 1}] 0] : "none"}]
    set launch_branch [lrange $launch_route $common end-1]
    set capture_branch [lrange $capture_route $common end-1]

    set capture_latency [expr {[$path target_clk_delay] * 1e9}]
    set launch_latency [expr {$capture_latency + [$path clk_skew] * 1e9}]
    set crpr [expr {[$path check_crpr] * 1e9}]
    set launch [db_instance [lindex $launch_route end 0]]
    set capture [db_instance [lindex $capture_route end 0]]
    set start_clock [$path startpoint_clock]
    set end_clock [$path endpoint_clock]
    lappend row [format %.4f [expr {[$path slack] * 1e9}]] [format %.4f $cell_delay] $chain \
        [expr {$launch eq "NULL" ? $start : [$launch getName]}] \
        [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}] \
        [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}] \
        [expr {$launch eq "NULL" ? "port" : [[$launch getMaster] getName]}] \
        {*}[root_of $launch] {*}[root_of $capture] \
        [expr {$launch eq "NULL" ? "-" : [format %.4f $launch_latency]}] [format %.4f $capture_latency] [format %.4f $crpr] \
        $common_point [latch_gates $launch_branch] [latch_gates $capture_branch] \
        [tree_buffers $launch_branch] [tree_buffers $capture_branch] [location $launch] {*}$slow
    return $row
}

set columns {
    cell endpoint mode slack cell_delay chain launch start_clock end_clock launch_master launch_root launch_inverted
    capture_root capture_inverted launch_latency capture_latency crpr common_point launch_gates capture_gates
    launch_buffers capture_buffers launch_location slow_slack slow_cell_delay slow_start capture_location
}
set out [open $::env(RESULT) w]
puts $out [join $columns \t]
set cells 0
set traced 0
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    set rows {}
    foreach iterm [hold_endpoints $inst] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$load getMaster] isBlock] || $pin in {SCD RESET_B}} continue
        set endpoint [get_pins [$load getName]/$pin]
        set slacks {}
        foreach mode $modes {
            set_mode $mode
            set path [lindex [find_timing_paths -scenes ${mode}_fast -path_delay min -to $endpoint] 0]
            lappend slacks [expr {$path eq "" ? inf : [$path slack]}]
        }
        if {[lindex $slacks 1] >= [lindex $slacks 0]} continue
        foreach mode $modes {
            lappend rows [concat [trace_row $inst $endpoint $mode] [location $load]]
        }
    }
    if {![llength $rows]} continue
    incr cells
    foreach row $rows {
        puts $out [join $row \t]
        incr traced
    }
}
close $out
puts "capture hold cells: $cells, rows: $traced"
