source flow/kit.tcl
source flow/lane.tcl
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
source $::env(TECH_DIR)/rc_slow.tcl

estimate_parasitics -placement
write_timing_model -library_name ${design}_slow $::env(MODEL)
