set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
source $flow_dir/procs.tcl

set_thread_count $::env(THREADS)
read_db $::env(DATABASE)

# timing on sign-off's extraction of the routed chip, one file a corner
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
set sdc [lindex $::env(MODE_SDC) 0]
read_sdc -mode func $sdc
define_scene func_slow -mode func -liberty $slow_liberty -spef slow
define_scene func_fast -mode func -liberty $fast_liberty -spef fast
set_mode func
set_propagated_clock [all_clocks]

# the farthest banks' paths: read data into the age registers, the sequencer and the history into the
# address registers, and the SRAM into its read-data registers
set paths {
    read_data_to_age {u_core.u_history.g_bank[BANK].u_bank.read_data*/CLK} {u_core.u_engine.*}
    to_address {u_core.u_engine.* u_core.u_history.*} {u_core.u_history.g_bank[BANK].u_bank.address*/D}
    sram_to_read_data {u_core.u_history.g_bank[BANK].u_bank.u_sram.u_macro/A_CLK} {u_core.u_history.g_bank[BANK].u_bank.read_data*/D}
}

proc worst_path {scene delay from to} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -from $from -to $to -sort_by_slack] 0]
    if {$path eq ""} {
        error "no $delay path from [lindex [get_full_name $from] 0] to [lindex [get_full_name $to] 0]"
    }
    return $path
}

set out [open $::env(RESULT) w]
puts $out [format "%-6s %-18s %-6s %9s %9s  %s" bank path corner setup hold "worst setup path"]
foreach bank $::env(BANKS) {
    foreach {name from to} $paths {
        set from_pins [get_pins [string map [list BANK $bank] $from] -quiet]
        set to_pins [get_pins [string map [list BANK $bank] $to] -quiet]
        if {![llength $from_pins]} {
            set from_pins [get_cells [string map [list BANK $bank] $from] -quiet]
        }
        if {![llength $to_pins]} {
            set to_pins [get_cells [string map [list BANK $bank] $to] -quiet]
        }
        if {![llength $from_pins] || ![llength $to_pins]} {
            error "bank $bank, $name: a pattern matches nothing"
        }
        foreach corner {slow fast} {
            set setup [worst_path func_$corner max $from_pins $to_pins]
            set hold [worst_path func_$corner min $from_pins $to_pins]
            puts $out [format "%-6s %-18s %-6s %+9.3f %+9.3f  %s -> %s" $bank $name $corner \
                [expr {[$setup slack] * 1e9}] [expr {[$hold slack] * 1e9}] \
                [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]]
        }
    }
}
close $out
