set stage_input 5_stitch
source flow/load.tcl

# RESET TREES
source flow/reset_tree.tcl
if {[dict size $reset_drivers]} {
  unset_disable_timing [get_cells [dict keys $reset_drivers]]
}

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5

# TIE SHARING
# repair_tie_fanout gives every tied input a cell of its own, over 1,200 of them at the SRAMs' pins.
# Neighbouring inputs then share one tie, in groups cut as the reset tree's are, each within a short
# span. Spare cells keep their own ties. The shared ties are dont_touch, because the tree builder
# otherwise gives each pin its own cell again.
set tie_span 40.0
set ties_removed 0
foreach tie [list $tech_tie_high $tech_tie_low] {
  lassign $tie tie_master tie_port
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm $tie_port] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst && ![[$iterm getInst] isDoNotTouch]} {
        lappend loads [pin_location $iterm]
      }
    }
  }
  if {![llength $loads]} {
    continue
  }
  foreach group [split_by_location $loads $tie_span] {
    set kept [[lindex $group 0 0] getNet]
    foreach pin [lrange $group 1 end] {
      set iterm [lindex $pin 0]
      set old [$iterm getNet]
      if {$old eq $kept} {
        continue
      }
      $iterm disconnect
      $iterm connect $kept
      if {[llength [$old getITerms]] == 1} {
        set driver [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        incr ties_removed
      }
    }
    $kept setDoNotTouch 1
    [[$kept getFirstOutput] getInst] setDoNotTouch 1
  }
}
puts "tie sharing: $ties_removed tie cells removed"
global_connect
report_design_area
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_repair
