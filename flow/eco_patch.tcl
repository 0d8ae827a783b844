set stage_input ../top/final
set fast_corner 1
set clock_tree_built 1
source flow/load.tcl
source flow/clocking.tcl
source flow/ports.tcl
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
dict set setup_margins 12_patch 0.0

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

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc put_at {inst x y} {
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $::dbu - $width / 2.0)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# FIGURES OF THE START
# The lanes' clock pins and the ports are measured again after the change, against these.
extract_parasitics -ext_model_file $kit_rc_rules -for_timing
set lane_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lane_clock_pins [$inst findITerm $lane_clock_pin]
  }
}
proc start_figures {} {
  set figures {}
  foreach corner {slow fast} {
    foreach iterm $::lane_clock_pins {
      dict set figures "clock arrival [[$iterm getInst] getName] $corner" [mean_pin_arrival [list $iterm] $corner]
    }
    dict set figures "mean register arrival core_clk $corner" [mean_clock_arrival core_clk $corner]
  }
  dict set figures "worst setup slack" [clock_setup_slack]
  dict set figures "worst hold slack" [worst_slack -min]
  foreach port {seq_pass* seq_fail* seq_result_valid seq_ready fe_code_l* fe_slot ring_out*} {
    dict set figures "worst output slack $port" \
      [get_property [lindex [find_timing_paths -to [get_ports $port] -scenes slow] 0] slack]
  }
  foreach port {seq_run seq_hold seq_clear fe_win_l* ring_in*} {
    dict set figures "worst input slack $port" \
      [get_property [lindex [find_timing_paths -from [get_ports $port] -scenes slow] 0] slack]
  }
  return $figures
}
set before [start_figures]

# CELLS AND WIRES OF THE START
# Start cells stay locked through every edit, repair and legalization of the stage, since the
# repairs legalize as they go. Only new cells move.
set start_cells [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set start_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set start_wires [$net getName] [$wire getLength]
  }
}

# ROOM FOR THE NEW CELLS
# Fill comes out only around the places of the new cells, a few rows and sites each way.
set room_x 12.0
set room_y 8.0
set bucket 20.0
set fill_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $tech_fill_cells} {
    lassign [centre $inst] x y
    dict lappend fill_cells [list [expr {int($x / $bucket)}] [expr {int($y / $bucket)}]] $inst
  }
}
set removed_fill [dict create]
foreach item $eco_places {
  lassign $item name x y
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [list [expr {int($x / $bucket) + $i}] [expr {int($y / $bucket) + $j}]]
      if {![dict exists $fill_cells $key]} {
        continue
      }
      foreach inst [dict get $fill_cells $key] {
        if {[dict exists $removed_fill $inst]} {
          continue
        }
        lassign [centre $inst] fill_x fill_y
        if {abs($fill_x - $x) <= $room_x && abs($fill_y - $y) <= $room_y} {
          dict set removed_fill $inst [$inst getName]
        }
      }
    }
  }
}
dict for {inst name} $removed_fill {
  odb::dbInst_destroy $inst
}
puts "fill cells taken out: [dict size $removed_fill]"

global_route -start_incremental
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# NEW NETS
proc eco_net {name} {
  if {[string match "Q:*" $name]} {
    lassign [split [string range $name 2 end] /] inst pin
    return [[[find_inst $inst] findITerm $pin] getNet]
  }
  if {[string match "TIE:*" $name]} {
    error "the patch asks for a constant, which this stage does not make"
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# NEW REGISTERS
# Each comes in as its scan twin, with the clock and scan pins joined further down.
set twins [dict create {*}$tech_scan_twins]
set new_registers {}
foreach item $eco_registers {
  lassign $item name master pins
  set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  lappend new_registers $inst
}
foreach item $eco_register_outputs {
  lassign $item name pin net_name
  set net [odb::dbNet_create $block $net_name]
  [[find_inst $name] findITerm $pin] connect $net
}

# NEW GATES
set new_gates {}
foreach item $eco_cells {
  lassign $item name master pin net_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm $pin] connect [eco_net $net_name]
  lappend new_gates $inst
}
foreach item $eco_cells {
  lassign $item name master pin net_name pins
  foreach {input net_name} $pins {
    set net [eco_net $net_name]
    [[find_inst $name] findITerm $input] connect $net
    touch $net
  }
}
foreach item $eco_registers {
  lassign $item name master pins
  foreach {input net_name} $pins {
    set net [eco_net $net_name]
    [[find_inst $name] findITerm $input] connect $net
    touch $net
  }
}

# CHANGED REGISTERS
foreach item $eco_changed {
  lassign $item name net_name
  set iterm [[find_inst $name] findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
  set net [eco_net $net_name]
  $iterm connect $net
  touch $net
}

# DEAD GATES
set removed_cells {}
foreach name $eco_dead {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend removed_cells $name
  odb::dbInst_destroy $inst
}
set removed_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr removed_nets
  }
}
puts "cells swept: [llength $removed_cells], nets left without pins: $removed_nets"

# PLACES
foreach item $eco_places {
  lassign $item name x y
  put_at [find_inst $name] $x $y
}

# CLOCK
# The new registers take new leaf buffers of at most the tree's cluster size. Each leaf is fed from
# the parent of the nearest leaf of core_clk whose parent still has room under the fanout limit,
# so it sits at the same depth as its neighbours, and existing leaves keep their sinks.
set clock_net [[$block findBTerm core_clk] getNet]
proc clock_leaves {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    if {![string match "clkbuf_leaf_*_core_clk" [$inst getName]]} {
      continue
    }
    lappend leaves $inst
  }
  return $leaves
}
proc load_count {net} {
  llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]
}
set sorted_registers [lmap pair [lsort -real -index 0 [lmap inst $new_registers {list [lindex [centre $inst] 0] $inst}]] {lindex $pair 1}]
set groups [expr {int(ceil([llength $sorted_registers] / double($tree_cluster_size)))}]
set new_leaves {}
for {set group 0} {$group < $groups} {incr group} {
  set first [expr {$group * [llength $sorted_registers] / $groups}]
  set last [expr {($group + 1) * [llength $sorted_registers] / $groups - 1}]
  set sinks [lrange $sorted_registers $first $last]
  set points [lmap inst $sinks {centre $inst}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best ""
  foreach leaf [clock_leaves] {
    set parent [[$leaf findITerm A] getNet]
    if {[load_count $parent] >= $tree_cluster_size} {
      continue
    }
    set gap [distance [centre $leaf] [list $x $y]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $leaf $parent]
    }
  }
  if {$best eq ""} {
    error "no leaf of core_clk has a parent with room for another leaf"
  }
  lassign $best gap leaf parent
  set name eco_clock_leaf_$group
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  put_at $buffer $x $y
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach inst $sinks {
    [$inst findITerm CLK] connect $net
  }
  touch $parent
  touch $net
  lappend new_leaves $buffer
  puts [format "%s: %d registers, fed from %s beside %s (%.1f um away)" $name [llength $sinks] \
    [$parent getName] [$leaf getName] $gap]
}

# SCAN
# The top's core_clk chains are followed from their scan inputs, through the buffers, delay cells
# and inverter pairs that repairs put on the links. The new registers join the chain
# whose slice, taken by x as the stitching stage takes it, holds them, between the two neighbours
# that lengthen it least.
proc scan_next {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[string match $::kit_buffer_pattern $master] || $master in $::tech_hold_cells} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[string match sg13g2_inv_* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}
set chains [dict create]
set number $scan_chain_start
dict for {clock count} $scan_chains {
  for {set index 0} {$index < $count} {incr index} {
    set order {}
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    while {1} {
      set next [scan_next $net]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        error "chain $number forks after [llength $order] flops"
      }
      lappend order [lindex $next 0]
      set net [[[lindex $next 0] findITerm Q] getNet]
    }
    dict set chains $number [list $clock $order]
    puts "chain $number on $clock: [llength $order] flops"
    incr number
  }
}
set join {}
foreach inst $sorted_registers {
  lassign [centre $inst] x y
  set best ""
  dict for {number chain} $chains {
    lassign $chain clock order
    if {$clock ne "core_clk"} {
      continue
    }
    set chain_xs [lmap flop $order {lindex [centre $flop] 0}]
    set low [tcl::mathfunc::min {*}$chain_xs]
    set high [tcl::mathfunc::max {*}$chain_xs]
    set outside [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0.0)}]
    set nearest [tcl::mathfunc::min {*}[lmap flop $order {distance [centre $flop] [list $x $y]}]]
    set score [list $outside $nearest]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0] || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
      set best [list {*}$score $number]
    }
  }
  dict lappend join [lindex $best 2] $inst
}
set enable_net [[$block findBTerm scan_en] getNet]
dict for {number members} $join {
  lassign [dict get $chains $number] clock order
  set points [lmap inst $members {centre $inst}]
  set middle [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                   [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  set best ""
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    set a [centre [lindex $order $index]]
    set b [centre [lindex $order [expr {$index + 1}]]]
    set cost [expr {[distance $a $middle] + [distance $middle $b] - [distance $a $b]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index]
    }
  }
  set index [lindex $best 1]
  set after [lindex $order $index]
  set before_flop [lindex $order [expr {$index + 1}]]
  # Nearest neighbour from the flop ahead
  set path {}
  set here [centre $after]
  set left $members
  while {[llength $left]} {
    set pick [lindex [lsort -real -index 0 [lmap inst $left {list [distance [centre $inst] $here] $inst}]] 0 1]
    lappend path $pick
    set here [centre $pick]
    set left [lsearch -all -inline -not -exact $left $pick]
  }
  set link [[$before_flop findITerm SCD] getNet]
  [$before_flop findITerm SCD] disconnect
  foreach inst $path {
    [$inst findITerm SCD] connect $link
    set sce [[lindex [lsort -real -index 0 [lmap flop $order {list [distance [centre $flop] [centre $inst]] $flop}]] 0 1] findITerm SCE]
    [$inst findITerm SCE] connect [$sce getNet]
    touch $link
    touch [$sce getNet]
    set link [[$inst findITerm Q] getNet]
  }
  [$before_flop findITerm SCD] connect $link
  touch $link
  set gap [distance [centre [lindex $path end]] [centre $before_flop]]
  puts [format "chain %d: %d new flops between %s and %s, last link %.1f um" $number [llength $path] \
    [$after getName] [$before_flop getName] $gap]
  if {$gap > $scan_link_max} {
    error "the last scan link of chain $number is longer than $scan_link_max um"
  }
}
global_connect

# LEGALIZE
set new_names [dict create]
foreach inst [concat $new_registers $new_gates $new_leaves] {
  dict set new_names [$inst getName] 1
}
detailed_placement
check_placement -verbose
set far 0
foreach item $eco_places {
  lassign $item name x y
  set gap [distance [centre [find_inst $name]] [list $x $y]]
  if {$gap > 30.0} {
    puts [format "  %s legalized %.1f um from its place %.1f %.1f" $name $gap $x $y]
    incr far
  }
}
puts "new cells legalized more than 30 um from their places: $far"

# ROUTE
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets whose pins changed: [dict size $touched]"
global_route -end_incremental
detailed_route -top_routing_layer $route_top_layer -output_drc $build_dir/12_patch.drc.rpt -verbose 1

# REPAIR ON THE ROUTES
# Existing cells and the nets that the change left alone are held as they are, so repairs only size
# new cells and buffer the nets that the change touched. Sign-off's extraction reads long new wires
# and their slews higher than the flow does (0.39 ns on a new 6 ns path of a trial), and setup
# repair works from the worst endpoint, which here is an unchanged input path that it may not touch.
# So the new nets are repaired to a tighter slew than the library's, which keeps their paths short.
set eco_max_slew 0.45
set eco_electrical_margin 15
extract_parasitics -ext_model_file $kit_rc_rules -for_timing
set_dont_touch [get_cells *]
foreach inst $new_gates {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach net [$block getNets] {
  if {[dict exists $start_wires [$net getName]] && ![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
global_route -start_incremental
set_max_transition $eco_max_slew [current_design]
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental
detailed_route -top_routing_layer $route_top_layer -output_drc $build_dir/12_patch.drc.rpt -verbose 1

# ANTENNAS
check_antennas -report_file $build_dir/12_patch.antenna.rpt

# FILL
filler_placement $tech_fill_cells
global_connect
check_placement -verbose

# FIGURES AFTER THE CHANGE
extract_parasitics -ext_model_file $kit_rc_rules -for_timing
set after [start_figures]
puts "figure\tstart\tafter"
dict for {name value} $before {
  puts [format "%s\t%.4f\t%.4f" $name $value [dict get $after $name]]
}
# Start nets routed again: those whose pins changed, and neighbours that the router moved.
set rerouted 0
set neighbours {}
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {![dict exists $start_wires $name]} {
    continue
  }
  if {$wire eq "NULL" || [$wire getLength] != [dict get $start_wires $name]} {
    incr rerouted
    if {![dict exists $touched $name]} {
      lappend neighbours [list $name [$net getSigType] [dict get $start_wires $name] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]]
    }
  }
}
puts "start nets whose wire length changed: $rerouted, of them neighbours whose pins did not change: [llength $neighbours]"
foreach item $neighbours {
  lassign $item name type start now
  puts [format "  moved %s (%s): %.2f um, was %.2f um" $name $type [expr {$now / double($dbu)}] [expr {$start / double($dbu)}]]
}
foreach corner {slow fast} {
  if {[llength $new_registers] == 0} {
    puts "no new registers"
    break
  }
  puts [format "new registers' clock arrival %s: %.4f ns, mean of core_clk registers %.4f ns" $corner \
    [mean_pin_arrival [lmap inst $new_registers {$inst findITerm CLK}] $corner] [mean_clock_arrival core_clk $corner]]
}
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

unset_dont_touch [get_cells *]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
save_stage 12_patch
