set stage_input 2_scan
source flow/load.tcl
source flow/rows.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $supply_pin_width \
  -pitch $supply_pin_pitch -offset $supply_pin_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# SRAM GRID
# Metal5 runs parallel to the rails, so its straps stay over the SRAMs and leave the logic's Metal5 to signals.
define_pdn_grid -name sram -macro -cells $sram_master -halo $sram_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $supply_pin_layer]

pdngen
# Rows are cut once the rails stand, so that the rails run on across the gaps.
split_rows [ord::get_db_block]
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid
