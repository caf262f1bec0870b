set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

set_thread_count $::env(THREADS)

read_db $::env(DATABASE)
global_connect

# core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top1_width -pitch $strap_top1_pitch \
    -spacing [expr {$strap_top1_pitch / 2 - $strap_top1_width}] -offset $strap_top1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_top2_width -pitch $strap_top2_pitch \
    -spacing [expr {$strap_top2_pitch / 2 - $strap_top2_width}] -offset [expr {$strap_top2_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# the supply bars of one half of the macro mirror those of the other, so each half gets its own set of straps
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -spacing $sram_strap_width -offset [lindex $sram_strap_offsets 0] -number_of_straps $sram_straps_per_half -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -spacing $sram_strap_width -offset [lindex $sram_strap_offsets 1] -number_of_straps $sram_straps_per_half -starts_with GROUND
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $::env(RESULT)
