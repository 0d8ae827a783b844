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
# From the clock tree on, hold is repaired at the fast corner too.
if {[info exists fast_corner]} {
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# DESIGN
if {[info exists stage_input]} {
  read_db $build_dir/$stage_input.odb
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}
read_sdc $::env(SDC)

# IDEAL RESETS
# Until 6_repair builds the reset trees, a reset root drives hundreds of pins alone. Its driver is
# left untimed up to then, as an ideal net would be, so that a stage's slack is that of the data paths.
# A session that loads 5_stitch does so too, and 6_repair times the drivers again once the trees stand.
set reset_drivers {}
if {![info exists stage_input] || $stage_input in {1_floorplan 2_scan 3_grid 4_global 5_stitch}} {
  foreach inst [[ord::get_db_block] getInsts] {
    set reset_pin [$inst findITerm RESET_B]
    if {$reset_pin eq "NULL" || [set net [$reset_pin getNet]] eq "NULL"} {
      continue
    }
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set master [[[$driver getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver ne "NULL"} {
      dict set reset_drivers [[$driver getInst] getName] 1
    }
  }
  puts "ideal resets: [dict size $reset_drivers] drivers untimed"
  if {[dict size $reset_drivers]} {
    set_disable_timing [get_cells [dict keys $reset_drivers]]
  }
}

if {[info exists fast_corner]} {
  source $tech_dir/rc_corners.tcl
} else {
  source $tech_dir/rc_slow.tcl
}
if {[info exists stage_input]} {
  source $tech_dir/layers_$level.tcl
}
set_dont_use $tech_dont_use
# Settings of the router's own, kept beside its make include
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}

# SETUP SLACK
# Clock path groups alone, at the slow corner, as sign-off's setup figure counts them.
proc clock_setup_slack {} {
  set scenes [expr {[info exists ::fast_corner] ? {-scenes slow} : {}}]
  set worst ""
  foreach clock [all_clocks] {
    foreach end [find_timing_paths -path_delay max -path_group [get_name $clock] -group_path_count 1 {*}$scenes] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# SAVE
# The slack is read with the parasitics that the stage last estimated or extracted.
proc save_stage {name} {
  set slack [clock_setup_slack]
  set margin [dict get $::setup_margins $name]
  puts [format "%s: worst setup slack %.3f ns, setup margin %.2f ns, slack less margin %.3f ns" \
    $name $slack $margin [expr {$slack - $margin}]]
  set names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
  set flops [llength [lsearch -all -regexp $names {^spare_flop_[0-9]+$}]]
  set gates [expr {[llength [lsearch -all -regexp $names {^spare_[a-z0-9]+_[0-9]+$}]] - $flops}]
  set ties [llength [lsearch -all -regexp $names {^spare_[a-z0-9]+_[0-9]+_tie_(low|high)$}]]
  puts "spares: $gates gates, $flops flops, $ties ties"
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
