set stage_input 7_detail
set fast_corner 1
source flow/load.tcl
source flow/clocking.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TREE TO THE FLOPS
# The SRAM clock pins come off the net while the tree is built, so that it is balanced over
# the flops and clock gates alone. They return on a branch of their own below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach name $sram_clock_pins {
    set iterm [$inst findITerm $name]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
clock_tree_synthesis -root_buf $tech_clock_root_buffer -buf_list $tech_clock_buffers \
  -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew -max_slew $tree_max_slew
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# SRAM BRANCH
# One buffer beside the clock port drives one buffer at each SRAM's clock pins.
set port [$block findBTerm core_clk]
set clock_net [$port getNet]
foreach iterm $sram_pins {
  $iterm connect $clock_net
}
lassign [port_location $port] port_x port_y
set trunk [insert_buffer -buffer_cell $tech_clock_root_buffer -load_pins [pin_names $sram_pins] \
  -buffer_name sram_clock_trunk -net_name sram_clock -location [list $port_x [expr {$port_y - 20.0}]]]
set branch_cells [list $trunk]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pins [lmap name $sram_clock_pins {$inst findITerm $name}]
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$inst getOrient] eq "MX" ? [[$inst getBBox] yMax] / double($dbu) + $sram_halo + 1.0 \
                                          : [[$inst getBBox] yMin] / double($dbu) - $sram_halo - 4.0}]
  lappend branch_cells [insert_buffer -buffer_cell $tree_buffer -load_pins [pin_names $pins] \
    -buffer_name sram_clock_leaf -net_name sram_clock_leaf -location [list $x $y]]
}
estimate_parasitics -placement

# SRAM LEAD
# Buffers go behind the trunk while the SRAMs lead by too much, or ahead of the flops' root while
# they lead by too little. Each step moves the lead by about one buffer delay.
set branch_names [lmap cell $branch_cells {instance_name $cell}]
set root_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ni $branch_names} {
    lappend root_pins $iterm
  }
}
set trunk_pin [[$block findInst [instance_name $trunk]] findITerm X]
for {set step 0} {$step < 16} {incr step} {
  set lead [expr {[mean_clock_arrival core_clk slow] - [mean_pin_arrival $sram_pins slow]}]
  puts [format "SRAM clock lead %.3f ns" $lead]
  if {$lead > $sram_lead_max} {
    lappend branch_cells [insert_buffer -buffer_cell $tree_buffer -net [[$trunk_pin getNet] getName] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay -location [list $port_x [expr {$port_y - 30.0}]]]
  } elseif {$lead < $sram_lead_min} {
    lappend branch_cells [insert_buffer -buffer_cell $tech_clock_root_buffer -load_pins [pin_names $root_pins] \
      -buffer_name flop_clock_delay -net_name flop_clock_delay -location [list $port_x [expr {$port_y - 30.0}]]]
    set root_pins [list [[$block findInst [instance_name [lindex $branch_cells end]]] findITerm A]]
  } else {
    break
  }
  estimate_parasitics -placement
}
set_dont_touch [lmap cell $branch_cells {instance_name $cell}]

source flow/tree_repair.tcl
save_stage 8_clock
