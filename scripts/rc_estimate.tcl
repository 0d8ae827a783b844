set stage_input final
# Clocks are propagated as on the built tree. With ideal clocks the estimator leaves the clock nets out.
set clock_tree_built 1
source flow/load.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# PER-LAYER ESTIMATE
# The level's nominal per-layer RC, vias included, stands against the nominal extraction rules. It is applied
# to the global routes that the detailed routes were made from, so each net is priced on its own layers and
# vias, clock nets at the layer values as the flow's global-route estimates price them.
set nominal_file $tech_dir/rc_${level}_nominal.tcl
source $nominal_file
estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef

# CLOCK CAPACITANCE
# A second estimate takes each layer's clock capacitance from the level's set-up, with the same resistance.
# No stage prices clock nets so, and its rows are shown only.
set summary [open $tech_dir/rc_summary_${level}.tsv]
set columns [split [gets $summary] \t]
set layer_column [lsearch -exact $columns layer]
set clock_column [lsearch -exact $columns clock_cap_ff_per_um]
if {$layer_column < 0 || $clock_column < 0} {
  error "$tech_dir/rc_summary_${level}.tsv has no layer or clock_cap_ff_per_um column"
}
set clock_cap [dict create]
while {[gets $summary line] >= 0} {
  set fields [split $line \t]
  dict set clock_cap [lindex $fields $layer_column] [expr {[lindex $fields $clock_column] / 1000.0}]
}
close $summary

set nominal [open $nominal_file]
foreach line [split [read $nominal] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer resistance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [dict get $clock_cap $layer]
  }
}
close $nominal
estimate_parasitics -global_routing -spef_file $out_dir/estimate_clock.spef

# PRICED LENGTHS
# The estimator's own lengths differ from the global routes' and, on one net and layer, between
# resistance and capacitance. Each layer is therefore priced alone at 1 ohm and 1 fF per um, which gives
# per net the lengths that the estimates above charged to it, and the vias alone at their own values.
# With nothing priced the estimator still writes a few milliohm per net, which the run named none holds.
set tech [ord::get_db_tech]
set routing_layers {}
set cut_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL"
            && [[$layer getLowerLayer] getType] eq "ROUTING"} {
    lappend cut_layers [$layer getName]
  }
}
set via_resistance [dict create]
set nominal [open $nominal_file]
foreach line [split [read $nominal] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
    dict set via_resistance $via $resistance
  }
}
close $nominal

file mkdir $out_dir/priced
foreach priced [concat $routing_layers vias none] {
  foreach layer $routing_layers {
    set value [expr {$layer eq $priced ? 1e-3 : 0.0}]
    set_layer_rc -layer $layer -resistance $value -capacitance $value
  }
  foreach via $cut_layers {
    set value [expr {$priced eq "vias" && [dict exists $via_resistance $via] ? [dict get $via_resistance $via] : 0.0}]
    set_layer_rc -via $via -resistance $value
  }
  estimate_parasitics -global_routing -spef_file $out_dir/priced/$priced.spef
}

# ROUTED LENGTHS
# Each net is listed with its detailed-routed length on every routing layer, vias aside, and its vias per
# cut layer, as the extraction sees them. Beside them stands its global-route length per layer, from the
# saved guides: a guide over n gcells carries a route of n - 1 gcell pitches between gcell centres.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gcell_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set lengths [open $out_dir/lengths.tsv w]
puts $lengths [join [concat net kind length_um [lmap layer $routing_layers {string cat routed_$layer}] \
  [lmap cut $cut_layers {string cat vias_$cut}] [lmap layer $routing_layers {string cat global_$layer}] role] \t]
foreach net [$block getNets] {
  set wire [$net getWire]
  set kind [string tolower [$net getSigType]]
  if {$wire eq "NULL" || $kind ni {signal clock}} {
    continue
  }
  set on_layer [dict create]
  set vias [dict create]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
    } else {
      dict incr on_layer [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
  set row [list [$net getName] $kind [format %.2f [expr {[$wire getLength] / double($dbu)}]]]
  foreach layer $routing_layers {
    set length [expr {[dict exists $on_layer $layer] ? [dict get $on_layer $layer] : 0}]
    lappend row [format %.2f [expr {$length / double($dbu)}]]
  }
  foreach cut $cut_layers {
    lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
  }
  set global [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr global [[$guide getLayer] getName] [expr {max([$box dx], [$box dy], $gcell) - $gcell}]
  }
  foreach layer $routing_layers {
    set length [expr {[dict exists $global $layer] ? [dict get $global $layer] : 0}]
    lappend row [format %.2f [expr {$length / double($dbu)}]]
  }

  # A clock net is a trunk when one of its loads drives another clock net, else a leaf.
  set role -
  if {$kind eq "clock"} {
    set role leaf
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      foreach pin [[$load getInst] getITerms] {
        set driven [$pin getNet]
        if {[$pin isOutputSignal] && $driven ne "NULL" && [$driven getSigType] eq "CLOCK"} {
          set role trunk
        }
      }
    }
  }
  lappend row $role
  puts $lengths [join $row \t]
}
close $lengths
