proc pad_instance {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        foreach iterm [[$port getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match PAD* [[$inst getMaster] getType]]} {
                return $inst
            }
        }
        error "port $name reaches no pad"
    }
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL"} {
        error "no pad for $name"
    }
    return $inst
}

proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}
