# CLOCK ARRIVALS
source /opt/signoff/sdc.tcl

# Mean of early and late rising arrival over the given pins, at one corner.
proc mean_pin_arrival {iterms corner} {
  set sum 0.0
  foreach iterm $iterms {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $name]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clock arrival at $name"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc pin_names {iterms} {
  lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}
}

proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc instance_name {inst} {
  if {[catch {$inst getName} name]} {
    set name [get_full_name $inst]
  }
  return $name
}

# Mean clock arrival at a hardened block's registers, as its own run recorded it.
proc block_insertion {file clock corner} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach line [lrange $lines 1 end] {
    lassign [split $line \t] name at time
    if {$name eq $clock && $at eq $corner} {
      return $time
    }
  }
  error "$file holds no insertion delay of $clock at $corner"
}

# Loads of the clock nets that lead to the given sinks, that lead to none of them themselves:
# the heads of the branches that hold the other sinks.
proc other_branches {sinks} {
  set on_path {}
  foreach sink $sinks {
    set net [$sink getNet]
    while {$net ne "NULL" && ![dict exists $on_path [$net getName]]} {
      dict set on_path [$net getName] $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inputs [lsearch -all -inline -not [lmap iterm [[$driver getInst] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}
      }] ""]
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  set heads {}
  dict for {name net} $on_path {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || $iterm in $sinks} {
        continue
      }
      set next "NULL"
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal]} {
          set next [$pin getNet]
        }
      }
      if {$next ne "NULL" && [dict exists $on_path [$next getName]]} {
        continue
      }
      lappend heads $iterm
    }
  }
  return $heads
}
