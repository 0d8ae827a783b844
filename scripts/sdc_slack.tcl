foreach name {DEF SPEF SDC WRITTEN_SDC} {
  if {![file exists $::env($name)]} {
    puts "FAIL  $name: $::env($name) is missing"
    exit 1
  }
}
source flow/routed_corner.tcl

# WRITTEN CONSTRAINTS ALONE
if {[info exists ::env(WRITTEN_ONLY)]} {
  read_sdc $::env(WRITTEN_SDC)
  puts [format "written slacks %.6f %.6f" [worst_slack -max] [worst_slack -min]]
  exit 0
}

# SOURCE CONSTRAINTS
set mode $::env(MODE)
set clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
set source_slacks [list [worst_slack -max] [worst_slack -min]]

# The written file is timed in a session of its own, without the mode variable. OpenSTA can crash once an
# input delay with a reference pin is removed, so the source constraints are never cleared for it.
unset ::env(SIGNOFF_MODE)
set ::env(WRITTEN_ONLY) 1
set output [exec openroad -no_splash -threads 4 -exit [info script] 2>@1]
if {![regexp {written slacks (\S+) (\S+)} $output -> written_setup written_hold]} {
  puts $output
  puts "FAIL  $design $mode $corner: no slacks from the written constraints"
  exit 1
}

# COMPARISON
set failed 0
foreach check {setup hold} source_slack $source_slacks written_slack [list $written_setup $written_hold] {
  set difference [expr {abs($written_slack - $source_slack) * 1000.0}]
  set verdict [expr {$difference > 1.0 ? "FAIL" : "pass"}]
  puts [format "%-5s %s %s %s %s: source %+.4f ns, written %+.4f ns, difference %.2f ps" \
    $verdict $design $mode $corner $check $source_slack $written_slack $difference]
  if {$difference > 1.0} {
    set failed 1
  }
}
exit $failed
