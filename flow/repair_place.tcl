set stage_input 5_stitch
source flow/load.tcl

# RESET TREES
source flow/reset_tree.tcl

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5
global_connect
report_design_area
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_repair
