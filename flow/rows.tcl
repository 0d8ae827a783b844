# ROW SEGMENTS
# Abutting cells merge their tie diffusion, wells and implants into strips as long as the row, and the
# kit's DRC takes time in the square of a strip's length when it runs flat over the top. Rows are cut at
# the same places in every row, and the wells either side of a gap stand 2.4 um apart, over the kit's
# space between wells of different nets. A gap keeps off placed cells, and every piece crosses the stripes.
proc gap_free {x gap boxes} {
  foreach box $boxes {
    lassign $box x0 x1
    if {$x < $x1 && $x0 < $x + $gap} {
      return 0
    }
  }
  return 1
}

proc split_rows {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [$block getRows]
  if {![llength $rows]} {
    error "split_rows: the block has no rows"
  }
  set site_dbu [[[lindex $rows 0] getSite] getWidth]
  set gap [expr {$::row_gap_sites * $site_dbu}]
  set pitch [expr {round($::row_segment * $dbu / $site_dbu) * $site_dbu}]
  set reach [expr {$pitch / 2 / $site_dbu}]
  set piece_min [expr {round($::row_segment_min * $dbu)}]

  # Cells already placed, by the y of their row.
  set placed [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend placed [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # Cut places, the same for every row, on the site grid from the core's west edge.
  set cuts {}
  for {set x [expr {[$core xMin] + $pitch}]} {$x < [$core xMax]} {incr x [expr {$pitch + $gap}]} {
    lappend cuts $x
  }

  set split 0
  set pieces 0
  set moved 0
  set dropped 0
  foreach row $rows {
    set box [$row getBBox]
    set rx0 [$box xMin]
    set rx1 [$box xMax]
    set boxes [expr {[dict exists $placed [$box yMin]] ? [dict get $placed [$box yMin]] : {}}]
    set inside {}
    set from $rx0
    foreach cut $cuts {
      if {$cut <= $rx0 || $cut >= $rx1} {
        continue
      }
      # A gap that would stand on a placed cell moves to the nearest free place within half a pitch.
      set found ""
      for {set step 0} {$step <= $reach && $found eq ""} {incr step} {
        foreach g [list [expr {$cut + $step * $site_dbu}] [expr {$cut - $step * $site_dbu}]] {
          if {$g - $from >= $piece_min && $rx1 - ($g + $gap) >= $piece_min && [gap_free $g $gap $boxes]} {
            set found $g
            break
          }
        }
      }
      if {$found eq ""} {
        incr dropped
        continue
      }
      if {$found != $cut} {
        incr moved
      }
      lappend inside $found
      set from [expr {$found + $gap}]
    }
    if {![llength $inside]} {
      continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set y [lindex [$row getOrigin] 1]
    set row_site [$row getSite]
    odb::dbRow_destroy $row
    set from $rx0
    set index 0
    foreach g [concat $inside [list $rx1]] {
      if {($g - $from) % $site_dbu} {
        error "split_rows: row $name is off the site grid at [expr {$from / double($dbu)}] um"
      }
      odb::dbRow_create $block ${name}_$index $row_site $from $y $orient HORIZONTAL \
        [expr {($g - $from) / $site_dbu}] $site_dbu
      set from [expr {$g + $gap}]
      incr index
      incr pieces
    }
    incr split
  }
  puts [format "row segments: %d cut places, gaps of %d sites; %d rows split into %d pieces;\
 %d gaps moved, %d left out" [llength $cuts] $::row_gap_sites $split $pieces $moved $dropped]
}
