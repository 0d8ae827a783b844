set stage_input 1_floorplan
source flow/load.tcl
set block [ord::get_db_block]

# FLOP TO SCAN TWIN
# Each flop is rebuilt as its twin under the same name, because the twin has more pins than the flop.
set twins [dict create {*}$tech_scan_twins]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }
  set master [[ord::get_db] findMaster [dict get $twins $plain]]
  set twin [odb::dbInst_create $block $master "${name}_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match $kit_flop_pattern [$master getName]] && [lsearch -exact $tech_scan_flops [$master getName]] < 0} {
    puts "not a scan flop: [$inst getName] ([$master getName])"
    incr plain_left
  }
}
puts "scan twins: $swapped"
if {$plain_left > 0} {
  error "$plain_left flops have no scan twin"
}

save_stage 2_scan
