source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM QUERY AND TIES
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_slots [llength [lsearch -all -index 0 $sram_column sram]]
if {[llength $srams] != $sram_slots} {
  error "found [llength $srams] instances of $sram_master, the column holds $sram_slots"
}
# The SRAM's datasheet needs A_DLY and B_DLY at 1, and its model ignores them.
set tie_high [lindex $tech_tie_high 0]
foreach inst $srams {
  foreach pin {A_DLY B_DLY} {
    set net [[$inst findITerm $pin] getNet]
    set drivers {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [[[$iterm getInst] getMaster] getName]
        }
      }
    }
    if {$drivers ne [list $tie_high]} {
      error "[$inst getName]/$pin is not tied high (drivers: $drivers)"
    }
  }
}

# CORE SIZE
set twins [dict create {*}$tech_scan_twins]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twins $name]} {
    set master [[ord::get_db] findMaster [dict get $twins $name]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $kit_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set column_height 0.0
foreach item $sram_column {
  lassign $item kind value
  set column_height [expr {$column_height + ($kind eq "sram" ? $sram_height : $value)}]
}

# The outline was frozen with the RTL of release 1.0 (doc/plan.rst): the top's 5:1 outline set the
# lane's shape then, from its cells at 52% utilization. The core stays at that size, so the start
# utilization is what the cells give in it.
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set core_width 1470.72
set core_height 1092.42
puts [format "core %.2f x %.2f um for %.0f um2 of cells and macros at %.1f%%" \
  $core_width $core_height $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
if {$core_height < $column_height} {
  error "the core is lower than the SRAM column"
}
if {$core_width < $sram_width + 2 * $sram_halo} {
  error "the core is narrower than the SRAM column"
}

# DIE
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $tech_dir/tracks.tcl
source $tech_dir/layers_$level.tcl

# SRAM COLUMN
set halo [expr {round($sram_halo * $dbu)}]
set y $margin_y
set slot 0
foreach item $sram_column {
  lassign $item kind value
  if {$kind ne "sram"} {
    set y [expr {$y + $value}]
    continue
  }
  set y [expr {$margin_y + round(($y - $margin_y) / $row_height) * $row_height}]
  set inst [lindex $srams $slot]
  place_macro -macro_name [$inst getName] -location [list $margin_x $y] -orientation $value -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  set y [expr {$y + $sram_height}]
  incr slot
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# PINS
source flow/pins.tcl

# Each bus pin keeps its window bits and its code bits together above its own part of the band.
set windows [bits_of [lindex $south_pins 0]]
set codes [bits_of [lindex $south_pins 1]]
set bus_pins [llength $srams]
set window_width [expr {[llength $windows] / $bus_pins}]
set code_width [expr {[llength $codes] / $bus_pins}]
set south {}
for {set pin 0} {$pin < $bus_pins} {incr pin} {
  lappend south {*}[lrange $windows [expr {$pin * $window_width}] [expr {($pin + 1) * $window_width - 1}]]
  lappend south {*}[lrange $codes [expr {$pin * $code_width}] [expr {($pin + 1) * $code_width - 1}]]
}
spread_pins $south $pin_layer south $margin_x [expr {$margin_x + $core_width}]

set north {}
foreach name $north_pins {
  lappend north {*}[bits_of $name]
}
set east_region [expr {$margin_x + $sram_width + $sram_halo}]
spread_pins $north $pin_layer north $east_region [expr {$margin_x + $core_width}]
check_pins_placed

save_stage 1_floorplan
