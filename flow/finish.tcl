set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

set_thread_count $::env(THREADS)
read_db $::env(DATABASE)

global_connect
check_placement -verbose
check_antennas
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $::env(RESULT)
