set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/procs.tcl

set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# timing on sign-off's extraction of the ECO's final layout, one file a corner
set ::clock_tree_built 1
foreach file $fast_liberty {
    read_liberty $file
}
foreach corner {slow fast} {
    set file $::env(SPEF_[string toupper $corner])
    if {![file isfile $file]} {
        error "no parasitics for the $corner corner: $file"
    }
    read_spef -name $corner $file
}
set modes {}
foreach file $::env(MODE_SDC) {
    set mode [file rootname [file tail $file]]
    read_sdc -mode $mode $file
    lappend modes $mode
}
foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_liberty -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty -spef fast
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# the pins of the cells that the ECO added or took from the spares and of the nets that it routed again, from its
# change report
set pins {}
set cells 0
set nets 0
set file [open $::env(CHANGES)]
foreach line [split [read $file] \n] {
    if {[regexp {^(?:added|used) (\S+) (\S+) } $line -> name master] && ![string match eco_fill_* $name]} {
        lappend pins {*}[get_pins -of_objects [get_cells [string map {\\ {}} $name]]]
        incr cells
    } elseif {[regexp {^net (\S+)$} $line -> name]} {
        lappend pins {*}[get_pins -quiet -of_objects [get_nets [string map {\\ {}} $name]]]
        incr nets
    }
}
close $file
if {$cells == 0 || $nets == 0} {
    error "no added or used cell or routed net in $::env(CHANGES)"
}

set result [open $::env(RESULT) w]
puts $result "paths through the $cells cells that the ECO added or used and the $nets nets that it routed again"
foreach mode $modes {
    foreach corner {slow fast} {
        set scene ${mode}_$corner
        foreach delay {max min} check {setup hold} {
            set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -through $pins -sort_by_slack] 0]
            if {$path eq ""} {
                error "no $check path through the ECO's pins in $scene"
            }
            puts $result [format "%-11s %-5s worst slack %7.3f ns at %s" $scene $check [expr {[$path slack] * 1e9}] \
                [get_full_name [$path pin]]]
            report_checks -scenes $scene -path_delay $delay -through $pins -group_path_count 5 -fields {slew cap fanout} \
                -digits 3 >> [file rootname $::env(RESULT)]_paths.rpt
        }
    }
}
close $result
