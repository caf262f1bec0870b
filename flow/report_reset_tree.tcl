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
set driver [$block findInst [file dirname $::env(RESET_DRIVER)]]
if {$driver eq "NULL" || [$driver findITerm [file tail $::env(RESET_DRIVER)]] eq "NULL"} {
    error "no reset driver $::env(RESET_DRIVER)"
}
# cells of the synthesized netlist are the reset's logic; a buffer or inverter that is neither kept nor there
# was added by repair
set synthesized {}
set channel [open $::env(SYNTH_NETLIST)]
foreach {- name} [regexp -all -inline {\n\s*sg13g2_\w+\s+(\S+)\s*\(} [read $channel]] {
    dict set synthesized [string map {\\ {}} $name] 1
}
close $channel
if {![dict size $synthesized]} {
    error "no cells in $::env(SYNTH_NETLIST)"
}

# the reset's logic loads, such as the clock gates' enables, are ordinary data paths and are only counted
set loads {}
set logic_loads 0
set kept {}
set added {}
set pending [list [[$driver findITerm [file tail $::env(RESET_DRIVER)]] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set synthesis_cell [dict exists $synthesized [string map {\\ {}} [$inst getName]]]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] && !$synthesis_cell} {
            if {[$inst isDoNotTouch]} {
                lappend kept [$inst getName]
            } else {
                lappend added [$inst getName]
            }
            set output [lindex [lmap other [$inst getITerms] {if {[$other isOutputSignal]} {set other} else continue}] 0]
            lappend pending [$output getNet]
        } elseif {$pin in {RESET_B SET_B}} {
            lappend loads "[$inst getName]/$pin"
        } else {
            incr logic_loads
        }
    }
}
if {![llength $loads]} {
    error "no reset pins below $::env(RESET_DRIVER)"
}

set out [open $::env(RESULT) w]
puts $out "kept_buffers [llength $kept]"
puts $out "added_cells [llength $added] [lsort $added]"
puts $out "logic_loads $logic_loads"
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
