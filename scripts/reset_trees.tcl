source flow/kit.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)

# DESIGN
set libs [list [set kit_${corner}_lib] [set sram_${corner}_lib]]
if {$level eq "top"} {
  lappend libs $::env(LANE_LIB)
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design sst_$level
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# TREES
# A tree is the buffers that the reset tree script named reset<N>_root and reset<N>_level<K>, to which
# the router appended a number. Its depth is counted from the root down through its own buffers.
set roots [get_cells -quiet reset*_root*]
if {[llength $roots] == 0} {
  puts "FAIL  no reset tree in $level"
  exit 1
}
foreach root $roots {
  regexp {^(reset[0-9]+)_root} [get_full_name $root] -> tree
  set members [dict create]
  foreach cell [get_cells ${tree}_*] {
    dict set members [get_full_name $cell] 1
  }
  set kinds [dict create]
  set worst_slew 0.0
  set worst_fanout 0
  set count 0
  set depth 0
  set cells [list $root]
  while {[llength $cells]} {
    incr depth
    set next {}
    foreach cell $cells {
      incr count
      dict incr kinds [get_property $cell ref_name]
      set output [get_pins [get_full_name $cell]/X]
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      set worst_fanout [expr {max($worst_fanout, [llength $loads])}]
      foreach pin [concat [list $output] $loads] {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
      }
      foreach load $loads {
        set name [get_full_name [get_cells -of_objects $load]]
        if {[dict exists $members $name]} {
          lappend next [get_cells $name]
        }
      }
    }
    set cells $next
  }
  if {$count != [dict size $members]} {
    puts "FAIL  $tree: [dict size $members] cells named, $count reached from its root"
    exit 1
  }
  set recovery [lindex [find_timing_paths -through [get_pins [get_full_name $root]/X] -path_delay max] 0]
  set removal [lindex [find_timing_paths -through [get_pins [get_full_name $root]/X] -path_delay min] 0]
  if {$recovery eq "" || $removal eq ""} {
    puts "FAIL  $tree: no timed path through its root"
    exit 1
  }
  puts [format "reset tree %s %s %s: %d levels, %d cells (%s), worst fanout %d, worst slew %.3f ns, recovery %.3f ns, removal %.3f ns" \
    $level $tree $corner $depth $count [join [lmap {kind number} $kinds {string cat $number " " $kind}] ", "] \
    $worst_fanout $worst_slew [get_property $recovery slack] [get_property $removal slack]]
}
