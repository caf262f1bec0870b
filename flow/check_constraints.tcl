set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

set_thread_count $::env(THREADS)

read_db $::env(DATABASE)

# every constraint matches an object
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {STA-[0-9]+\][^\n]*not found} $sdc_messages]} {
    error "a constraint of $::env(SDC) matches nothing"
}

# every endpoint is constrained, but for a forwarded clock's own port
source $platform/setRC.tcl
estimate_parasitics -placement
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set report [sta::redirect_string_end]
set unconstrained {}
foreach line [split $report \n] {
    if {[string match {  *} $line] && [string trim $line] ni $clock_sources} {
        lappend unconstrained [string trim $line]
    }
}
if {[llength $unconstrained]} {
    puts $report
    error "$::env(SDC) leaves [llength $unconstrained] endpoints unconstrained, such as [lindex $unconstrained 0]"
}
