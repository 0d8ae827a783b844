set stage_input final
source flow/load.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# PER-LAYER ESTIMATE
# The nominal per-layer RC, vias included, stands against the nominal extraction rules. It is applied to the
# global routes that the detailed routes were made from, so each net is priced on its own layers and vias.
source $tech_dir/rc_nominal.tcl
estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef

# ROUTED LENGTHS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lengths [open $out_dir/lengths.tsv w]
puts $lengths "net\tlength_um"
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  puts $lengths [format "%s\t%.2f" [$net getName] [expr {[$wire getLength] / double($dbu)}]]
}
close $lengths
