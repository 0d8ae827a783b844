source flow/kit.tcl
source flow/top.tcl
set corner $::env(CORNER)
set libs [dict get [dict create \
  slow_1p08V_125C [list $kit_slow_lib build/lane/sst_lane_slow.lib] \
  typ_1p20V_25C [list $kit_typ_lib build/lane/sst_lane_typ.lib] \
  fast_1p32V_m40C [list $kit_fast_lib build/lane/sst_lane_fast.lib]] $corner]

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
# One corner a session: with several loaded, every view takes the slow clock-to-output.
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(DEF)
set clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

report_clock_latency
write_timing_model -library_name ${design}_$corner $::env(MODEL)
