set stage_input 3_grid
source flow/load.tcl
set block [ord::get_db_block]

# The placer's timing passes would keep about 1,000 buffers and resized cells in the lane, which
# the stages after the reset tree do not need, so it leaves the netlist alone.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# READ REGISTERS AT THE SRAM PINS
# The SRAM's clock-to-output leaves about 1 ns, so each flop that takes a data output, straight or
# through the placer's buffers, is set just outside the keep-out at its pin. The legalizer settles it later.
# Its output then runs the long way to the add stage and the estimator, so it takes the stronger flop.
proc single_load {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads [lsearch -all -inline -not [$net getITerms] $iterm]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return ""
  }
  return [lindex $loads 0]
}

set pulled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set halo [expr {round($sram_halo * [$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set path {}
    set load [single_load $iterm]
    while {$load ne "" && [string match $kit_buffer_pattern [[[$load getInst] getMaster] getName]]} {
      lappend path [$load getInst]
      set load [single_load [[$load getInst] findITerm X]]
    }
    if {$load eq "" || [lsearch -exact $tech_scan_flops [[[$load getInst] getMaster] getName]] < 0} {
      continue
    }
    set flop [$load getInst]
    set flop_master [[$flop getMaster] getName]
    if {[dict exists $kit_strong_flops $flop_master]} {
      $flop swapMaster [[ord::get_db] findMaster [dict get $kit_strong_flops $flop_master]]
    }
    lappend path $flop
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach cell $path {
      set height [[$cell getMaster] getHeight]
      if {[$inst getOrient] eq "MX"} {
        set y [expr {[$box yMax] + $halo}]
      } else {
        set y [expr {[$box yMin] - $halo - $height}]
      }
      $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
    }
    incr pulled
  }
}
puts "read registers set at their SRAM pins: $pulled"

# Cells that the placer left over an SRAM are legalized now, so that stitching and repair see where
# they will stay. Otherwise some end up on the far side of the SRAM, round which their wires must run.
detailed_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 4_global
