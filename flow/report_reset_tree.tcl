set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/procs.tcl

set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# mode func at the slow corner alone, since with both corners loaded the divided clock mixes their latencies
set ::clock_tree_built 1
set spef $::env(SPEF_SLOW)
if {![file isfile $spef]} {
    error "no parasitics for the slow corner: $spef"
}
read_spef -name slow $spef
read_sdc -mode func $::env(SDC)
define_scene func_slow -mode func -liberty $slow_liberty -spef slow
set_mode func
set_propagated_clock [all_clocks]

# the reset pins below the synchronizer, and the buffers between, each kept as built or added by repair
set driver [$block findInst $detection_reset_driver]
set loads {}
set kept {}
set added {}
set pending [list [[$driver findITerm X] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [lindex [lmap pin [$inst getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}] 0]
        if {[$inst findITerm CLK] eq "NULL" && $output ne "" && [$output getNet] ne "NULL"} {
            if {[$inst isDoNotTouch]} {
                lappend kept [$inst getName]
            } else {
                lappend added [$inst getName]
            }
            lappend pending [$output getNet]
        } else {
            lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {![llength $loads]} {
    error "no loads below $detection_reset_driver"
}

set out [open $::env(RESULT) w]
puts $out "kept_buffers [llength $kept]"
puts $out "added_cells [llength $added] [lsort $added]"
puts $out "loads [llength $loads]"
set worst inf
foreach load $loads {
    set path [lindex [find_timing_paths -scenes func_slow -path_delay max -to [get_pins $load]] 0]
    if {$path eq ""} {
        error "no recovery path to $load"
    }
    set slack [expr {[$path slack] * 1e9}]
    set worst [expr {min($worst, $slack)}]
    puts $out [format "load %s slack %.3f" $load $slack]
}
puts $out [format "worst %.3f" $worst]
close $out
