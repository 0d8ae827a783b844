source flow/load.tcl
source flow/pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LANES
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
if {[llength $lanes] != $lane_count} {
  error "found [llength $lanes] instances of $lane_master, the row holds $lane_count"
}
set master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$master getWidth] / double($dbu)}]
set lane_height [expr {[$master getHeight] / double($dbu)}]

# OUTLINE
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $kit_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set die_height [expr {ceil(($south_gap + $lane_height + $north_strip) / $row_height) * $row_height}]
set die_width [expr {round($outline_aspect * $die_height / $site_width) * $site_width}]
set column [expr {$die_width - 4 * $lane_width - 2 * $lane_channel - 2 * $side_margin}]
puts [format "die %.2f x %.2f um, lanes %.2f x %.2f um, centre column %.2f um" \
  $die_width $die_height $lane_width $lane_height $column]
if {$column < $column_min} {
  error "the centre column is [format %.1f $column] um, under $column_min"
}
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $tech_dir/tracks.tcl
source $tech_dir/layers_$level.tcl

# LANE ROW
set halo [expr {round($lane_halo * $dbu)}]
set x $side_margin
set lane_x {}
foreach inst $lanes {
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $south_gap] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  lappend lane_x $x
  set x [expr {$x + $lane_width + ([llength $lane_x] == $lane_count / 2 ? $column : $lane_channel)}]
}
cut_rows -halo_width_x $lane_halo -halo_width_y $lane_halo
set column_from [expr {[lindex $lane_x 1] + $lane_width}]
set column_to [lindex $lane_x 2]
set strip_from [expr {$south_gap + $lane_height}]

# PINS UNDER AND OVER THE LANES
# A top port that feeds or reads a lane port sits straight across the edge from it.
proc lane_pin_x {lane_index port} {
  set master [[lindex $::lanes $lane_index] getMaster]
  set box [[$master findMTerm $port] getBBox]
  return [expr {[lindex $::lane_x $lane_index] + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

for {set index 0} {$index < $lane_count} {incr index} {
  foreach {top lane} [list fe_win_l$index fe_win fe_code_l$index fe_code] {
    foreach name [bits_of $top] {
      regexp {\[(\d+)\]$} $name -> bit
      place_on_edge $name $pin_layer south [lane_pin_x $index "$lane\[$bit\]"]
    }
  }
}
set lane_chains [llength [lsearch -all [lmap mterm [$master getMTerms] {$mterm getName}] {scan_in\[*}]]
set column_scan {}
foreach name [concat [bits_of scan_in] [bits_of scan_out]] {
  regexp {^(\w+)\[(\d+)\]$} $name -> port bit
  set index [expr {$bit / $lane_chains}]
  if {$index < $lane_count} {
    place_on_edge $name $pin_layer north [lane_pin_x $index "$port\[[expr {$bit % $lane_chains}]\]"]
  } else {
    lappend column_scan $name
  }
}

# COLUMN, WEST AND EAST PINS
set names {}
foreach name $column_south_pins {
  lappend names {*}[bits_of $name]
}
spread_pins $names $pin_layer south $column_from $column_to

set names {}
foreach name $column_north_pins {
  lappend names {*}[bits_of $name]
  if {$name eq "core_clk"} {
    lappend names {*}$column_scan
  }
}
spread_pins $names $pin_layer north $column_from $column_to

set names {}
foreach name $west_pins {
  lappend names {*}[bits_of $name]
}
spread_pins $names $side_pin_layer west $strip_from $die_height
set names {}
foreach name $east_pins {
  lappend names {*}[bits_of $name]
}
spread_pins $names $side_pin_layer east $strip_from $die_height
check_pins_placed

save_stage 1_floorplan
