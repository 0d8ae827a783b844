set stage_input 6_repair
source flow/load.tcl

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 7_detail
