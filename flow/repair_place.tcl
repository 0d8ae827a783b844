set stage_input 5_stitch
source flow/load.tcl

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5
global_connect
report_design_area
report_worst_slack -max

save_stage 6_repair
