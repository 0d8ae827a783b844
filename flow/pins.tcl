# PIN PLACEMENT
proc bits_of {name} {
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 0} {
    set ports [get_ports -quiet "${name}\[*\]"]
  }
  if {[llength $ports] == 0} {
    error "no port matches $name"
  }
  set names {}
  foreach port $ports {
    set bit 0
    regexp {\[(\d+)\]$} [get_full_name $port] -> bit
    lappend names [list $bit [get_full_name $port]]
  }
  return [lmap pair [lsort -integer -index 0 $names] {lindex $pair 1}]
}

proc on_track {x layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
  if {$direction eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set origin [expr {$origin / double($dbu)}]
  set step [expr {$step / double($dbu)}]
  return [expr {$origin + round(($x - $origin) / $step) * $step}]
}

proc place_on_edge {name layer edge along} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set depth [expr {[lindex $::pin_size 1] / 2}]
  set along [on_track $along $layer]
  switch $edge {
    south {set location [list $along [expr {[$die yMin] / double($dbu) + $depth}]]}
    north {set location [list $along [expr {[$die yMax] / double($dbu) - $depth}]]}
    west {set location [list [expr {[$die xMin] / double($dbu) + $depth}] $along]}
    east {set location [list [expr {[$die xMax] / double($dbu) - $depth}] $along]}
  }
  set size $::pin_size
  if {$edge in {west east}} {
    set size [list [lindex $size 1] [lindex $size 0]]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

proc spread_pins {names layer edge from to} {
  set pitch [expr {($to - $from) / [llength $names]}]
  set along [expr {$from + $pitch / 2}]
  foreach name $names {
    place_on_edge $name $layer $edge $along
    set along [expr {$along + $pitch}]
  }
}

proc check_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      error "port [$bterm getName] has no side"
    }
  }
}
