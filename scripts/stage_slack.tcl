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
set setup [clock_setup_slack]

# MARGIN
# Taken from the flow's settings, as the stage itself used it, or as the stage's own script set it.
if {[info exists ::env(STAGE_MARGINS)]} {
  foreach {name value} $::env(STAGE_MARGINS) {
    dict set setup_margins $name $value
  }
}
set margin [expr {[dict exists $setup_margins $stage] ? [dict get $setup_margins $stage] : ""}]
set channel [open $::env(OUT) a]
puts $channel [format "%s\t%s\t%s\t%.3f\t%s" $level $stage $parasitics $setup $margin]
close $channel
set scenes [expr {[info exists fast_corner] ? {-scenes slow} : {}}]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 {*}$scenes
