source flow/routed_corner.tcl
set mode $::env(MODE)

# SOURCE CONSTRAINTS
# Read as sign-off reads them: one corner, the parasitics first, and the tree built, so that every port
# budget counts from the clock arrival at the register nearest the mean.
set clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
set raw [file tempfile raw_name .sdc]
close $raw
write_sdc -no_timestamp -digits 6 $raw_name
set channel [open $raw_name]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
file delete $raw_name

# PORT DELAYS AS NUMBERS
# OpenSTA counts a budget from the reference pin's late clock arrival in max analysis and from its early
# arrival in min analysis. The number is that arrival added to an input delay and taken from an output delay.
proc clock_arrival {pin side} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  return [expr {$side eq "min" ? $early : $late}]
}

set delay_pattern {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{\S+\}\])( -min| -max)?( -add_delay)? -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set numbered {}
foreach line $lines {
  if {![regexp $delay_pattern $line -> command direction budget clock side add pin ports]} {
    lappend numbered $line
    continue
  }
  set sides [expr {$side eq "" ? {min max} : [string trim $side " -"]}]
  foreach side $sides {
    set arrival [clock_arrival $pin $side]
    set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
    lappend numbered [format "%s %.6f %s -%s -add_delay %s" $command $delay $clock $side $ports]
  }
}

# PORTS BY BUS
# Lines that differ in one port alone become one line, with the whole bus as [*] where every bit shares it.
set port_pattern {^((?:set_input_delay|set_output_delay|set_driving_cell|set_load|set_case_analysis) .*)\[get_ports \{([^\}]+)\}\]$}
set groups [dict create]
set order {}
foreach line [lrange $numbered [lsearch -glob $numbered {current_design *}] end] {
  regsub { -library \S+} $line {} line
  if {[regexp $port_pattern $line -> head port]} {
    if {![dict exists $groups $head]} {
      lappend order [list group $head]
    }
    dict lappend groups $head $port
  } else {
    lappend order [list line $line]
  }
  if {[string match {current_design *} $line]} {
    lappend order [list line "set_units -time ns -capacitance pF"]
  }
}

set written [list "# Written by flow/write_sdc.tcl from the routed $design, mode $mode, corner $corner, parasitics [file tail $::env(SPEF)]."]
foreach item $order {
  lassign $item kind text
  if {$kind eq "line"} {
    lappend written $text
    continue
  }
  set buses [dict create]
  foreach port [dict get $groups $text] {
    if {[regexp {^(.+)\[[0-9]+\]$} $port -> bus]} {
      dict lappend buses $bus $port
    } else {
      dict lappend buses $port $port
    }
  }
  set names {}
  dict for {bus ports} $buses {
    if {[llength $ports] > 1 && [llength $ports] == [llength [get_ports "$bus\[*\]"]]} {
      lappend names "$bus\[*\]"
    } else {
      lappend names {*}$ports
    }
  }
  lappend written "$text\[get_ports {[join [lsort -dictionary $names]]}\]"
}

# An integrator's timer has neither the layout's inner pins nor this flow's variables and files.
foreach line $written {
  if {[regexp {reference_pin|get_pins|\$|\msource\M|env\(} $line]} {
    error "the written SDC still depends on the layout or the flow: $line"
  }
}
set channel [open $::env(OUT) w]
puts $channel [join $written \n]
close $channel
