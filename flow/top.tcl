source flow/outline.tcl
set design sst_top
set lane_master sst_lane
set macro_lefs [list build/lane/$lane_master.lef]
set slow_libs [list $kit_slow_lib build/lane/${lane_master}_slow.lib]
set fast_libs [list $kit_fast_lib build/lane/${lane_master}_fast.lib]

# FLOORPLAN
set die_margin 3.78
set lane_halo 12.48
set pin_layer Metal4
set side_pin_layer Metal3
set pin_size {0.20 0.72}
set port_buffer sg13g2_buf_2
# Per south lane pin: its port buffer, an antenna diode and one hold cell
set band_cells {sg13g2_buf_2 sg13g2_antennanp sg13g2_dlygate4sd3_1}
set band_fill 0.6
set column_south_pins {fe_win_ck fe_code_ck fe_slot}
set column_north_pins {
  seq_run seq_hold seq_clear core_rst_n test_mode scan_en core_clk
  seq_ready seq_locked seq_readable seq_result_valid seq_pass seq_fail
}
set west_pins {ring_clk ring_rst_n ring_in_valid ring_in_data}
set east_pins {ring_out_valid ring_out_data}

# POWER GRID
set rail_width 0.44
set stripe_layer TopMetal1
set stripe_width 4.0
set stripe_pitch 75.6
set stripe_offset 20.0
# About 100 um of TopMetal2 per rail over the die height keeps the drop from feeds at both ends within the top's share.
set strap_layer TopMetal2
set strap_width 10.0
set strap_pitch 120.0
set strap_offset 30.0

# GLOBAL PLACEMENT
set place_density 0.6

# SCAN
set scan_chains {core_clk 3 ring_clk 1}
set scan_link_max 150.0
set scan_chain_start 32
set scan_end_exclude {*sync* *u_core_reset.* *u_ring_reset.*}

# RESET TREE
# A group's loads lie within a half perimeter of reset_span, which bounds each buffer's wire and so
# the tree's slew on the long north strip (doc/plan.rst).
set reset_span 400.0
set reset_leaf_buffer sg13g2_buf_4
set reset_branch_buffer sg13g2_buf_8

# CLOCK TREE
set tree_max_skew 0.15
# Clock pin slew aimed at the slow corner, about 0.10 ns at the typical one, under sign-off's 0.15 ns
set tree_max_slew 0.15
set tree_cluster_size 8
set tree_buffer sg13g2_buf_8
set lane_clock_pin core_clk
set lane_latency_file build/lane/clock_latency.tsv
set trunk_span 400.0
set trunk_height 50.0
set trunk_layers Metal5-TopMetal1
set balance_cells {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set lane_balance_tolerance 0.02
set hold_margin 0.1
set setup_repair_options {}

# ROUTING
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set route_top_layer TopMetal1
set protect_block_pins 1

# SETUP MARGINS
# As in the lane, from four trial layouts of release 1.5 at placement densities 0.56 to 0.64
# on the final lane, against the final layout at 0.6 (runs/026-release-1.5.rst).
set setup_margins {
  1_floorplan 0.60
  2_scan      0.45
  3_grid      0.45
  4_global    0.0
  5_stitch    -0.05
  6_repair    0.10
  7_detail    0.10
  8_clock     0.10
  9_global    -0.10
  10_route    0.05
  11_eco      0.0
  final       0.05
}
