set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

set_thread_count $::env(THREADS)

read_verilog $::env(NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
set dbu2 [expr {double([$block getDefUnits]) ** 2}]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / $dbu2}]

# units are the core's children, with the engine's and the history's own children apart
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match PAD* [$master getType]]} continue
    set path [split [regsub {^u_core\.} [string map {\\ {}} [$inst getName]] {}] .]
    set unit [lindex $path 0]
    if {$unit in {u_engine u_history} && ![string match _* [lindex $path 1]] && [llength $path] > 2} {
        append unit . [regsub {\[[0-9]+\]$} [lindex $path 1] {}]
    }
    if {[llength $path] == 1 || [string match _* $unit]} {
        set unit u_core
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    set flop [string match sg13g2_*df* [$master getName]]
    dict update units $unit figures {
        if {![info exists figures]} {
            set figures {0 0 0.0 0.0}
        }
        lassign $figures cells flops plain scan
        set figures [list [incr cells] [expr {$flops + $flop}] [expr {$plain + $area}] \
            [expr {$scan + ($flop ? $scan_area : $area)}]]
    }
}

set out [open $::env(RESULT) w]
puts $out [format "%-28s %8s %8s %12s %12s" unit cells flops area_um2 scan_um2]
set totals {0 0 0.0 0.0}
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] cells flops plain scan
    puts $out [format "%-28s %8d %8d %12.0f %12.0f" $unit $cells $flops $plain $scan]
    set totals [lmap total $totals value [dict get $units $unit] {expr {$total + $value}}]
}
lassign $totals cells flops plain scan
puts $out [format "%-28s %8d %8d %12.0f %12.0f" total $cells $flops $plain $scan]

set cell_mm2 [expr {$scan / 1e6}]
set keepout_mm2 [expr {$keepout_size ** 2 / 1e6}]
set core_mm2 [expr {$core_width * $core_height / 1e6}]
set needed_mm2 [expr {($cell_mm2 + $sram_area_mm2) / $utilization_target + $keepout_mm2}]
puts $out [format "utilization %.1f%% in the %.2f x %.2f um core; %.0f%% needs %.3f mm2 (%.0f um square)" \
    [expr {100 * ($cell_mm2 + $sram_area_mm2) / ($core_mm2 - $keepout_mm2)}] $core_width $core_height \
    [expr {100 * $utilization_target}] $needed_mm2 [expr {1000 * sqrt($needed_mm2)}]]
close $out
