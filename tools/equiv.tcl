set top $::env(EQUIV_TOP)
set platform $::env(PLATFORM_DIR)
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

# eqcheck refuses a path through a symbolic link and inputs in its own folder
set out [file normalize $::env(EQUIV_OUT)]
set inputs $out/in
file delete -force $inputs
file mkdir $inputs
file copy $::env(EQUIV_NETLIST) $inputs/netlist.v
file copy $::env(EQUIV_STAGES) $inputs/stages

# libraries
set cell_liberty [file normalize $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set sram_liberty [file normalize $::env(SRAM_LIBERTY_DIR)/${sram_master}_slow_1p08V_125C.lib]
# eqcheck takes a cell marked pad_cell for a box with free outputs, so the scan_en constant would stop at
# its pad. A copy without the marks has the pads read by their functions.
set pad_liberty $inputs/sg13g2_io_slow_1p08V_3p0V_125C.lib
set source [open $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set text [read $source]
close $source
set marks [regsub -all -line {^\s*(pad_cell|is_pad) : true;\n} $text {} text]
if {$marks == 0} {
    error "the pad Liberty has no pad marks to remove"
}
set copy [open $pad_liberty w]
puts -nonewline $copy $text
close $copy

# reference without the scan outputs, which the RTL ties low
exec gatesyn ref --top $top --lib $cell_liberty --lib $pad_liberty --lib $sram_liberty \
    --remove-port scan_out --findings $inputs/findings.txt -o $inputs/reference.v \
    {*}$::env(EQUIV_SOURCES) >@ stdout 2>@ stderr

# the three clocks are asynchronous, so control_rule is off and crossings are not judged
set job [open $out/job.yaml w]
puts $job "input_paths:
  - \['in/reference.v', 'in/reference.v.boxes'\]
  - \['in/netlist.v', 'in/reference.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \['$cell_liberty', 'in/[file tail $pad_liberty]', '$sram_liberty'\]
mode: replace
golden_x: free
coarse_cells: true
three_state: logic
clock: \[clk, vid_clk, spi_sck\]
reset: {rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0}
control_rule: off
hints: \['in/stages'\]
threads: $::env(THREADS)
budget_wall_s: $::env(EQUIV_WALL_S)
report_json: report.json
log_file: eqcheck.log"
close $job

cd $out
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
        puts stderr "eqcheck ended with exit [lindex $code 2]"
        exit [lindex $code 2]
    }
    error $message
}
