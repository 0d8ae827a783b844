set stage $::env(STAGE)
set parasitics $::env(PARASITICS)
set stage_input $stage
if {$parasitics ni {none placement}} {
  set fast_corner 1
  set clock_tree_built 1
}
if {$parasitics eq "placement" && [regexp {^(\d+)_} $stage -> number] && $number >= 8} {
  set fast_corner 1
  set clock_tree_built 1
}
source flow/load.tcl
if {[info exists clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
switch $parasitics {
  none {}
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $kit_rc_rules -for_timing
  }
  default {
    error "stage_slack: unknown parasitics $parasitics"
  }
}

# SLACK
# Setup paths only, in the path groups of the clocks, as sign-off's setup figure counts them.
set scenes [expr {[info exists fast_corner] ? {-scenes slow} : {}}]
set setup ""
foreach clock [all_clocks] {
  foreach end [find_timing_paths -path_delay max -path_group [get_name $clock] -group_path_count 1 {*}$scenes] {
    set slack [get_property $end slack]
    if {$setup eq "" || $slack < $setup} {
      set setup $slack
    }
  }
}
set channel [open $::env(OUT) a]
puts $channel [format "%s\t%s\t%s\t%.3f" $level $stage $parasitics $setup]
close $channel
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 {*}$scenes
