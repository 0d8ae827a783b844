# MODE
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift merged}} {
    error "sst_lane.sdc: unknown mode $sdc_mode"
}
set shift [expr {$sdc_mode eq "shift"}]

# CLOCK
set core_period [expr {$shift ? 40.0 : 7.14}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROL
if {$sdc_mode eq "func"} {
    # Functional mode: every scan mux stays on its functional input.
    set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "shift"} {
    # Shift mode: every scan mux stays on its chain input.
    set_case_analysis 1 [get_ports scan_en]
}
if {$shift} {
    # Shift mode: the reset comes straight from the tester, past the lane's reset stages.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional and merged modes: the released reset passes the lane's own two stages.
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::env(SDC_CLOCK_DRIVER)] || $::env(SDC_CLOCK_DRIVER)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports core_clk]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# BUDGETS
set top_wiring 0.3
set fe_win_in [expr {2.9 + $top_wiring}]
set fe_code_out [expr {3.2 + $top_wiring}]
set north 3.5
set scan_budget [expr {($shift ? 16.0 : 3.6) + $top_wiring}]
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# SOUTH EDGE
set_input_delay {*}$core_arrival -max $fe_win_in [get_ports fe_win]
set_input_delay {*}$core_arrival -min 0.0 [get_ports fe_win]
set_output_delay {*}$core_arrival -max $fe_code_out [get_ports fe_code]
set_output_delay {*}$core_arrival -min 0.0 [get_ports fe_code]

# NORTH EDGE
set north_in [get_ports {core_rst_n ctl_* corr_* rn_in_*}]
set north_out [get_ports {rn_out_* res_* sts_*}]
set_input_delay {*}$core_arrival -max $north $north_in
set_input_delay {*}$core_arrival -min 0.0 $north_in
set_output_delay {*}$core_arrival -max $north $north_out
set_output_delay {*}$core_arrival -min 0.0 $north_out

# SCAN
set_input_delay {*}$core_arrival -max $scan_budget [get_ports scan_in]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_in]
set_output_delay {*}$core_arrival -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out]
if {$sdc_mode eq "merged"} {
    set_input_delay {*}$core_arrival -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_en]
}
