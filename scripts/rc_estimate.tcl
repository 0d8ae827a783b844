set stage_input final
# Clocks are propagated as on the built tree. With ideal clocks the estimator leaves the clock nets out.
set clock_tree_built 1
source flow/load.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# PER-LAYER ESTIMATE
# The nominal per-layer RC, vias included, stands against the nominal extraction rules. It is applied to the
# global routes that the detailed routes were made from, so each net is priced on its own layers and vias.
source $tech_dir/rc_nominal.tcl
estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef

# CLOCK CAPACITANCE
# The router prices clock nets by the layer values above and leaves set_wire_rc -clock aside. A second
# estimate takes each layer's clock capacitance from the set-up, with the same resistance.
set summary [open $tech_dir/rc_summary.tsv]
set columns [split [gets $summary] \t]
set layer_column [lsearch -exact $columns layer]
set clock_column [lsearch -exact $columns clock_cap_ff_per_um]
if {$layer_column < 0 || $clock_column < 0} {
  error "$tech_dir/rc_summary.tsv has no layer or clock_cap_ff_per_um column"
}
set clock_cap [dict create]
while {[gets $summary line] >= 0} {
  set fields [split $line \t]
  dict set clock_cap [lindex $fields $layer_column] [expr {[lindex $fields $clock_column] / 1000.0}]
}
close $summary

set nominal [open $tech_dir/rc_nominal.tcl]
foreach line [split [read $nominal] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer resistance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [dict get $clock_cap $layer]
  }
}
close $nominal
estimate_parasitics -global_routing -spef_file $out_dir/estimate_clock.spef

# ROUTED LENGTHS
# Each net is listed with its kind and with the layer that carries most of its routed length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set lengths [open $out_dir/lengths.tsv w]
puts $lengths "net\tkind\tlength_um\tlayer\tlayer_share"
foreach net [$block getNets] {
  set wire [$net getWire]
  set kind [string tolower [$net getSigType]]
  if {$wire eq "NULL" || $kind ni {signal clock}} {
    continue
  }
  set on_layer [dict create]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict incr on_layer [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
  set main none
  set share 0.0
  if {[dict size $on_layer]} {
    set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $on_layer] 0]
    set share [expr {[dict get $on_layer $main] / double([tcl::mathop::+ {*}[dict values $on_layer]])}]
  }
  puts $lengths [format "%s\t%s\t%.2f\t%s\t%.3f" [$net getName] $kind [expr {[$wire getLength] / double($dbu)}] \
    $main $share]
}
close $lengths
