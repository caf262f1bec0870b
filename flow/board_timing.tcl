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

# rows of the board timing sheet: mode, direction, ports, reference clock and its edge
set sheet {
    func  input  {vid_data[*] vid_valid vid_sol vid_sos} clk_vid     rise
    func  output {det_data[*] det_valid det_last}        clk_det_out rise
    func  input  {det_ready}                             clk_det_out rise
    func  output {spi_miso}                              clk_spi     fall
    func  input  {spi_mosi spi_cs_n}                     clk_spi     rise
    shift input  {scan_in[*] scan_en}                    clk_scan    rise
    shift output {scan_out[*]}                           clk_scan    rise
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

# the worst path of one port against the reference clock, into a register or macro check or out of a
# register. Bounds of set_max_delay are skipped, and so are paths from input to output, which can be an
# output's worst, so several paths to an output are searched.
proc worst_end {scene delay direction port reference} {
    if {$direction eq "input"} {
        set search [list -from $port -group_path_count 100000 -endpoint_path_count 1]
    } else {
        set search [list -to $port -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint]
    }
    foreach end [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack {*}$search] {
        if {$direction eq "input"} {
            if {!([$end is_check] || [$end is_latch_check] || [$end is_gated_clock] || [$end is_data_check])} continue
            if {[$end source_clk] eq "NULL" || [get_name [$end source_clk]] ne $reference} continue
        } else {
            if {![$end is_output_delay] || [[$end startpoint] is_top_level_port]} continue
            if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $reference} continue
        }
        return $end
    }
    error "$scene: no $delay path [expr {$direction eq "input" ? "from" : "to"}] [get_full_name $port] timed against $reference"
}

# the path again as report_checks prints it, with the launching edge, the external delay and the reference
# clock's latency read from it
proc path_figures {scene delay direction port end} {
    if {$direction eq "input"} {
        set ends [list -from $port -to [$end pin]]
    } else {
        set ends [list -from [$end startpoint] -to $port]
    }
    with_output_to_variable text {
        report_checks -scenes $scene -path_delay $delay {*}$ends -format full -digits 3
    }
    set number {(-?[0-9]+\.[0-9]+)}
    set edges [regexp -all -inline "$number +$number +clock (\\S+) \\((rise|fall) edge\\)" $text]
    if {[llength $edges] != 10} {
        error "$scene: no launching and capturing edge in the report of [get_full_name $port]"
    }
    lassign $edges _ _ launch launch_clock launch_edge _ _ capture capture_clock capture_edge
    if {![regexp "$number +$number +(\[v^\] +)?$direction external delay" $text -> external]} {
        error "$scene: no $direction delay in the report of [get_full_name $port]"
    }
    if {![regexp "$number +slack \\((MET|VIOLATED)\\)" $text -> reported]} {
        error "$scene: no slack in the report of [get_full_name $port]"
    }
    set slack [ns [$end slack]]
    if {abs($reported - $slack) > 0.0015} {
        error "$scene: report of [get_full_name $port] shows slack $reported, not [format %.3f $slack]"
    }

    # latency of the reference clock as the timer places its edge at the external delay
    set latencies [regexp -all -inline "$number +$number +clock network delay \\((?:propagated|ideal)\\)" $text]
    set latency [lindex $latencies [expr {$direction eq "input" ? 1 : 4}]]
    if {$direction eq "output"} {
        set external [expr {$external == 0 ? 0.0 : -$external}]
    }
    if {abs($capture - [ns [$end target_clk_time]]) > 0.0015} {
        error "$scene: report of [get_full_name $port] captures at $capture, not [format %.3f [ns [$end target_clk_time]]]"
    }
    return [dict create slack $slack external $external launch $launch launch_clock "$launch_clock $launch_edge" \
        capture $capture capture_clock "$capture_clock $capture_edge" latency $latency text $text]
}

# the last edge of the reference clock of the given sense at or before a time
proc reference_edge {clock edge time} {
    set clock [get_clocks $clock]
    set period [get_property $clock period]
    set first [ns [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    return [expr {$first + floor(($time - $first) / $period + 1e-6) * $period}]
}

# each figure from one port's worst path; the port kept is the one that binds the board most
proc port_figure {direction delay reference edge path} {
    dict with path {
        if {$direction eq "input" && $delay eq "max"} {
            set value [expr {$capture - $launch - $external - $slack}]
            set rule [format "%.3f - %.3f - %.3f" [expr {$capture - $launch}] $external $slack]
            set figure "setup needed before the capturing edge"
            # paths of one port may end on edges of either sense, so ports are compared by their latest arrival
            set rank [expr {-($external + $slack)}]
        } elseif {$direction eq "input"} {
            set value [expr {$external - $slack}]
            set rule [format "%.3f - %.3f" $external $slack]
            set figure "hold needed after the launching edge"
            set rank $value
        } else {
            set start [reference_edge $reference $edge $launch]
            if {$delay eq "max"} {
                set value [expr {$capture - $start - $external - $slack}]
                set rule [format "%.3f - %.3f - %.3f" [expr {$capture - $start}] $external $slack]
                set figure "latest change after the edge"
                set rank $value
            } else {
                set value [expr {$capture - $start - $external + $slack}]
                set rule [format "%.3f %s %.3f + %.3f" [expr {$capture - $start}] [expr {$external > 0 ? "-" : "+"}] \
                    [expr {abs($external)}] $slack]
                set figure "earliest change after the edge"
                set rank [expr {-$value}]
            }
        }
    }
    return [dict merge $path [dict create value $value rule $rule figure $figure rank $rank]]
}

set lines {}
set reports {}
foreach {mode direction patterns reference edge} $sheet {
    if {$mode ni $modes} {
        error "no constraints for mode $mode"
    }
    set_mode $mode
    set ports {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {![llength $found]} {
            error "$pattern matches no port"
        }
        lappend ports {*}$found
    }
    lappend lines "" "[join $patterns {, }] against $reference [expr {$edge eq "rise" ? "rising" : "falling"}], mode $mode"

    foreach corner {slow fast} {
        set scene ${mode}_$corner
        foreach delay {max min} {
            set worst {}
            foreach port $ports {
                set path [path_figures $scene $delay $direction $port [worst_end $scene $delay $direction $port $reference]]
                set path [port_figure $direction $delay $reference $edge $path]
                if {![dict size $worst] || [dict get $path rank] > [dict get $worst rank]} {
                    set worst [dict merge $path [dict create port [get_full_name $port]]]
                }
            }
            dict with worst {
                lappend lines [format "  %-4s %-38s %7.3f ns = %-26s %-12s slack %7.3f  %s delay %7.3f  launch %-13s %6.3f  capture %-13s %6.3f  %s latency %6.3f" \
                    $corner $figure $value $rule $port $slack $direction $external $launch_clock $launch $capture_clock $capture \
                    $reference $latency]
                lappend reports "$scene: $figure, $port" $text
            }
        }
    }
}

# irq against its bound from the launching register's clock pin, which the sheet gives beside the rows above
set_mode func
lappend lines "" "irq against its set_max_delay bound from the register's clock pin, mode func"
foreach corner {slow fast} {
    set ends [find_timing_paths -scenes func_$corner -path_delay max -to [get_ports irq]]
    if {[llength $ends] != 1} {
        error "func_$corner: no bounded path to irq"
    }
    set end [lindex $ends 0]
    set arrival [ns [$end data_arrival_time]]
    set slack [ns [$end slack]]
    lappend lines [format "  %-4s %-38s %7.3f ns  bound %7.3f  slack %7.3f  register %s" $corner "arrival after the register's clock pin" \
        $arrival [expr {$arrival + $slack}] $slack [regsub {/[^/]+$} [get_full_name [$end startpoint]] {}]]
    with_output_to_variable text {
        report_checks -scenes func_$corner -path_delay max -to [get_ports irq] -format full -digits 3
    }
    lappend reports "func_$corner: irq" $text
}

# written only when every row is found
set file [open $::env(RESULT) w]
puts $file "Chip figures at the pins for the board timing sheet"
puts $file "setup needed = capture - launch - input delay - setup slack, before the capturing edge"
puts $file "hold needed = input delay - hold slack, after the launching edge"
puts $file "latest change = capture - reference edge - output delay - setup slack"
puts $file "earliest change = capture - reference edge - output delay + hold slack"
puts $file "Times are ns from the ideal edges. The reference clock's edge at its pin lies the given latency after its ideal edge."
puts $file [join $lines \n]
close $file
set file [open [file rootname $::env(RESULT)]_paths.rpt w]
puts $file [join $reports \n]
close $file
