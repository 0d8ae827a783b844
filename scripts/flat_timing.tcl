source flow/kit.tcl
set mode $::env(SIGNOFF_MODE)
set out_dir $::env(OUT_DIR)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out_dir

foreach name {LANE_NETLIST TOP_NETLIST LANE_SPEF_SLOW LANE_SPEF_FAST TOP_SPEF_SLOW TOP_SPEF_FAST} {
  if {![file exists $::env($name)]} {
    puts "FAIL  $name: $::env($name) is missing"
    exit 1
  }
}

# LIBRARIES
define_corners slow fast
foreach lib [list $kit_slow_lib $sram_slow_lib] {
  read_liberty -corner slow $lib
}
foreach lib [list $kit_fast_lib $sram_fast_lib] {
  read_liberty -corner fast $lib
}

# BOTH LEVELS
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design sst_top

foreach corner {slow fast} {
  set corner_name [string toupper $corner]
  read_spef -corner $corner $::env(TOP_SPEF_$corner_name)
  foreach lane $lanes {
    read_spef -corner $corner -path $lane $::env(LANE_SPEF_$corner_name)
  }
}

# A driver without parasitics is timed with no wire at all. Unused macro outputs drive nothing and are let pass.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1 || [llength [get_nets -quiet -of_objects $pin]] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} {
    incr unannotated
    puts "unannotated driver [get_full_name $pin]"
  }
}

set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CHECKS
# Setup is judged at the slow corner, hold at both.
set checks {{setup max slow} {hold min slow} {hold min fast}}

# Every path between levels enters or leaves a lane through one of its ports, clocks aside.
set boundary {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin name] ne "core_clk"} {
      lappend boundary $pin
    }
  }
}

proc worst_slack_of {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc shown {slack} {
  if {$slack eq ""} {
    return none
  }
  format %.3f $slack
}

set summary [open $out_dir/$mode.tsv w]
puts $summary "mode\tcheck\tcorner\tworst_ns\tacross_lanes_ns"
set failed [expr {$unannotated > 0}]
foreach check $checks {
  lassign $check kind delay corner
  set worst [worst_slack_of -path_delay $delay -scenes $corner]
  set crossing [worst_slack_of -through $boundary -path_delay $delay -scenes $corner]
  puts $summary "$mode\t$kind\t$corner\t[shown $worst]\t[shown $crossing]"
  puts [format "%-6s %-5s %-4s worst %8s ns   across lanes %8s ns" $mode $kind $corner [shown $worst] [shown $crossing]]
  foreach slack [list $worst $crossing] {
    if {$slack eq "" || $slack < 0} {
      set failed 1
    }
  }

  # PATHS
  set report $out_dir/${mode}_${kind}_$corner.rpt
  report_checks -path_delay $delay -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report
  report_checks -through $boundary -path_delay $delay -scenes $corner -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
  report_checks -through $boundary -path_delay $delay -scenes $corner -group_path_count 50 \
    -format end -digits 3 >> $report
}
puts $summary "$mode\tunannotated\tall\t$unannotated\t"
close $summary

puts "flat timing $mode: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
