set stage_input 11_eco
set fast_corner 1
set clock_tree_built 1
source flow/load.tcl

# TIMING AT EACH CORNER
extract_parasitics -ext_model_file $kit_rc_rules -for_timing
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
report_design_area

# INSERTION DELAY
set latency [open $build_dir/clock_latency.tsv w]
puts $latency "clock\tcorner\tmean_arrival_ns"
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach corner {slow fast} {
    puts $latency [format "%s\t%s\t%.3f" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $latency

# HAND-OFF
write_verilog -remove_cells $tech_fill_cells $build_dir/final.v
write_sdc $build_dir/final.sdc
save_stage final
