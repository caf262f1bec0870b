set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/procs.tcl

set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# timing on sign-off's extraction at the fast corner, in both modes
set ::clock_tree_built 1
foreach file $fast_liberty {
    read_liberty $file
}
# a stage ahead of the extraction is judged on placement estimates, when asked for by name
set estimated [expr {$::env(SPEF_FAST) eq "placement"}]
if {!$estimated && ![file isfile $::env(SPEF_FAST)]} {
    error "no parasitics for the fast corner: $::env(SPEF_FAST)"
}
if {!$estimated} {
    read_spef -name fast $::env(SPEF_FAST)
}
set modes {}
foreach file $::env(MODE_SDC) {
    set mode [file rootname [file tail $file]]
    read_sdc -mode $mode $file
    if {$estimated} {
        define_scene ${mode}_fast -mode $mode -liberty $fast_liberty
    } else {
        define_scene ${mode}_fast -mode $mode -liberty $fast_liberty -spef fast
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
    lappend modes $mode
}

if {$estimated} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# the endpoints behind each delay cell, through further delay cells and buffers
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

# the register that starts the tightest hold path in mode shift through a delay cell to a pin, or NULL for a port
proc hold_launch {inst pin} {
    set_mode shift
    with_output_to_variable text {report_checks -scenes shift_fast -path_delay min -through [get_pins [$inst getName]/X] \
        -to $pin -format full}
    if {![regexp {Startpoint: (\S+)} $text -> start]} {
        return NULL
    }
    set inst [[ord::get_db_block] findInst $start]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $start]]
    }
    return $inst
}

# each delay cell by the class of its endpoints: scan shift into SCD, the SRAM inputs, the reset pins, and
# for data pins the mode whose hold check is the tighter one. Data pins are also counted by whether the
# launching register's clock tree is another than the capturing one's, a path that only mode shift times.
set capture_tolerance 1e-12
set counts [dict create]
set between_trees 0
set cells 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || ![regexp {^sg13g2_(dlygate|buf)} [[$inst getMaster] getName]]} continue
    incr cells
    set classes {}
    foreach iterm [hold_endpoints $inst] {
        set pin [[$iterm getMTerm] getName]
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
            lappend classes sram_input
        } elseif {$pin eq "SCD"} {
            lappend classes scan_shift
        } elseif {$pin eq "RESET_B"} {
            lappend classes reset
        } else {
            set name [get_pins [$load getName]/$pin]
            set slacks {}
            foreach mode $modes {
                set_mode $mode
                set path [lindex [find_timing_paths -scenes ${mode}_fast -path_delay min -to $name] 0]
                lappend slacks [expr {$path eq "" ? inf : [$path slack]}]
            }
            # most paths are timed alike in both modes and differ only by the timer's rounding, well under
            # 1 ps, so only a check that is tighter in shift by 1 ps or more counts as capture
            lappend classes [expr {[lindex $slacks 1] < [lindex $slacks 0] - $capture_tolerance ? "capture" : "functional"}]
            set launch [hold_launch $inst $name]
            if {$launch ne "NULL" && [$launch findITerm CLK] ne "NULL" && [$load findITerm CLK] ne "NULL" &&
                    [lindex [clock_root $launch] 0] ne [lindex [clock_root $load] 0]} {
                lappend classes between_trees
            }
        }
    }
    foreach class [lsort -unique $classes] {
        dict incr counts $class
    }
}

set out [open $::env(RESULT) w]
puts $out "cells from hold repair: $cells"
set ties {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    set kind [expr {[string match $spare_pattern [$inst getName]] ? "spare" : [regexp $revision_pattern [string map {\\ {}} [$inst getName]]] ? "revision" : "design"}]
    dict incr ties "$master $kind"
}
foreach kind {design spare revision} {
    foreach master {sg13g2_tiehi sg13g2_tielo} {
        puts $out [format "%-12s %-8s %6d" $master $kind [expr {[dict exists $ties "$master $kind"] ? [dict get $ties "$master $kind"] : 0}]]
    }
}
foreach class {scan_shift capture sram_input reset functional between_trees} {
    puts $out [format "%-12s %6d" $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
}
close $out
