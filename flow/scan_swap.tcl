set scan_enable_net [[[pad_instance scan_en] findITerm p2c] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_flop_twins $master]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_flop_twins $master]] ${name}_twin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable_net
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan flops swapped: $swapped"
