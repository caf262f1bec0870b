set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_def $::env(DEF)
set block [ord::get_db_block]

# the cells that the ECO added or took from the spares, from its change report, and the box round them
set names {}
set file [open $::env(CHANGES)]
foreach line [split [read $file] \n] {
    if {[regexp {^(?:added|used) (\S+) } $line -> name] && ![string match eco_fill_* $name]} {
        lappend names [string map {\\ {}} $name]
    }
}
close $file
set xs {}
set ys {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$name is not in $::env(DEF)"
    }
    gui::highlight_inst $name 0
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
if {![llength $xs]} {
    error "no ECO cell in $::env(DEF)"
}
set margin 40000
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {$value / 1000.0}}]
puts "area $area"
save_image -area $area -resolution $::env(RESOLUTION) \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
    -display_option {Nets/Scan false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(RESULT)
exit
