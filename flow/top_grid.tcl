set stage_input 2_scan
source flow/load.tcl
source flow/rows.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $stripe_layer -width $stripe_width \
  -pitch $stripe_pitch -offset $stripe_offset
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $stripe_layer]
add_pdn_connect -grid core -layers [list $stripe_layer $strap_layer]

# LANE JOINS
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE
add_pdn_connect -grid lanes -layers [list $stripe_layer $strap_layer]

pdngen
# Rows are cut once the rails stand, so that the rails run on across the gaps.
split_rows [ord::get_db_block]
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid
