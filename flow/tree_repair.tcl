# PORT BUDGETS ON THE BUILT TREE
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
repair_timing -setup -setup_margin [dict get $setup_margins 8_clock] {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

