source flow/outline.tcl
set design sst_lane
set macro_lefs [list $sram_lef]
set slow_libs [list $kit_slow_lib $sram_slow_lib]
set fast_libs [list $kit_fast_lib $sram_fast_lib]

# FLOORPLAN
set die_margin 3.78
set sram_halo 5.0
# Column from the south edge up: the fifth SRAM looks down on its own channel, then two face-to-face pairs.
set sram_column {
  {band 100} {channel 90} {sram R0}
  {gap 7.56} {sram MX} {channel 90} {sram R0}
  {gap 7.56} {sram MX} {channel 90} {sram R0}
}
set pin_layer Metal4
set pin_size {0.20 0.72}
set south_pins {fe_win fe_code}
set north_pins {
  rn_in_valid rn_in_data ctl_slot ctl_run ctl_swap ctl_clear ctl_restart corr_value
  core_rst_n test_mode scan_en scan_in core_clk scan_out
  sts_ready sts_locked sts_readable sts_passes_done sts_clear_done
  res_valid res_data rn_out_valid rn_out_data
}

# POWER GRID
set rail_width 0.44
set supply_pin_layer TopMetal1
set supply_pin_width 4.0
set supply_pin_pitch 75.6
set supply_pin_offset 20.0
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 12.0
set sram_strap_offset 4.0

# GLOBAL PLACEMENT
set place_density 0.55

# SCAN
set scan_chains {core_clk 8}
set scan_link_max 150.0
set scan_chain_start 0
# Synchronizer stages never end a chain, so the scan output is not taken from a crossing.
set scan_end_exclude {*sync*}

# RESET TREE
# The reset is released through a synchronizer with a whole cycle for recovery, so the lane's
# tree is built of small buffers.
set reset_span 0
set reset_leaf_buffer sg13g2_buf_1
set reset_branch_buffer sg13g2_buf_2

# CLOCK TREE
set tree_max_skew 0.15
# Clock pin slew aimed at the slow corner, about 0.10 ns at the typical one, under sign-off's 0.15 ns
set tree_max_slew 0.15
set tree_cluster_size 8
set tree_buffer sg13g2_buf_8
# Lead of the SRAM clock pins over the mean arrival at the flops, at the slow corner
set sram_lead_min 0.8
set sram_lead_max 1.0
set hold_margin 0.05
# Setup repair changes only the cells of failing paths. Unbounded, it resized some 1,900 cells a
# stage on paths that met, for no slack that sign-off needed.
set setup_repair_options -few_cells

# ROUTING
# Metal2 and Metal3 carry most of the pin access under the SRAM strips, so they keep the most room.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set port_buffer sg13g2_buf_4
set route_top_layer Metal5
set protect_block_pins 0

# SETUP MARGINS
# A stage that steers no repair takes the largest of its worst setup slack less sign-off's over
# six trial layouts of release 1.5 at placement densities 0.51 to 0.59, rounded up to 0.05 ns
# (runs/026-release-1.5.rst), so the final layout at 0.55 is judged on margins it did not set.
# The tree, global-route and ECO stages repair setup up to their margin and keep release 1.2's
# values, because a new value there would change what they build.
set setup_margins {
  1_floorplan 1.05
  2_scan      0.95
  3_grid      0.95
  4_global    -0.50
  5_stitch    -0.50
  6_repair    0.10
  7_detail    0.10
  8_clock     -0.05
  9_global    -0.30
  10_route    0.20
  11_eco      0.05
  final       0.20
}
