set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

set_thread_count $::env(THREADS)
set faults {}
set forwarded_clocks {}

proc fault {text} {
    puts "FAULT $text"
    lappend ::faults $text
}

# runs a command that reads a view, and counts each warning or error that it prints as a fault
proc read_view {args} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $args} result]
    set messages [utl::teeStringEnd]
    if {$failed} {
        fault "[lindex $args 0] [lindex $args end]: $result"
    }
    foreach line [split $messages \n] {
        if {[regexp {STA-9716\].* pin (\S+) of \S+ has no timing group} $line -> pin] && $pin in $::forwarded_clocks} {
            puts "forwarded clock $pin has no arc in the model"
        } elseif {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
            fault [string trim $line]
        }
    }
}

proc object_net {name} {
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net] || [catch {get_full_name $net} name]} {
        return ""
    }
    return $name
}

# a net of the netlist with supply pins that reaches only the cells' supply pins
proc supply_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

switch $::env(CHECK) {
    abstract {
        # the abstract alone on the technology
        set platform $::env(PLATFORM_DIR)
        read_lef $platform/lef/sg13g2_tech.lef
        read_view read_lef $::env(LEF)
        set master [[ord::get_db] findMaster $design_top]
        if {$master eq "NULL"} {
            error "$::env(LEF) has no macro $design_top"
        }
        set units [[ord::get_db_tech] getDbUnitsPerMicron]

        # die area and signal pins of the final layout
        set def [open $::env(DEF)]
        set die {}
        set signal_pins {}
        set section ""
        while {[gets $def line] >= 0} {
            if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> def_units]} {
                continue
            }
            if {[regexp {^DIEAREA (.*);} $line -> points]} {
                set die [regexp -all -inline {\-?[0-9]+} $points]
            } elseif {[regexp {^PINS } $line]} {
                set section pins
            } elseif {[string match "END PINS*" $line]} {
                break
            } elseif {$section eq "pins" && [regexp {^\s+- (\S+) .*\+ USE SIGNAL} $line -> pin]} {
                lappend signal_pins $pin
            }
        }
        close $def
        if {![llength $die] || ![llength $signal_pins]} {
            error "$::env(DEF) has no die area or no signal pins"
        }

        # size
        set xs [lmap {x y} $die {set x}]
        set ys [lmap {x y} $die {set y}]
        set die_width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($def_units)}]
        set die_height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($def_units)}]
        set width [expr {[$master getWidth] / double($units)}]
        set height [expr {[$master getHeight] / double($units)}]
        if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
            fault [format "macro %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
        }

        # a pin with shapes for every signal port, and no other signal pin
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            set shapes 0
            foreach mpin [$mterm getMPins] {
                incr shapes [llength [$mpin getGeometry]]
            }
            dict set pins [$mterm getName] $shapes
        }
        foreach pin $signal_pins {
            if {![dict exists $pins $pin]} {
                fault "port $pin has no pin in the abstract"
            } elseif {[dict get $pins $pin] == 0} {
                fault "pin $pin has no shape"
            }
        }
        foreach pin [dict keys $pins] {
            if {$pin ni $signal_pins} {
                fault "pin $pin is no port of the layout"
            }
        }

        # an obstruction on every routing layer
        set blocked {}
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                dict set blocked [$layer getName] 1
            }
        }
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] eq "ROUTING" && ![dict exists $blocked [$layer getName]]} {
                fault "no obstruction on [$layer getName]"
            }
        }
        puts [format "abstract %.3f x %.3f um, %d signal pins, obstructions on %s" $width $height [dict size $pins] \
            [join [dict keys $blocked] {, }]]
    }

    timing {
        source $flow_dir/libraries.tcl
        set corner $::env(CORNER)
        set liberty [set [lindex [split $corner _] 0]_liberty]
        if {$liberty ne $slow_liberty} {
            foreach file $liberty {
                read_liberty $file
            }
        }
        read_view read_verilog $::env(NETLIST)
        read_view link_design $design_top

        # parasitics on every net of the netlist
        read_view read_sdc -mode func $::env(SDC)
        read_view read_spef -name $corner $::env(SPEF)
        define_scene $corner -mode func -liberty $liberty -spef $corner
        set_mode func
        with_output_to_variable report {
            report_parasitic_annotation -report_unannotated
        }
        set unrouted {}
        set file [open $::env(UNROUTED)]
        foreach name [split [read $file] \n] {
            if {$name ne ""} {
                dict set unrouted $name 1
            }
        }
        close $file
        set kind ""
        set counts {}
        set listed {}
        set open_outputs 0
        foreach line [split $report \n] {
            if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
                dict set counts $kind $count
                dict set listed $kind 0
            } elseif {[regexp {^ (\S+)$} $line -> driver] && $kind ne ""} {
                dict incr listed $kind
                set net [object_net $driver]
                if {$net eq ""} {
                    incr open_outputs
                } elseif {[dict exists $unrouted $net]} {
                    puts "net $net has no wire in the layout"
                } elseif {![supply_net $net]} {
                    fault "net $net is $kind (driver $driver)"
                }
            } elseif {[string trim $line] ne ""} {
                fault "unread line of the annotation report: $line"
            }
        }
        # the spare cells' outputs are open, so their drivers have no net to annotate
        puts "$open_outputs drivers with an open output"
        foreach kind {unannotated {partially unannotated}} {
            if {![dict exists $counts $kind]} {
                fault "the annotation report gives no count of $kind drivers"
            } elseif {[dict get $counts $kind] != [dict get $listed $kind]} {
                fault "the annotation report counts [dict get $counts $kind] $kind drivers and lists [dict get $listed $kind]"
            }
        }

        # a timing arc at every port of the model, but for ports that the mode holds constant and for the
        # forwarded clock, which the model writer describes by no arc
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                if {[llength [get_ports -quiet [get_full_name $source]]]} {
                    lappend ::forwarded_clocks [get_full_name $source]
                }
            }
        }
        read_view read_liberty $::env(LIBERTY)
        set cell [get_lib_cells -quiet */$design_top]
        if {[llength $cell] != 1} {
            error "$::env(LIBERTY) does not hold exactly one cell $design_top"
        }
        set model_pins {}
        foreach pin [get_lib_pins -of_objects $cell] {
            dict set model_pins [get_name $pin] 0
        }
        foreach arc_set [get_timing_edges -of_objects $cell] {
            dict set model_pins [get_name [$arc_set from]] 1
            dict set model_pins [get_name [$arc_set to]] 1
        }
        set ports {}
        foreach port [get_ports *] {
            if {![supply_net [object_net [get_name $port]]]} {
                lappend ports [get_name $port]
            }
        }
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_ports [get_full_name $source]
            }
        }
        foreach port $ports {
            if {![dict exists $model_pins $port]} {
                fault "port $port is not in the model"
            } elseif {![dict get $model_pins $port]} {
                with_output_to_variable constant {
                    report_constant [get_ports $port]
                }
                # held by case analysis, or by logic behind it, as scan_out is by test_mode
                if {[regexp {^\S+\s+[01](\s|$)} [string trim $constant]]} {
                    puts "port $port held constant by the mode, no arcs"
                } elseif {$port in $clock_ports} {
                    puts "port $port is a forwarded clock, which the model leaves without arcs"
                } else {
                    fault "port $port has no timing arc in the model"
                }
            }
        }
        foreach pin [dict keys $model_pins] {
            if {$pin ni $ports} {
                fault "model pin $pin is no port of the netlist"
            }
        }
        puts [format "%s: %d ports, %d model pins, %d with arcs" $corner [llength $ports] [dict size $model_pins] \
            [llength [lsearch -all [dict values $model_pins] 1]]]
    }

    constraints {
        source $flow_dir/libraries.tcl
        read_view read_verilog $::env(NETLIST)
        read_view link_design $design_top
        read_view read_sdc $::env(SDC)

        # the only endpoint left unconstrained may be a clock's own source port
        set clock_sources {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_sources [get_full_name $source]
            }
        }
        with_output_to_variable report {
            check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -multiple_clock -loops
        }
        set items {}
        set warning ""
        foreach line [split $report \n] {
            if {[regexp {^Warning: (.*)$} $line -> warning]} {
                dict set items $warning {}
            } elseif {[regexp {^  (\S.*)$} $line -> item] && $warning ne ""} {
                dict lappend items $warning $item
            } elseif {[string trim $line] ne ""} {
                fault "unread line of the setup check: $line"
            }
        }
        dict for {warning names} $items {
            if {![llength $names]} {
                fault $warning
            }
            # a spare register's clock pin is tied, so it is unclocked by design
            set spares 0
            foreach name $names {
                if {[string match "*unclocked register*" $warning] && [string match $spare_pattern $name]} {
                    incr spares
                } elseif {![string match "*unconstrained endpoint*" $warning] || $name ni $clock_sources} {
                    fault "[string trimright $warning .]: $name"
                }
            }
            if {$spares} {
                puts "$spares spare register clock pins tied, unclocked by design"
            }
        }
        puts "[llength [all_clocks]] clocks, checked against [llength [get_cells *]] instances"
    }

    default {
        error "no read-back named $::env(CHECK)"
    }
}

if {[llength $faults]} {
    error "[llength $faults] faults in $::env(CHECK)"
}
puts "$::env(CHECK) read back clean"
