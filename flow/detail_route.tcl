set stage_input 9_global
set fast_corner 1
set clock_tree_built 1
source flow/load.tcl

# DETAILED ROUTE
detailed_route -top_routing_layer $route_top_layer -output_drc $build_dir/10_route.drc.rpt -verbose 1

# FILL
# Fill cells alone: the decap cells break the Metal1 spacing rule M1.b.
filler_placement $tech_fill_cells
global_connect
check_placement -verbose

# REPORTS
check_antennas -report_file $build_dir/10_route.antenna.rpt
extract_parasitics -ext_model_file $kit_rc_rules -for_timing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 10_route
