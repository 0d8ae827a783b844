# SETTINGS
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set tech_dir $::env(TECH_DIR)
source flow/kit.tcl
source flow/$level.tcl
source $tech_dir/cells.tcl

# VIEWS
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

# DESIGN
if {[info exists stage_input]} {
  read_db $build_dir/$stage_input.odb
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}
read_sdc $::env(SDC)
source $tech_dir/rc_slow.tcl
if {[info exists stage_input]} {
  source $tech_dir/layers_$level.tcl
}
set_dont_use $tech_dont_use

# SAVE
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
