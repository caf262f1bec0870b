set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# the equivalence check's copy has no scan outputs, as the RTL's are tied low
if {[info exists ::env(REMOVE_PORTS)]} {
    set removed 0
    foreach port [$block getBTerms] {
        foreach pattern $::env(REMOVE_PORTS) {
            if {[string match $pattern [$port getName]]} {
                odb::dbBTerm_destroy $port
                incr removed
                break
            }
        }
    }
    if {$removed == 0} {
        error "no port matches $::env(REMOVE_PORTS)"
    }
    puts "ports removed: $removed"
}

write_verilog -remove_cells $physical_cells $::env(RESULT)
