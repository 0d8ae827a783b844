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
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]

# SOUTH BAND
set band_width 0.0
foreach name $band_cells {
  set band_width [expr {$band_width + [[[ord::get_db] findMaster $name] getWidth] / double($dbu)}]
}
set south_pins [llength [lsearch -all [lmap mterm [$master getMTerms] {$mterm getName}] {fe_*}]]
set pin_pitch [expr {$lane_width / $south_pins}]
set band_rows [expr {int(ceil($band_width / ($pin_pitch * $band_fill)))}]
set rows_free [expr {int(floor(($south_gap - $margin_y - $lane_halo) / $row_height + 1e-6))}]
puts [format "south band: %d pins at %.2f um, %d rows wanted, %d rows under the keep-out" \
  $south_pins $pin_pitch $band_rows $rows_free]
if {$rows_free < $band_rows} {
  error "the south gap of $south_gap um leaves $rows_free rows for the port buffers, under $band_rows"
}

set die_height [expr {ceil(($south_gap + $lane_height + $north_strip) / $row_height) * $row_height}]
set die_width [expr {round($outline_aspect * $die_height / $site_width) * $site_width}]
set column [expr {$die_width - 4 * $lane_width - 2 * $lane_channel - 2 * $side_margin}]
puts [format "die %.2f x %.2f um, lanes %.2f x %.2f um, centre column %.2f um" \
  $die_width $die_height $lane_width $lane_height $column]
if {$column < $column_min} {
  error "the centre column is [format %.1f $column] um, under $column_min"
}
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

# PORT BUFFERS
# Every port gets a buffer, the two constant test controls too. A lane pin's buffer is fixed straight
# across the keep-out from it, in the band's lowest row or the strip's highest, so that no repair can
# pull its wires away.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach name {scan_en test_mode} {
  insert_buffer -buffer_cell $port_buffer -net [[$block findBTerm $name] getNet] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}

proc lane_pins_on {net} {
  llength [lmap iterm [$net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
}

proc row_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  error "no row at ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}])"
}

set band_y [expr {round($margin_y * $dbu)}]
set strip_y [expr {round(($die_height - $margin_y - $row_height) * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set fixed 0
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[lane_pins_on $net]} {
    lappend bare [$bterm getName]
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set other [$inst findITerm [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]]
  if {$other eq "NULL" || ![lane_pins_on [$other getNet]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2}]
  set x [expr {round($x / double($site_dbu)) * $site_dbu}]
  set y [expr {[$box yMin] < [[$block getDieArea] yMax] / 2 ? $band_y : $strip_y}]
  $inst setOrient [[row_at $x $y] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
  incr fixed
}
if {[llength $bare]} {
  error "[llength $bare] lane ports have no buffer, [lrange $bare 0 4] among them"
}
puts "port buffers fixed at lane pins: $fixed"

# The other buffers stand where buffer_ports put them, off the rows at the side edges. The placer places them.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus NONE
  }
}

save_stage 1_floorplan
