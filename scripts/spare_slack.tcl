source flow/kit.tcl
set taken $::env(TAKEN)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

foreach name {LANE_NETLIST TOP_NETLIST LANE_SPEF_SLOW LANE_SPEF_FAST TOP_SPEF_SLOW TOP_SPEF_FAST TAKEN} {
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

# PATHS THROUGH THE TAKEN SPARES
# A report for the run record: the block's worst paths do not pass through the change, so the
# paths through each taken spare's output are timed on their own.
set pins {}
set handle [open $taken]
foreach line [split [read $handle] \n] {
  set name [string trim [lindex [split $line #] 0]]
  if {$name eq ""} {
    continue
  }
  set outputs [get_pins -quiet $name/* -filter "direction == output"]
  if {[llength $outputs] != 1} {
    puts "FAIL  taken spare $name has [llength $outputs] output pins in the netlist"
    exit 1
  }
  lappend pins {*}$outputs
}
close $handle
puts "taken spares: [llength $pins]"
foreach check {{setup max slow} {hold min slow} {hold min fast}} {
  lassign $check kind delay corner
  set path [lindex [find_timing_paths -through $pins -path_delay $delay -corner $corner] 0]
  if {$path eq ""} {
    puts "FAIL  no $kind path through the taken spares at $corner"
    exit 1
  }
  puts [format "%s %s: worst slack %.4f ns, %s to %s" $kind $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -through $pins -path_delay max -corner slow -format full_clock_expanded
report_checks -through $pins -path_delay min -corner fast -format full_clock_expanded
