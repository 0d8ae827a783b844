source flow/kit.tcl
source flow/$::env(LEVEL).tcl
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $::env(SPEF)
