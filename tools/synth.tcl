source flow/settings.tcl
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/$sram_master.lef

# the cell library comes first because it sets the time unit
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $::env(SRAM_LIBERTY_DIR)/${sram_master}_slow_1p08V_125C.lib

set_dont_use $dont_use_cells

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy $::env(SYNTH_UNITS)

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# scan inputs are read only once the chains are stitched
set_dont_touch [get_cells u_pad_*]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
