# PORT BUFFERS
# A port may meet a buffer, a delay cell or a block, but no other cell, registers included. Repairs take out buffers that
# earn no time, so the ports that lost theirs get one again.
proc is_plain_logic {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  expr {![$master isBlock] && ![string match $::kit_buffer_pattern $name] && $name ni $::tech_hold_cells}
}

proc buffer_bare_ports {buffer} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set bare [llength [lmap iterm [$net getITerms] {expr {[is_plain_logic $iterm] ? $iterm : [continue]}}]]
    } else {
      set driver [$net getFirstOutput]
      set bare [expr {$driver ne "NULL" && [is_plain_logic $driver]}]
    }
    if {!$bare} {
      continue
    }
    lassign [port_location $bterm] x y
    insert_buffer -buffer_cell $buffer -net [$net getName] -buffer_name port_buffer -net_name port_buffer \
      -location [list $x $y]
    incr added
  }
  puts "buffers put back at ports: $added"
}
