set stage_input 4_global
source flow/load.tcl
set block [ord::get_db_block]
source flow/spares.tcl
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY CLOCK
# Spare flops have their clock tied and join no chain.
set domains [dict create]
set passed 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $tech_scan_flops [[$inst getMaster] getName]] < 0} {
    continue
  }
  if {[regexp $spare_flop_name [$inst getName]]} {
    incr passed
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "[$inst getName] is clocked by '$clocks', not by one clock"
  }
  dict lappend domains [lindex $clocks 0] $inst
}
puts "spare flops left off the chains: $passed"
foreach clock [dict keys $domains] {
  if {![dict exists $scan_chains $clock]} {
    error "[llength [dict get $domains $clock]] flops on $clock, which has no chain"
  }
}

# ORDER BY LOCATION
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $inst]
}

# Rows of flops are taken in bands, alternating in direction, down one half of the slice and up the other.
set band_height 20.0
proc serpentine {flops downwards} {
  set banded {}
  foreach flop $flops {
    lassign $flop x y inst
    set band [expr {int(floor($y / $::band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend banded [list $band $along $inst]
  }
  set order [lsort -real -index 1 $banded]
  set order [lsort -integer -index 0 [expr {$downwards ? "-decreasing" : "-increasing"}] $order]
  return [lmap item $order {lindex $item 2}]
}

proc chain_end_allowed {inst} {
  foreach pattern $::scan_end_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

set chains {}
dict for {clock count} $scan_chains {
  set flops [lsort -real -index 0 [lmap inst [dict get $domains $clock] {location $inst}]]
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set slice [lrange $flops $first $last]
    set middle [expr {[llength $slice] / 2}]
    set order [concat [serpentine [lrange $slice 0 [expr {$middle - 1}]] 1] \
                      [serpentine [lrange $slice $middle end] 0]]
    for {set end [expr {[llength $order] - 1}]} {$end >= 0} {incr end -1} {
      if {[chain_end_allowed [lindex $order $end]]} {
        break
      }
    }
    if {$end < 0} {
      error "chain $index of $clock has no flop that may end it"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    lappend chains [list $clock $order]
  }
}

# STITCH
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A long link is driven through a buffer beside its flop, so the functional output keeps a short wire.
set buffer_master [[ord::get_db] findMaster $kit_scan_buffer]
set buffers 0
proc link_net {inst next} {
  set net [output_net $inst]
  lassign [$inst getLocation] x y
  lassign [$next getLocation] next_x next_y
  if {(abs($next_x - $x) + abs($next_y - $y)) / double($::dbu) <= $::scan_link_max} {
    return $net
  }
  set name "[$inst getName]_scan_link"
  set buffer [odb::dbInst_create $::block $::buffer_master "${name}_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set link [odb::dbNet_create $::block $name]
  [$buffer findITerm X] connect $link
  incr ::buffers
  return $link
}

set enable [[$block findBTerm scan_en] getNet]
set number $scan_chain_start
foreach chain $chains {
  lassign $chain clock order
  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan port for chain $number"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$number"]
    $scan_in connect $previous
  }
  foreach inst $order next [lrange $order 1 end] {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable
    if {$next eq ""} {
      set previous [output_net $inst]
    } else {
      set previous [link_net $inst $next]
    }
  }

  # The RTL ties the scan output low, and the tie goes once nothing else uses it.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap iterm [$tied getITerms] {$iterm isOutputSignal}] 1]
    if {[llength $loads] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts [format "chain %d on %s: %d flops, from %s to %s" $number $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr number
}

puts "long scan links buffered: $buffers"
global_connect

# CONSTRAINT GAPS
# The spare flops' clock pins are tied, so they are listed as unclocked. Those pins alone are taken
# off the report, and its count must then be exactly theirs.
# The reset drivers are timed again for the check, since their untimed loads read as unconstrained.
if {[dict size $reset_drivers]} {
  unset_disable_timing [get_cells [dict keys $reset_drivers]]
}
check_setup -verbose > $build_dir/5_stitch.setup.rpt
if {[dict size $reset_drivers]} {
  set_disable_timing [get_cells [dict keys $reset_drivers]]
}
set report [open $build_dir/5_stitch.setup.rpt]
set gaps {}
set spare_clocks 0
foreach line [split [read $report] "\n"] {
  if {[regexp "^\\s+[string range $spare_flop_name 1 end-1]/CLK\$" $line]} {
    incr spare_clocks
  } elseif {[string trim $line] ne ""} {
    lappend gaps $line
  }
}
close $report
set header [lsearch -regexp $gaps "There (are|is) $spare_clocks unclocked register"]
if {$header >= 0} {
  set gaps [lreplace $gaps $header $header]
}
if {$spare_clocks != $passed || [llength $gaps]} {
  error "the constraints leave gaps, see $build_dir/5_stitch.setup.rpt"
}

estimate_parasitics -placement
save_stage 5_stitch
write_verilog $build_dir/5_stitch.v
