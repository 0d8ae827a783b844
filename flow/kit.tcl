# KIT VIEWS
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit_tech_lef $kit_platform/lef/sg13g2_tech.lef
set kit_cell_lef $kit_platform/lef/sg13g2_stdcell.lef
set kit_slow_lib $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit_site CoreSite
set kit_flop_pattern sg13g2_*df*
set kit_scan_buffer sg13g2_buf_2
set kit_buffer_pattern sg13g2_buf_*
set kit_strong_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# SRAM
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lef $kit_sram_dir/lef/$sram_master.lef
set sram_slow_lib $kit_sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
