source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set corner $::env(CORNER)
set cell_libs [dict create slow_1p08V_125C $kit_slow_lib typ_1p20V_25C $kit_typ_lib fast_1p32V_m40C $kit_fast_lib]
if {$design eq "sst_lane"} {
  set block_libs [dict create slow_1p08V_125C $sram_slow_lib typ_1p20V_25C $sram_typ_lib fast_1p32V_m40C $sram_fast_lib]
} else {
  set block_libs [dict create slow_1p08V_125C build/lane/sst_lane_slow.lib \
    typ_1p20V_25C build/lane/sst_lane_typ.lib fast_1p32V_m40C build/lane/sst_lane_fast.lib]
}

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
# One corner a session, as sign-off times it
read_liberty [dict get $cell_libs $corner]
read_liberty [dict get $block_libs $corner]
read_def $::env(DEF)
read_spef $::env(SPEF)
