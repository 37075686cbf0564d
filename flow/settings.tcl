# Flow settings by stage

set level      $::env(LEVEL)
set level_dir  $::env(LEVEL_DIR)
set threads    $::env(THREADS)
set sdc_file   $::env(SDC_FILE)

set pdk        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir   $pdk/sg13g2_stdcell
set sram_dir   $pdk/sg13g2_sram

# Libraries

# Take the technology and cell LEFs from the flow platform, not from the
# PDK. Sign-off reads the platform's, whose via rules differ in name and
# enclosure, and a DEF made with the PDK's names vias that it cannot read.
set platform_lef_dir $::env(PLATFORM_DIR)/lef
set tech_lef   $platform_lef_dir/sg13g2_tech.lef
set cell_lef   $platform_lef_dir/sg13g2_stdcell.lef
set sram_masters {
    RM_IHPSG13_2P_1024x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
}
array set cell_liberty [list \
    slow $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    typ  $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    fast $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set timing_corner slow

# Bar cells from repairs. The delay cells are kept for hold repair after the
# clock tree, and the rest are barred by the kit or need special care.
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*
    sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll* sg13g2_antennanp
}

# Floorplan

set site           CoreSite
set row_height     3.78
set site_width     0.48
set die_margin     10.0

# The txb outline is exactly 1.6:1, its width a whole number of sites, and
# sized so that the synthesized cells of both levels and the SRAMs fill 52 %
# of its core. The core, the partition and the band are derived from it.
set txb_die_width    3014.88
set txb_die_height   1884.30

# The partition holds a 2x2 array of 1024x32 macros with the bank registers
# in the channel between the rows, and a routing strip on its west side.
# Its height comes from the top's core height, which the two banks' rows,
# their channels and the band between them share.
set upper_strip      59.0
set bank_channel_min 100.0
set band_min         70.0

# Registers that capture an SRAM's outputs stay in a strip this many rows
# deep beyond the keep-out of its pin edge
set capture_rows     4

# Keep-out rings around macros. The pin edge keeps room for pin access, the
# other edges for the grid's vias and the placer's spreading.
set halo_pin_edge    8.0
set halo_other_edge  15.0

# Routing
set signal_layers    Metal1-Metal5

# Tracks on the cells' own grid for every signal layer, since the kit's
# tracks miss it and slow the router
set signal_track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x    0.48
set track_pitch_y    0.42

# Power grid
set rail_width       0.44
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set tm1_strap_width  10.0
set tm1_strap_pitch  40.0
set tm2_strap_width  12.0
set tm2_strap_pitch  40.0
set rail_via_columns 4
set tap_length       10.0
set switched_strap_inset 8.0

# Partition's TopMetal2 mesh. Its ground straps stop short of the east edge,
# where only VDD_SW taps land, and its supply straps start well inside the
# west edge, where the top's ground straps meet it and the top's VDD straps
# on the same tracks end.
set partition_ground_end_gap   15.4
set partition_supply_start_gap 25.0

# TopMetal1 to TopMetal2 via arrays, by the kit's generate rule: 0.9 um cuts
# at a 1.96 um pitch, enclosed 0.5 um below and 0.55 um above
set tm2_via_cut     0.9
set tm2_via_pitch   1.96
set tm2_via_below   0.5
set tm2_via_above   0.55

# Scan
set scan_flop_map {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_clock_gate  sg13g2_slgcp_1
set scan_enable_port scan_en

# Names of the synchronizers' first stages, which must not end a chain
set synchronizer_first_stage {\.stage1_q($|\$)}

# Chains per clock, numbered in this order ("*" takes every register)
array set scan_chains {
    txb        {clk_core 4 clk_reg 1}
    upper_bank {* 1}
}

# Placement
set place_density    0.60
set place_seed       1

# Timing reports
set path_count       20
