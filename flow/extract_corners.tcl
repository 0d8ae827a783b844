source flow/kit.tcl
source flow/$::env(LEVEL).tcl
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# RC SPREAD
# The kit's reference rules hold the nominal corner alone. Its rules made with open tools hold min, nom and max,
# but their nominal capacitance is about 2.5 times the reference rules' on this layout, so only their spread is taken:
# the reference extraction is scaled by the ratio of the corner's open-tool extraction to the nominal one.
proc capacitance_totals {} {
  set ground 0.0
  set coupling 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set ground [expr {$ground + [$net getTotalCapacitance]}]
    set coupling [expr {$coupling + [$net getTotalCouplingCap]}]
  }
  return [list $ground $coupling]
}

proc sheet_resistance {rules} {
  set channel [open $rules]
  set lines [split [read $channel] \n]
  close $channel
  set at [lsearch -exact $lines "Metal 2 RESOVER 0"]
  if {$at < 0} {
    error "$rules has no Metal2 resistance table"
  }
  return [lindex [lindex $lines $at+2] 3]
}

set corner $::env(RC_CORNER)
set spread_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2
define_process_corner -ext_model_index 0 $corner
if {$corner ne "nom"} {
  extract_parasitics -ext_model_file $spread_rules.nom.magic.rules
  lassign [capacitance_totals] nom_ground nom_coupling
  extract_parasitics -ext_model_file $spread_rules.$corner.magic.rules
  lassign [capacitance_totals] ground coupling
  set ground_factor [expr {$ground / $nom_ground}]
  set coupling_factor [expr {$coupling / $nom_coupling}]
  # The open-tool rules vary wire resistance alone, by the same ratio on Metal2 to Metal5. Vias carry most of
  # the extracted resistance here, and this factor scales them too, which widens the corner slightly.
  set res_factor [expr {[sheet_resistance $spread_rules.$corner.magic.rules] / [sheet_resistance $spread_rules.nom.magic.rules]}]
}

# EXTRACTION
extract_parasitics -ext_model_file $kit_rc_rules
if {$corner ne "nom"} {
  puts [format "rc corner %s: resistance x%.4f, ground capacitance x%.4f, coupling capacitance x%.4f" \
    $corner $res_factor $ground_factor $coupling_factor]
  adjust_rc -res_factor $res_factor -gndc_factor $ground_factor -cc_factor $coupling_factor
}
write_spef $::env(SPEF)
