# libraries
set platform $::env(PLATFORM_DIR)
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set design_top neath_vfb
# pads are only instantiated; latches and the plain clock gate have no scan twin
set dont_use_cells {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}

# floorplan
# the core is a whole number of sites (0.48 um) and rows (3.78 um), fixed at RTL freeze
set site_width 0.48
set row_height 3.78
set core_sites 5558
set core_rows 572
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

set bond_pad_size 70.0
set seal_ring_room 70.0
set pad_depth 180.0
set pad_width 80.0
set pad_to_core 60.0
# bond pad, seal ring room, pad and the core ring's gap on each side, rounded to the cell grid
set die_margin_x [expr {ceil(($bond_pad_size + $seal_ring_room + $pad_depth + $pad_to_core) / $site_width) * $site_width}]
set die_margin_y [expr {ceil(($bond_pad_size + $seal_ring_room + $pad_depth + $pad_to_core) / $row_height) * $row_height}]

set keepout_size 400.0
set utilization_target 0.52
set sram_area_mm2 1.801

# pad ring, west and east from south to north, north and south from west to east
set pads_west_low {vdd_w0 vss_w0 vdd_w1 vss_w1}
set pads_west_high {
    vid_sos vid_sol vid_valid vid_data[0] vid_data[1] vid_data[2] iovdd_w0 vid_clk iovss_w0
    vid_data[3] vid_data[4] vid_data[5] vid_data[6] vid_data[7] vdd_w2 vss_w2
}
set pads_east {
    det_data[0] det_data[1] det_data[2] det_data[3] det_data[4] iovdd_e0
    det_data[5] det_data[6] det_data[7] det_data[8] det_data[9] iovss_e0
    det_valid det_last det_clk det_ready det_data[10] iovdd_e1
    det_data[11] det_data[12] det_data[13] det_data[14] det_data[15] iovss_e1
}
set pads_north {
    vdd_n0 vss_n0 spi_sck spi_cs_n spi_mosi iovdd_n0 clk iovss_n0 spi_miso irq rst_n vdd_n1 vss_n1
}
set pads_south_low {vdd_s0 vss_s0}
set pads_south_high {
    test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]
}
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# macros
# columns from west to east, x of the macro's west edge from the core's west edge (negative: from the east edge)
set macro_columns {
    {0.0 R90} {261.0 R90} {522.0 R90}
    {-713.0 R270} {-452.0 R270} {-191.34 R270}
}
set bank_pattern {g_bank\[([0-9]+)\]}
set column_bottom 440.0
set macro_gap 20.0
# rows stop this far from every SRAM, because the cells' NWell must keep 2.2 um from the macro's nBuLay (NBL.d);
# rounded up to whole sites, and one row above and below
set macro_halo_x [expr {ceil(2.2 / $site_width) * $site_width}]
set macro_halo_y $row_height
set channel_width 60.0
set address_patterns {address* enable* write$* read_pending* u_read_data_gate* u_write_data_gate*}
set address_region_height 60.0
# the ingest sits east of the keep-out and below the west columns, where the video wires arrive through
# the street; SPI and registers sit north of the centre by their pads
set unit_regions {
    ingest {u_core.u_video_ingest} {400.0 0.0 773.34 436.0}
    control {u_core.u_spi_target u_core.u_regs} {
        [expr {$core_width / 2 - 300}] [expr {$core_height - 300}] [expr {$core_width / 2 + 300}] $core_height
    }
}

# power grid
# starting sizes; the target is 3% static drop on each rail
set ring_width 20.0
set ring_spacing 5.0
set ring_offset 4.0
set strap_top1_width 6.0
set strap_top1_pitch 100.0
# the Metal1 to TopMetal1 via stacks under a strap hem in the SRAM pins beside it, so every strap centre
# keeps at least 7 um from the pin edges of the six columns (191.34, 452.46, 713.58, 1954.56, 2215.68 and
# 2476.32 um from the core's west edge); at an offset of 25 um one strap covered the pin edge of banks 10 and 11
set strap_top1_offset 34.0
set strap_top2_width 10.0
set strap_top2_pitch 100.0
# every fourth supply bar of the SRAM, so 88% of Metal5 stays free for the buses across the columns
# strap centres over the second VDD bar of the lower half (15.5 um) and the matching VSS bar of the mirrored upper half (445.83 um)
set sram_bar_pitch 11.24
set sram_strap_pitch [expr {4 * $sram_bar_pitch}]
set sram_strap_width 2.81
set sram_strap_offsets {16.905 447.235}
set sram_straps_per_half 8

# placement
set signal_layers Metal1-Metal5
set place_density 0.60

# spare cells
# every logic cell must have a spare of each kind within this distance in x plus y. One cluster holds the
# release 1.2 change's cells by kind (its a21o as an a21oi and an inverter), with a gate for a path, a 2:1
# select and a buffer for a long net
set spare_reach 200.0
set spare_mix {
    sg13g2_sdfrbp_1 2
    sg13g2_a22oi_1 3
    sg13g2_a21oi_1 2
    sg13g2_o21ai_1 1
    sg13g2_nand2_1 3
    sg13g2_nand3_1 1
    sg13g2_nand4_1 1
    sg13g2_nor2_1 1
    sg13g2_inv_1 2
    sg13g2_mux2_1 1
    sg13g2_buf_4 1
}
set spare_register sg13g2_sdfrbp_1
set spare_tie sg13g2_tielo/L_LO
# a high tie cell in each cluster, with no load, for the fix that needs a constant 1
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
# a cluster may stand this far from its lattice point, and keeps clear of the macros' pin rows
set spare_snap 20.0
set spare_rows 3
set spare_macro_clearance 12.0
set spare_sample_step 20.0
set spare_pattern {spare_*}
# the revision bits' tie cells, kept side by side in the registers unit's region
set revision_pattern {^u_core\.u_regs\.u_revision\.g_bit\[([0-9])\]\.u_(high|low)$}
set revision_region control

# scan
set scan_chain_count 4
set scan_flop_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set synchronizer_first_stage {*stage1*}
# inputs of the idle chip after reset, against which each chain's last register must stay static
set idle_inputs {rst_n 1 test_mode 0 scan_en 0 spi_cs_n 1 vid_valid 0 vid_sol 0 vid_sos 0}
set scan_lane_width 60.0
# each chain ends on the gate that holds its scan_out at 0 outside test mode
set scan_hold_gate {u_core.u_scan_hold.g_chain\[%d\].u_gate}
# data registers stand this far from the SRAM edge, just outside the halo
set pin_register_gap 4.0

# constants and resets
# each input tied to a constant gets its own tie cell beside it, since one tie cell would need a tree of
# buffers across the chip; the gap keeps the repairs from merging them again
set tie_pins {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
set tie_separation 1.0
# once placed, nearby tied inputs share one tie cell, within the fanout limit and a short reach
set tie_fanout 8
set tie_distance 30.0
# every reset net with more loads than one driver may take gets a balanced tree; repair left to itself strung
# the detection reset's 23 loads on a chain of about 50 buffers, 2.5 ns short of recovery
set reset_tree_min_loads 9
# the detection reset synchronizer, with the register and gate ahead of it, is placed at its loads, and its
# tree is kept as built
set detection_reset_cells {u_core.u_det_reset_sync.* u_core.detection_reset_aligned*}
set detection_reset_stages {u_core.u_det_reset_sync.stage*}
set detection_reset_driver u_core.u_det_reset_sync.u_bypass
# resets whose trees repair leaves as built: rst_n from its pad to the synchronizers, and the detection and
# core resets after them. Their leaves keep one load free for a later change in metal, and their nets longer
# than half the repeater spacing have twice the spacing to their neighbours
set kept_reset_drivers {u_pad_rst_n/p2c u_core.u_det_reset_sync.u_bypass/X u_core.u_core_reset_sync.u_bypass/X}
set kept_reset_leaf_fanout 7
set reset_tree_rule reset_tree_spacing
set reset_tree_rule_length 300.0
set reset_buffer sg13g2_buf_8
set tree_root_buffer sg13g2_buf_16
set tree_trunk_spacing 600.0

# netlists
# cells with no function, left out of the written netlists
set physical_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*}

# clock trees
# the kit's fanout limit of 8 binds clock nets too
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
# a leaf takes up to 8 registers within this span; at 60 um the leaves averaged 3.4 registers, and three in
# four of the tree's 4,027 buffers were leaves (run signoff-1.2)
set clock_cluster_diameter 300.0
set clock_max_skew 0.15
# the leaves aim at this slew at the registers' clock pins. At the libraries' own aim of 83.6 ps a leaf took 6.0
# registers on average of the 8 it may drive, and the tree grew to 2,581 buffers in the first builds of release 1.4;
# sign-off allows 150 ps at the typical corner
set clock_leaf_slew 0.120
# insertion delay given to the SRAM clock pins in their run-time Liberty, so that each macro is clocked this
# much before its registers; after the tree a macro that leads its earliest input register by less is moved
# up its branch. At the fast corner the lead shrinks to about 0.3 of this and must still cover the inputs'
# hold time of up to 0.41 ns. Taking a 1.2 ns lead by the move alone, with no insertion delay, left leads of
# 0.9 to 1.3 ns and took 736 hold cells at the macros' inputs (run record cts-1.3)
set sram_clock_lead 1.5
set clock_divider_buffer sg13g2_buf_2
# in shift mode every register is a port register of the scan clock, whose clocks must lie within 1.2 ns of
# their mean at 40 ns
set divider_max_lead 0.8

set scan_enable_buffer sg13g2_buf_8

# timing repair
set setup_margin 0.0
set hold_margin 0.1
# estimated wires give edges about 0.3 ns faster than the extraction at the slow corner, so design repair aims
# below the 1.5 ns limit
set slew_margin 20
set cap_margin 10
# SRAM inputs are buffered at the pin where the driver lies farther off than this, or is a hold delay cell,
# because the macros' slew limit at the fast corner is 0.38 ns
set macro_input_buffer sg13g2_buf_2
set macro_input_distance 150.0

# routing
# global routing starts at Metal2, as Metal1 carries the cells' pins and rails; the detailed router still reaches
# Metal1 for pin access. The lower layers keep most of their room free, which shortens the detailed route.
set global_route_layers Metal2-Metal5
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# setup reads worse on global-route parasitics than once extracted, so repair there aims a little above zero
set route_setup_margin 0.05
set antenna_ratio_margin 30
set antenna_diode sg13g2_antennanp
# plain fill after the decap cells; the wider fill cells come first, because they hold more Activ
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# the 800 um density window that holds most of the keep-out gets decap cells in every second row ahead of the
# plain fill and the detailed route (placed after the route they broke M1.b), because they carry 42% Activ against
# 29% in sg13g2_fill_8 (AFil.g2). Each master is given with its Activ inside the outline in um2, from the kit's
# layout. The other rows stay free for the ECO.
set decap_cells {sg13g2_decap_8 5.3532 sg13g2_decap_4 2.9616}
set density_window 800.0
set density_step 400.0
set decap_window_x [expr {ceil($die_margin_x / $density_step) * $density_step}]
set decap_window_y [expr {ceil($die_margin_y / $density_step) * $density_step}]
set decap_box [list $decap_window_x $decap_window_y \
    [expr {$decap_window_x + $density_window}] [expr {$decap_window_y + $density_window}]]
set decap_row_step 2
set route_iterations 64
