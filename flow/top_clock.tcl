set stage_input 7_detail
set fast_corner 1
source flow/load.tcl
source flow/clocking.tcl
set block [ord::get_db_block]

# TREES
# The lanes' clock pins are sinks with the insertion delay that their timing views give, so the
# tree clocks each lane early by that much against the top's own registers.
clock_tree_synthesis -root_buf $tech_clock_root_buffer -buf_list $tech_clock_buffers \
  -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew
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
estimate_parasitics -placement

# LANE BALANCE
# A lane's port budgets count from its own registers' mean arrival, and the top's from its own.
# Lane registers that are clocked after the top's take hold time from the feedthroughs into the
# lanes, so the top's branches get one more buffer at their heads until the lanes lead at both corners.
# The fast corner decides, since a buffer there moves the top's registers less than half as far as at slow.
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lane_pins [$inst findITerm $lane_clock_pin]
  }
}
proc lane_lag {corner} {
  expr {[mean_pin_arrival $::lane_pins $corner] \
    + [block_insertion $::lane_latency_file $::lane_clock_pin $corner] \
    - [mean_clock_arrival core_clk $corner]}
}
set delay_cells {}
for {set step 0} {$step < 8} {incr step} {
  set lag [list [lane_lag slow] [lane_lag fast]]
  puts [format "lane registers after the top's: %.3f ns slow, %.3f ns fast" {*}$lag]
  if {[tcl::mathfunc::max {*}$lag] <= -$lane_lead_min} {
    break
  }
  foreach head [other_branches $lane_pins] {
    lappend delay_cells [insert_buffer -buffer_cell $tree_buffer -load_pins [pin_names [list $head]] \
      -buffer_name top_clock_delay -net_name top_clock_delay]
  }
  estimate_parasitics -placement
}
if {[llength $delay_cells]} {
  set_dont_touch [lmap cell $delay_cells {instance_name $cell}]
}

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

# FEEDTHROUGHS
# A net that only joins a port to a lane pin is timed by the lane's own port budget. Repairs leave it
# alone, because its buffers could only stand in the centre column, far from both ends.
set feedthroughs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} {
    continue
  }
  if {[llength [lmap iterm [$net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]] == 0} {
    lappend feedthroughs [$net getName]
  }
}
set_dont_touch $feedthroughs
puts "feedthroughs left as they are: [llength $feedthroughs]"

source flow/tree_repair.tcl
save_stage 8_clock
