# SPARE MIX
# Kind, master and count at each level. The top sets part of each kind round the results unit and
# control, where late fixes are most likely. Their few registers out by the lanes are left out of
# that area, which takes the middle half of each unit's registers in x and y.
set spare_mix [dict get {
  lane {
    nand2 {sg13g2_nand2_2 80}
    nor2  {sg13g2_nor2_2 80}
    inv   {sg13g2_inv_2 50}
    buf   {sg13g2_buf_4 50}
    mux2  {sg13g2_mux2_1 30}
    flop  {sg13g2_sdfrbpq_1 30}
  }
  top {
    nand2 {sg13g2_nand2_2 30}
    nor2  {sg13g2_nor2_2 30}
    inv   {sg13g2_inv_2 18}
    buf   {sg13g2_buf_4 18}
    mux2  {sg13g2_mux2_1 12}
    flop  {sg13g2_sdfrbpq_1 12}
  }
} $level]
set spare_near_units [dict get {lane {} top {u_results u_control}} $level]
set spare_near_share 0.4
set spare_near_margin 30.0

# Inputs tied high. A NAND2 with both inputs high can serve as an inverter by moving one input, and
# a spare flop sits out of reset. Every other input is tied low, the flop's clock too, so that no
# spare is a sink of the clock tree.
set spare_high_pins {nand2 {A B} flop {RESET_B}}
set spare_flop_name {^spare_flop_[0-9]+$}

# ROWS AND FREE SITES
set dbu [$block getDbUnitsPerMicron]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y used} $taken {
  dict set taken $y [lsort -integer -index 0 $used]
}

# The nearest site run of the given width that no cell holds, within reach of (x, y).
proc free_place {x y width reach} {
  set best {}
  dict for {row_y pieces} $::rows_at {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > $reach} {
      continue
    }
    set used [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]
    foreach piece $pieces {
      lassign $piece x0 x1 orient
      set from $x0
      foreach interval [concat $used [list [list $x1 $x1]]] {
        lassign $interval start end
        if {$end <= $from} {
          continue
        }
        set until [expr {min($start, $x1)}]
        set low [expr {$x0 + (($from - $x0 + $::site - 1) / $::site) * $::site}]
        set high [expr {$x0 + (($until - $width - $x0) / $::site) * $::site}]
        if {$until - $width >= $x0 && $low <= $high} {
          set want [expr {$x0 + round(($x - $width / 2.0 - $x0) / $::site) * $::site}]
          set place [expr {max($low, min($high, $want))}]
          set cost [expr {abs($place + $width / 2.0 - $x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $place $row_y $orient]
          }
        }
        set from [expr {max($from, $end)}]
        if {$from >= $x1} {
          break
        }
      }
    }
  }
  return $best
}

# TARGETS
# Points spread over the rows of a box in proportion to their length. Each row takes its share and
# carries the remainder to the next, and each point moves on by the golden ratio along its row, so
# rows too narrow or too short for a grid still get their share.
proc row_points {box count} {
  lassign $box x0 y0 x1 y1
  set lines {}
  set total 0.0
  foreach row_y [lsort -integer [dict keys $::rows_at]] {
    set middle [expr {$row_y + $::row_height / 2}]
    if {$middle < $y0 || $middle > $y1} {
      continue
    }
    set spans {}
    set width 0
    foreach piece [dict get $::rows_at $row_y] {
      lassign $piece start end
      set start [expr {max($start, $x0)}]
      set end [expr {min($end, $x1)}]
      if {$end > $start} {
        lappend spans [list $start $end]
        incr width [expr {$end - $start}]
      }
    }
    if {$width > 0} {
      lappend lines [list $middle $width [lsort -integer -index 0 $spans]]
      set total [expr {$total + $width}]
    }
  }
  set points {}
  set carry 0.5
  set along 0.5
  foreach line $lines {
    lassign $line middle width spans
    set carry [expr {$carry + $count * $width / $total}]
    while {$carry >= 1.0 && [llength $points] < $count} {
      set carry [expr {$carry - 1.0}]
      set distance [expr {$along * $width}]
      foreach span $spans {
        lassign $span start end
        if {$distance <= $end - $start} {
          break
        }
        set distance [expr {$distance - ($end - $start)}]
      }
      lappend points [list [expr {round($start + $distance)}] [expr {round($middle)}]]
      set along [expr {fmod($along + 0.6180339887, 1.0)}]
    }
  }
  return $points
}

# Kinds interleaved in proportion, so that each kind is spread over the points as well.
proc kind_sequence {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set given [dict map {kind count} $counts {expr 0}]
  set sequence {}
  for {set index 1} {$index <= $total} {incr index} {
    set pick ""
    dict for {kind count} $counts {
      set owed [expr {$count * $index / double($total) - [dict get $given $kind]}]
      if {$pick eq "" || $owed > $best} {
        set pick $kind
        set best $owed
      }
    }
    dict incr given $pick
    lappend sequence $pick
  }
  return $sequence
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set near_counts [dict map {kind entry} $spare_mix {expr {0}}]
set near_box {}
if {[llength $spare_near_units]} {
  set near_counts [dict map {kind entry} $spare_mix {expr {round([lindex $entry 1] * $spare_near_share)}}]
  set xs {}
  set ys {}
  foreach unit $spare_near_units {
    set unit_xs {}
    set unit_ys {}
    foreach inst [$block getInsts] {
      if {[string match "$unit.*" [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend unit_xs $x
        lappend unit_ys $y
      }
    }
    set count [llength $unit_xs]
    if {$count < 4} {
      error "$count cells of $unit found for the spares near it"
    }
    foreach quartile {1 3} {
      lappend xs [lindex [lsort -integer $unit_xs] [expr {$quartile * ($count - 1) / 4}]]
      lappend ys [lindex [lsort -integer $unit_ys] [expr {$quartile * ($count - 1) / 4}]]
    }
  }
  set margin [expr {round($spare_near_margin * $dbu)}]
  set near_box [list [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
                     [expr {max([$core yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
                     [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
                     [expr {min([$core yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
  puts [format "spares round %s: %d in (%.1f %.1f) to (%.1f %.1f) um" $spare_near_units \
    [tcl::mathop::+ {*}[dict values $near_counts]] {*}[lmap value $near_box {expr {$value / double($dbu)}}]]
}
set spread_counts [dict map {kind entry} $spare_mix {expr {[lindex $entry 1] - [dict get $near_counts $kind]}}]
set targets {}
foreach {box counts} [list $core_box $spread_counts $near_box $near_counts] {
  set kinds [kind_sequence $counts]
  foreach point [row_points $box [llength $kinds]] kind $kinds {
    lappend targets [list $kind {*}$point]
  }
}

# SPARES
set low_master [[ord::get_db] findMaster [lindex $tech_tie_low 0]]
set high_master [[ord::get_db] findMaster [lindex $tech_tie_high 0]]
set numbers [dict create]
set spare_gates 0
set spare_flops 0
set far 0
foreach target $targets {
  lassign $target kind x y
  lassign [dict get $spare_mix $kind] master_name
  set master [[ord::get_db] findMaster $master_name]
  set high_pins [expr {[dict exists $spare_high_pins $kind] ? [dict get $spare_high_pins $kind] : {}}]
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
  dict set numbers $kind [expr {$number + 1}]
  set name spare_${kind}_$number

  # Ties flank the spare: low on the west, high on the east.
  set group {}
  if {[llength $high_pins] < [llength $inputs]} {
    lappend group [list $low_master ${name}_tie_low low]
  }
  lappend group [list $master $name spare]
  if {[llength $high_pins]} {
    lappend group [list $high_master ${name}_tie_high high]
  }
  set width 0
  foreach item $group {
    incr width [[lindex $item 0] getWidth]
  }
  set found {}
  for {set reach [expr {round(15.0 * $dbu)}]} {$found eq "" && $reach < 400 * $dbu} {set reach [expr {$reach * 2}]} {
    set found [free_place $x $y $width $reach]
  }
  if {$found eq ""} {
    error "no free sites for $name near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  lassign $found cost place row_y orient
  if {$cost > 30.0 * $dbu} {
    incr far
  }
  set used [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
  dict set taken $row_y [lsort -integer -index 0 [concat $used [list [list $place [expr {$place + $width}]]]]]

  set nets [dict create]
  set spare ""
  foreach item $group {
    lassign $item cell_master cell_name role
    set inst [odb::dbInst_create $block $cell_master $cell_name]
    $inst setOrient $orient
    $inst setLocation $place $row_y
    $inst setPlacementStatus PLACED
    incr place [$cell_master getWidth]
    if {$role eq "spare"} {
      set spare $inst
      continue
    }
    set net [odb::dbNet_create $block ${name}_$role]
    [$inst findITerm [lindex [expr {$role eq "low" ? $tech_tie_low : $tech_tie_high}] 1]] connect $net
    dict set nets $role [list $net $inst]
  }
  foreach pin $inputs {
    [$spare findITerm $pin] connect [lindex [dict get $nets [expr {$pin in $high_pins ? "high" : "low"}]] 0]
  }

  # Ties and their nets stay as they are, so that repair does not share or move them. A spare flop
  # stays free, because the tree builder stops at a flop that may not be touched.
  dict for {role pair} $nets {
    lassign $pair net tie
    $net setDoNotTouch 1
    $tie setDoNotTouch 1
  }
  if {$kind eq "flop"} {
    incr spare_flops
  } else {
    $spare setDoNotTouch 1
    incr spare_gates
  }
}
global_connect

# LEGALIZE
set before [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict set before [$inst getName] [$inst getLocation]
  }
}
detailed_placement
set moved 0
set spares_moved 0
dict for {name location} $before {
  if {[[$block findInst $name] getLocation] ne $location} {
    incr moved
    if {[string match spare_* $name]} {
      incr spares_moved
    }
  }
}
puts "spares set: $spare_gates gates, $spare_flops flops, [llength $targets] sites found ($far over 30 um from their point)"
puts "legalized: $moved cells moved, $spares_moved of them spares or their ties"
