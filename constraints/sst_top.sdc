# MODE
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift merged}} {
    error "sst_top.sdc: unknown mode $sdc_mode"
}
set shift [expr {$sdc_mode eq "shift"}]

# CLOCKS
set core_period [expr {$shift ? 40.0 : 7.14}]
set ring_period [expr {$shift ? 40.0 : 50.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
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
    # Shift mode: the tester drives the resets directly, past the synchronizers.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional and merged modes: resets are released through the synchronizers.
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::env(SDC_CLOCK_DRIVER)] || $::env(SDC_CLOCK_DRIVER)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk ring_clk}]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# BUDGETS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]

# FRONT END
set_input_delay {*}$core_arrival -max 2.9 [get_ports fe_win_*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports fe_win_*]
set_output_delay {*}$core_arrival -max 3.2 [get_ports {fe_code_* fe_slot}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {fe_code_* fe_slot}]

# SEQUENCER
set_input_delay {*}$core_arrival -max 3.6 [get_ports -filter {direction == input} seq_*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports -filter {direction == input} seq_*]
set_output_delay {*}$core_arrival -max 3.6 [get_ports -filter {direction == output} seq_*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports -filter {direction == output} seq_*]

# RING
set_input_delay {*}$ring_arrival -max 20.0 [get_ports ring_in_*]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_arrival -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports ring_out_*]

# SCAN
set scan_budget [expr {$shift ? 16.0 : 3.6}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 35} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core_arrival -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_arrival -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_arrival -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_arrival -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring_arrival -max $scan_budget [get_ports {scan_in[35]}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {scan_in[35]}]
set_output_delay {*}$ring_arrival -max $scan_budget [get_ports {scan_out[35]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[35]}]
if {$sdc_mode eq "merged"} {
    set_input_delay {*}$core_arrival -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_en]
}

# RESETS
set_input_delay {*}$core_arrival 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_arrival 0.0 [get_ports ring_rst_n]
# The core reset is asserted asynchronously and released through the synchronizers, so its wires keep only a delay bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on the asynchronous core reset input.
set_false_path -hold -from [get_ports core_rst_n]
# The ring reset is asserted asynchronously and released through the synchronizers in both domains, so its wires keep only a delay bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# No hold check on the asynchronous ring reset input.
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# Ring requests reach the core through the tagged handshake and its synchronizers, with the word held stable, so the crossing keeps one core period as its bound.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Answers, the acknowledge and the ready flag reach the ring side through synchronizers, with the word held stable, so the crossing keeps one core period as its bound.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so hold has no meaning on the ring-to-core crossing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so hold has no meaning on the core-to-ring crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
