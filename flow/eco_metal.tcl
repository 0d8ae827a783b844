set stage_input ../top/final
set fast_corner 1
set clock_tree_built 1
source flow/load.tcl
source flow/clocking.tcl
source flow/ports.tcl
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict set setup_margins 12_metal 0.0

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# START
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set start_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set start_wires [$net getName] [$wire getLength]
  }
}
extract_parasitics -ext_model_file $kit_rc_rules -for_timing
set start_setup [clock_setup_slack]
set start_hold [worst_slack -min]

# CONNECTIONS
# The old driver of each point lets go of it, and the spares take their inputs and the points.
# Spares, their ties and tie nets are dont_touch, which is lifted for the edits and then set again.
set held {}
foreach item [concat $eco_metal_points $eco_metal_connect] {
  lassign $item name pin net_name
  set inst [find_inst $name]
  foreach object [list $inst [[$inst findITerm $pin] getNet] [$block findNet $net_name]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}
global_route -start_incremental
foreach name $eco_metal_new_nets {
  odb::dbNet_create $block $name
}
foreach item $eco_metal_points {
  lassign $item name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm getNet] ne [find_net $net_name]} {
    error "$name/$pin does not drive $net_name"
  }
  $iterm disconnect
}
foreach item $eco_metal_connect {
  lassign $item name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
}

# ROUTE
# Only the nets whose connections changed lose their wires. Every other net keeps its wire, and
# the router may move one only to clear a new wire's way.
foreach name $eco_metal_nets {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets whose connections changed: [llength $eco_metal_nets]"
global_route -end_incremental
detailed_route -top_routing_layer $route_top_layer -output_drc $build_dir/12_metal.drc.rpt -verbose 1
check_antennas -report_file $build_dir/12_metal.antenna.rpt

# CHECKS OF THE CHANGE
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "cell $name was added"
  }
  lassign [dict get $start_cells $name] master location status
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    puts "changed cell: $name"
    incr moved_cells
  }
}
if {[$block getInsts] ne "" && [llength [$block getInsts]] != [dict size $start_cells]} {
  error "cells were removed"
}
if {$moved_cells} {
  error "$moved_cells cells were moved or resized"
}
set changed [dict create]
foreach name $eco_metal_nets {
  dict set changed $name 1
}
set rerouted 0
set moved {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_wires $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire getLength] != [dict get $start_wires $name]} {
    incr rerouted
    if {![dict exists $changed $name]} {
      lappend moved [list $name [$net getSigType] [dict get $start_wires $name] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]]
    }
  }
}
puts "start nets whose wire changed: $rerouted, of them nets whose connections did not change: [llength $moved]"
foreach item $moved {
  lassign $item name type start now
  puts [format "  moved %s (%s): %.2f um, was %.2f um" $name $type [expr {$now / double($dbu)}] [expr {$start / double($dbu)}]]
}

# TIMING
# The block's worst paths do not pass through the change, so the paths through each taken spare
# are reported on their own.
extract_parasitics -ext_model_file $kit_rc_rules -for_timing
puts [format "worst setup slack %.4f ns, was %.4f ns" [clock_setup_slack] $start_setup]
puts [format "worst hold slack %.4f ns, was %.4f ns" [worst_slack -min] $start_hold]
set spare_pins {}
foreach item $eco_metal_connect {
  lassign $item name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm isOutputSignal]} {
    lappend spare_pins "$name/$pin"
  }
}
foreach corner {slow fast} {
  set setup [get_property [lindex [find_timing_paths -through [get_pins $spare_pins] -path_delay max -scenes $corner] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through [get_pins $spare_pins] -path_delay min -scenes $corner] 0] slack]
  puts [format "through the taken spares, %s corner: worst setup slack %.4f ns, worst hold slack %.4f ns" $corner $setup $hold]
}
report_checks -through [get_pins $spare_pins] -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -through [get_pins $spare_pins] -path_delay min -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach object $held {
  $object setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [lindex [dict get $start_cells [$inst getName]] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
save_stage 12_metal
