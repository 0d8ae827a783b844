set stage_input 8_clock
set fast_corner 1
set clock_tree_built 1
source flow/load.tcl
source flow/clocking.tcl
source flow/ports.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PINS OF HARDENED BLOCKS
# A net that crosses a block's edge is checked on each side alone: the abstract's antenna values stop at
# the pin, and the block's diodes join the net only on its higher metals. Each gate on such a net gets a
# diode beside it on this side. A net that joins a block pin to a port alone has no gate and is left out.
if {$protect_block_pins} {
  set diode_master [[ord::get_db] findMaster [lindex $tech_antenna_cell 0]]
  set diode_pin [lindex $tech_antenna_cell 1]
  set protected {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set cells [lmap other [$net getITerms] {expr {[[[$other getInst] getMaster] isBlock] ? [continue] : $other}}]
      if {![llength $cells]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend protected $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load ne $iterm && [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend protected $load
          }
        }
      }
    }
  }
  set count 0
  foreach iterm $protected {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set diode [odb::dbInst_create $block $diode_master block_diode_$count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm $diode_pin] connect [$iterm getNet]
    incr count
  }
  puts "diodes beside block pins: $count"
  global_connect
  detailed_placement
}

# LAYERS
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE AND REPAIR
global_route -congestion_report_file $build_dir/9_global.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
buffer_bare_ports $port_buffer
repair_design
repair_timing -setup -setup_margin [dict get $setup_margins 9_global] {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -congestion_report_file $build_dir/9_global.congestion.rpt

# ANTENNAS
repair_antennas [lindex $tech_antenna_cell 0] -ratio_margin 10
detailed_placement
global_connect
global_route -congestion_report_file $build_dir/9_global.congestion.rpt
check_antennas -report_file $build_dir/9_global.antenna.rpt

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 9_global
