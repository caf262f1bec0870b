# each named net's edges at its driver's output, on an extraction and with no constraints read, so that constant
# nets keep their edges
read_db $::env(DATABASE)
foreach file $::env(LIBERTY) {
    read_liberty $file
}
read_spef $::env(SPEF)
set block [ord::get_db_block]

set out [open $::env(RESULT) w]
puts $out "# net rise_ns fall_ns driver (fastest edges first, then the slowest)"
foreach name $::env(NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "$name has no driver"
    }
    set pin [get_pins [string map {\[ \\\[ \] \\\]} [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    puts $out [format "%s %.4f %.4f %s/%s %.4f %.4f" $name [get_property $pin slew_min_rise] [get_property $pin slew_min_fall] \
        [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [get_property $pin slew_max_rise] \
        [get_property $pin slew_max_fall]]
}
close $out
