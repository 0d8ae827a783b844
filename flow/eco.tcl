set stage_input 10_route
set fast_corner 1
set clock_tree_built 1
source flow/load.tcl
source flow/clocking.tcl
source flow/ports.tcl

# TIMING ON THE ROUTES
extract_parasitics -ext_model_file $kit_rc_rules -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
# Only nets whose cells were added, moved or resized are routed again.
remove_fillers
global_route -start_incremental
buffer_bare_ports $port_buffer
repair_design
repair_timing -setup -setup_margin [dict get $setup_margins 11_eco] {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental
detailed_route -top_routing_layer $route_top_layer -output_drc $build_dir/11_eco.drc.rpt -verbose 1

# FILL
filler_placement $tech_fill_cells
global_connect
check_placement -verbose

# REPORTS
check_antennas -report_file $build_dir/11_eco.antenna.rpt
extract_parasitics -ext_model_file $kit_rc_rules -for_timing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 11_eco
