set design tsi24
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef_files [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  $sram_dir/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef]

# Both macros come from the kit's SRAM folder. The flow platform's copy of the 64x64
# Liberty gives its outputs a max_capacitance of 6.4e-14 pF, which stops repair.
# liberty by corner: cells, pads, then the two macros
set corner_names {slow typ fast}
set liberty(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib]
set liberty(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib]
set liberty(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib]

# mapping
# Pads are kept out of mapping, or ABC takes input pads for buffers.
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# floorplan
set target_utilization 0.53
set core_rows 524
set core_sites 4127
set site CoreSite
set row_height 3.78
set site_width 0.48
set seal_ring_offset 70
set bond_pad_size 70
set pad_depth 180
set pad_width 80
set pad_corner_size 180
set macro_halo 40
set max_pads_per_side 22

# signal routing
set min_signal_layer Metal2
set max_signal_layer Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# The global router's capacity is cut on the lower layers, which the placer reads
# too. Metal2 is left a third of its tracks because cell pins crowd it.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# scan
set scan_enable_net *scan_enable
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# modes
set modes {func scan_shift mbist}
set sdc_dir constraints
if {[info exists ::env(FLOW_SDC_DIR)]} {
  set sdc_dir $::env(FLOW_SDC_DIR)
}

# spare cells
# The budget stays under the 0.6 points of core allowed, because the placed
# utilization with the spares must stay within a point of the target.
set spare_area_budget 15000.0
set spare_area_limit 0.6
set spare_flop_every 3
set spare_cost_fixed 0.061
set spare_cost_per_um 0.00286
set spare_max_distance 300.0
set spare_strip_depth 60.0
