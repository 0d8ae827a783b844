set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_fanout 8                     ;# the kit's Liberty fanout limit
set reset_root_buffer sg13g2_buf_16

# Output of a buffer or inverter, or "" for any other cell
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [$inst findITerm X]
  }
  if {[string match sg13g2_inv_* $master]} {
    return [$inst findITerm Y]
  }
  return ""
}

# Whether a net has a load other than a repeater or a reset pin
proc drives_logic {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [repeater_output [$iterm getInst]] eq "" &&
        [[$iterm getMTerm] getName] ne "RESET_B"} {
      return 1
    }
  }
  return 0
}

# Walks a net through buffers and inverters. Fills the named lists with the pins beyond them and
# the repeaters passed, and stops on a reset pin that sees the net inverted. An inverter into logic,
# such as a clock gate's enable that opens in reset, stays for that logic and is a sink itself, and
# the pins beyond it that see the net again uninverted join the tree. Logic that sees the net
# inverted stays where it is.
proc reset_cone {net sinks_name repeaters_name {inverted 0}} {
  upvar $sinks_name sinks $repeaters_name repeaters
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [repeater_output $inst]
    set next [expr {$output eq "" ? "NULL" : [$output getNet]}]
    if {$output eq ""} {
      if {$inverted && [[$iterm getMTerm] getName] eq "RESET_B"} {
        error "reset tree: [load_names [list [list $iterm]]] sees [$net getName] inverted"
      }
      if {!$inverted} {
        lappend sinks $iterm
      }
      continue
    }
    set inverter [string match sg13g2_inv_* [[$inst getMaster] getName]]
    if {$next ne "NULL" && ($inverted ^ $inverter) && [drives_logic $next]} {
      if {!$inverted} {
        lappend sinks $iterm
      }
      reset_cone $next sinks repeaters [expr {$inverted ^ $inverter}]
      continue
    }
    lappend repeaters $inst
    if {$next ne "NULL"} {
      reset_cone $next sinks repeaters [expr {$inverted ^ $inverter}]
    }
  }
}

# Splits located pins {iterm x y} into groups of at most the fanout limit, each within a half
# perimeter of span (0: any). A cut goes through the widest gap of more than 20 um, so that no group
# spans an SRAM or takes in a far block pin, and otherwise through the middle of the wider side.
proc split_by_location {pins {span 0}} {
  set count [llength $pins]
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $::reset_fanout && ($span == 0 || $extent <= $span))} {
    return [list $pins]
  }
  set widest 20.0
  set halves {}
  foreach index {1 2} {
    set sorted [lsort -real -index $index $pins]
    for {set cut 1} {$cut < $count} {incr cut} {
      set gap [expr {[lindex $sorted $cut $index] - [lindex $sorted $cut-1 $index]}]
      if {$gap > $widest} {
        set widest $gap
        set halves [list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]]
      }
    }
  }
  if {$halves eq ""} {
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $pins]
    set halves [list [lrange $sorted 0 [expr {$count / 2 - 1}]] [lrange $sorted [expr {$count / 2}] end]]
  }
  concat [split_by_location [lindex $halves 0] $span] [split_by_location [lindex $halves 1] $span]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc load_names {pins} {
  lmap pin $pins {string cat [[[lindex $pin 0] getInst] getName] / [[[lindex $pin 0] getMTerm] getName]}
}

proc inserted_instance {buffer} {
  if {[catch {$buffer getName} name]} {
    set name [get_full_name $buffer]
  }
  [ord::get_db_block] findInst $name
}

# The load nearest the centre of the group, which always lies where cells can stand
proc centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set x [expr {$x + [lindex $pin 1] / [llength $pins]}]
    set y [expr {$y + [lindex $pin 2] / [llength $pins]}]
  }
  set nearest [lindex [lsort -real -index 0 [lmap pin $pins {
    list [expr {abs([lindex $pin 1] - $x) + abs([lindex $pin 2] - $y)}] [lindex $pin 1] [lindex $pin 2]
  }]] 0]
  lrange $nearest 1 2
}

# RESET ROOTS
# A root is the net that a released reset leaves its synchronizer on, after the test-mode bypass.
# It is found back from every asynchronous reset pin, through the repeaters on the way.
set roots {}
foreach inst [$block getInsts] {
  set reset_pin [$inst findITerm RESET_B]
  if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} {
    continue
  }
  set net [$reset_pin getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [repeater_output [$driver getInst]] ne ""} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[$net getFirstOutput] ne "NULL"} {
    dict set roots [$net getName] $net
  }
}

# TREES
set tree_nets {}
set tree_cells {}
set tree 0
dict for {root_name root} $roots {
  set sinks {}
  set repeaters {}
  reset_cone $root sinks repeaters
  set pins {}
  foreach sink $sinks {
    dict incr pins [[$sink getMTerm] getName]
  }
  puts "reset root $root_name: [llength $sinks] sinks ($pins) behind [llength $repeaters] repeaters"
  if {[llength $sinks] <= $reset_fanout} {
    continue
  }
  incr tree

  # Repeaters left by placement come out, so that every sink hangs on the root.
  foreach sink $sinks {
    $sink disconnect
    $sink connect $root
  }
  foreach inst $repeaters {
    set net [[repeater_output $inst] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }

  # Leaves first, then one level at a time up to the root
  set loads [lmap sink $sinks {pin_location $sink}]
  set depth 0
  while {[llength $loads] > $reset_fanout} {
    set cell [expr {$depth == 0 ? $reset_leaf_buffer : $reset_branch_buffer}]
    set next {}
    # The span doubles with each level, so that the branches above the leaves still merge.
    foreach group [split_by_location $loads [expr {$reset_span * (1 << $depth)}]] {
      lassign [centre $group] x y
      set buffer [insert_buffer -buffer_cell $cell -load_pins [load_names $group] \
        -buffer_name reset${tree}_level$depth -net_name reset${tree}_level$depth -location [list $x $y]]
      set inst [inserted_instance $buffer]
      lappend tree_cells $inst
      lappend tree_nets [[$inst findITerm X] getNet]
      lappend next [list [$inst findITerm A] $x $y]
    }
    if {[llength $next] >= [llength $loads]} {
      error "reset tree reset$tree: level $depth does not merge its [llength $loads] loads"
    }
    set loads $next
    incr depth
  }

  # The root buffer stands beside the synchronizer's bypass, so that its weak output drives one short wire.
  set driver [[$root getFirstOutput] getInst]
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell $reset_root_buffer -load_pins [load_names $loads] \
    -buffer_name reset${tree}_root -net_name reset${tree}_root -location [list $x $y]]
  set inst [inserted_instance $buffer]
  lappend tree_cells $inst
  lappend tree_nets [[$inst findITerm X] getNet] $root
  puts "reset root $root_name: tree reset$tree of [expr {$depth + 1}] levels"
}

# Repair and the later stages keep the tree as it is. A net into a block's pin stays open, because
# global routing hangs an antenna diode on it.
foreach net $tree_nets {
  set into_block 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set into_block 1
    }
  }
  if {!$into_block} {
    $net setDoNotTouch 1
  }
}
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
