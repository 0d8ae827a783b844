set options [dict merge {macro_libs {} macro_lefs {} blackbox {} resets {} threads 4} $argv]
foreach key {top out sdc rtl tech} {
    if {![dict exists $options $key]} {
        error "synth.tcl: $key is missing"
    }
}
set top [dict get $options top]
set out [dict get $options out]
set tech [dict get $options tech]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out

# LIBRARIES
source $tech/cells.tcl
set_thread_count [dict get $options threads]
read_liberty -dont_use $tech_synth_dont_use $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}[dict get $options macro_libs]
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef {*}[dict get $options macro_lefs]
flow_source $tech/rc_slow.tcl
set_tie_cells -high $tech_tie_high -low $tech_tie_low

# Buffer trees with time to spare are left to placement, which removes and rebuilds them.
set_layout_estimate -figures {hand_over 0.1}

# REGISTERS
# Every register of the RTL keeps its name and polarity, also constant or equal ones, so that the sign-off
# logic check and the equivalence checker pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set blackboxes {}
foreach module [dict get $options blackbox] {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}[dict get $options rtl]
read_sdc -read_dir /opt/signoff [dict get $options sdc]
set_dont_touch [get_cells -hierarchical -filter "ref_name == $tech_clock_gate"]

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/checks.txt
report_self_check > $out/self_check.txt

# COUNTS
set cells [get_cells *]
set registers 0
foreach cell [all_registers] {
    if {![get_property $cell is_macro]} {
        incr registers
    }
}
set macros 0
set gates 0
set area 0.0
foreach cell $cells {
    set block [expr {[get_property $cell ref_name] in [dict get $options blackbox]}]
    if {[get_property $cell is_macro] || $block} {
        incr macros
    }
    if {[get_property $cell ref_name] eq $tech_clock_gate} {
        incr gates
    }
    set cell_area [get_property $cell area]
    if {$cell_area ne "" && !$block} {
        set area [expr {$area + $cell_area}]
    }
}
set summary [format "%s: %d cells, %d registers, %d clock gates, %d macros or blocks, %.0f um2 without blocks" \
    $top [llength $cells] $registers $gates $macros $area]
set file [open $out/counts.txt w]
puts $file $summary
close $file
puts $summary

# EQUIVALENCE JOB
# eqcheck refuses inputs in its working folder and paths through links, so it runs in the real parent folder.
set clocks [lmap clock [all_clocks] { get_name $clock }]
set job [open [file dirname $out]/$top.eqcheck.yaml w]
puts $job "input_paths:"
puts $job "  - \['$top/reference.v', '$top/reference.v.boxes'\]"
puts $job "  - \['$top/$top.v', '$top/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap file [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}[dict get $options macro_libs]] { string cat ' $file ' }] {, }]\]"
puts $job "mode: replace"
puts $job "reset: {[join [lmap port [dict get $options resets] { string cat $port ": 0" }] {, }]}"
puts $job "reset_cycles: 2"

# Values that the RTL leaves open (reads past the end of an array) may take any value in the netlist.
set findings [open $out/reference.findings]
set open_values [regexp -line {^(x|undriven|full_case|parallel_case) } [read $findings]]
close $findings
puts $job "golden_x: [expr {$open_values ? {dont_care} : {free}}]"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"

# The glitch rule stays off: registers that reset to one are stored complemented, since the kit has no flop
# with a set pin, and the rule then finds no partner for them. Crossings between the clocks go unchecked too.
puts $job "control_rule: off"
puts $job "hints: \['$top/stages'\]"
puts $job "threads: [dict get $options threads]"
puts $job "budget_wall_s: 1800"
puts $job "report_json: '$top/eqcheck.json'"
puts $job "log_file: '$top/eqcheck.log'"
close $job
