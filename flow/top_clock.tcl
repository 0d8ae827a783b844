set stage_input 7_detail
set fast_corner 1
source flow/load.tcl
source flow/clocking.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TREES
# The lanes' clock pins come off the net while the tree is built, so that it is balanced over the
# top's own registers alone. They return on a trunk of their own below.
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lane_pins [$inst findITerm $lane_clock_pin]
  }
}
proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [expr {$x / double($::dbu)}]
}
set lane_pins [lmap pair [lsort -real -index 0 [lmap iterm $lane_pins {list [pin_x $iterm] $iterm}]] {lindex $pair 1}]
foreach iterm $lane_pins {
  $iterm disconnect
}
clock_tree_synthesis -root_buf $tech_clock_root_buffer -buf_list $tech_clock_buffers \
  -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew -max_slew $tree_max_slew
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# SMALL TREES
# A clock of a few registers can be left with its port driving them all. It gets one buffer.
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set net [[$block findBTerm $clock] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match $kit_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    lassign [port_location [$block findBTerm $clock]] x y
    insert_buffer -buffer_cell $tree_buffer -net [$net getName] \
      -buffer_name ${clock}_root -net_name ${clock}_root -location [list $x $y]
    puts "$clock had no tree: one buffer at its port"
  }
}

# LANE TRUNK
# An H-tree in the north strip: a root under the clock port, a centre midway between the two lane
# pairs, a branch point midway between the lanes of each pair and a leaf over each lane's clock pin.
# Every path from the centre has the same length and the same cells, and none of it depends on where
# the placer put the top's logic, so the lanes stay level with each other from run to run.
set port [$block findBTerm $lane_clock_pin]
set port_net [$port getNet]
set lane_top [expr {[[[[lindex $lane_pins 0] getInst] getBBox] yMax] / double($dbu)}]
set leaf_y [expr {$lane_top + $lane_halo + 1.0}]
set trunk_y [expr {$leaf_y + $trunk_height}]
set trunk_cells {}
set trunk_nets {}

proc clock_cell {master name x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $::dbu - $width / 2.0)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_cells $name
  lappend ::trunk_nets ${name}_output
  return $output
}

# Repeaters split a run into equal spans of at most trunk_span.
proc clock_run {input from to y name} {
  set spans [expr {max(1, int(ceil(abs($to - $from) / $::trunk_span)))}]
  for {set index 1} {$index < $spans} {incr index} {
    set x [expr {$from + ($to - $from) * $index / double($spans)}]
    set input [clock_cell $::tree_buffer ${name}_$index $x $y $input]
  }
  return $input
}

set pair_x {}
foreach {west east} $lane_pins {
  lappend pair_x [expr {([pin_x $west] + [pin_x $east]) / 2}]
}
set centre_x [expr {([lindex $pair_x 0] + [lindex $pair_x end]) / 2}]
lassign [port_location $port] port_x port_y
set net [clock_cell $tech_clock_root_buffer lane_clock_root $port_x $trunk_y $port_net]
set net [clock_run $net $port_x $centre_x $trunk_y lane_clock_feed]
set centre_net [clock_cell $tree_buffer lane_clock_centre $centre_x $trunk_y $net]
foreach {west east} $lane_pins branch_x $pair_x {
  set side [expr {$branch_x < $centre_x ? "west" : "east"}]
  set net [clock_run $centre_net $centre_x $branch_x $trunk_y lane_clock_$side]
  set branch_net [clock_cell $tree_buffer lane_clock_${side}_branch $branch_x $trunk_y $net]
  foreach iterm [list $west $east] {
    set lane [[$iterm getInst] getName]
    set net [clock_run $branch_net $branch_x [pin_x $iterm] $trunk_y ${lane}_clock]
    set leaf_net [clock_cell $tree_buffer ${lane}_clock_leaf [pin_x $iterm] $leaf_y $net]
    $iterm connect $leaf_net
  }
}

# Every run of the trunk keeps to the highest signal layers, so that both halves route alike.
set_net_routing -layers $trunk_layers $trunk_nets
detailed_placement
estimate_parasitics -placement

# LANE BALANCE
# A lane's port budgets count from its own registers' mean arrival, and the top's from its own, so
# the two must meet at both corners. Each step puts one cell ahead of the top's tree or the lanes'
# trunk, of the kind and on the side that bring the worse corner nearest. Buffers and delay cells
# scale differently between the corners, so a mix of them can level both.
# Placement estimates price the long trunk wires about 0.1 ns apart from the routes, so every try
# is judged on a global route, which comes within about 15 ps of the extracted layout.
proc lane_lag {corner} {
  expr {[mean_pin_arrival $::lane_pins $corner] \
    + [block_insertion $::lane_latency_file $::lane_clock_pin $corner] \
    - [mean_clock_arrival core_clk $corner]}
}
proc balance_error {} {
  tcl::mathfunc::max [expr {abs([lane_lag slow])}] [expr {abs([lane_lag fast])}]
}

# Each cell stands beside the one that it drives.
proc put_delay {loads master} {
  global_route -start_incremental
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set cell [insert_buffer -buffer_cell $master -load_pins [pin_names $loads] -buffer_name clock_balance \
    -net_name clock_balance -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  return [instance_name $cell]
}
proc take_delay {names} {
  global_route -start_incremental
  remove_buffers $names
  global_route -end_incremental
  estimate_parasitics -global_routing
}
proc try_master {name master} {
  replace_cell $name $master
  estimate_parasitics -global_routing
  balance_error
}

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing
set heads [dict create \
  top [lsearch -all -inline -not -exact [$port_net getITerms] [[$block findInst lane_clock_root] findITerm A]] \
  lanes [list [[$block findInst lane_clock_root] findITerm A]]]
set delay_cells {}
for {set step 0} {$step < 16} {incr step} {
  set error [balance_error]
  puts [format "lane registers after the top's: %.3f ns slow, %.3f ns fast" [lane_lag slow] [lane_lag fast]]
  if {$error <= $lane_balance_tolerance} {
    break
  }
  set best [list $error]
  dict for {side loads} $heads {
    set name [put_delay $loads [lindex $balance_cells 0]]
    foreach master $balance_cells {
      set trial [try_master $name $master]
      if {$trial < [lindex $best 0] - 0.002} {
        set best [list $trial [list $side $master]]
      }
    }
    take_delay [list $name]
  }
  # Where no one cell helps, a cell on each side can, since the two sides scale apart between corners.
  if {[llength $best] == 1} {
    set top_cell [put_delay [dict get $heads top] [lindex $balance_cells 0]]
    set lane_cell [put_delay [dict get $heads lanes] [lindex $balance_cells 0]]
    foreach tree_master $balance_cells {
      replace_cell $top_cell $tree_master
      foreach trunk_master $balance_cells {
        set trial [try_master $lane_cell $trunk_master]
        if {$trial < [lindex $best 0] - 0.002} {
          set best [list $trial [list top $tree_master lanes $trunk_master]]
        }
      }
    }
    take_delay [list $top_cell $lane_cell]
  }
  if {[llength $best] == 1} {
    break
  }
  foreach {side master} [lindex $best 1] {
    set name [put_delay [dict get $heads $side] $master]
    dict set heads $side [list [[$block findInst $name] findITerm A]]
    lappend delay_cells $name
  }
}
set_dont_touch [concat $trunk_cells $delay_cells]

# LATENCY BUDGETS
set budget [open $build_dir/clock_budget.tsv w]
puts $budget "corner\ttrunk_ns\tlane_insertion_ns\tlane_registers_ns\ttop_registers_ns"
foreach corner {slow fast} {
  set trunk [mean_pin_arrival $lane_pins $corner]
  set insertion [block_insertion $lane_latency_file $lane_clock_pin $corner]
  set top [mean_clock_arrival core_clk $corner]
  puts $budget [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $corner $trunk $insertion [expr {$trunk + $insertion}] $top]
  puts [format "%s: trunk %.3f ns, lane insertion %.3f ns, lane registers %.3f ns, top registers %.3f ns" \
    $corner $trunk $insertion [expr {$trunk + $insertion}] $top]
}
close $budget
estimate_parasitics -placement

source flow/tree_repair.tcl
save_stage 8_clock
