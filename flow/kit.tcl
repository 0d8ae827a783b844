# KIT VIEWS
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef $kit_platform/lef/sg13g2_stdcell.lef
set kit_slow_lib $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit_fast_lib $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set kit_typ_lib $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit_cell_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set kit_layer_map $kit_platform/sg13g2.lyt
set kit_rc_rules $kit_platform/rcx_patterns.rules
set kit_site CoreSite
set kit_flop_pattern sg13g2_*df*
set kit_scan_buffer sg13g2_buf_2
set kit_buffer_pattern sg13g2_buf_*
set kit_strong_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# SRAM
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lef $kit_sram_dir/lef/$sram_master.lef
set sram_slow_lib $kit_sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
# The SRAM's only fast view is at -55 C, against -40 C for the cells.
set sram_fast_lib $kit_sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib
set sram_typ_lib $kit_sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
set sram_gds $kit_sram_dir/gds/$sram_master.gds
set sram_clock_pins {A_CLK B_CLK}
