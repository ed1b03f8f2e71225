# Clock tree queries and the macros' clock taps

proc sta_pin {iterm} {
  return [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Mean clock arrival at the registers that drive a macro, in ps
proc driver_arrival {inst pins} {
  set data_pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni $pins} {
      lappend data_pins $pin
    }
  }
  set arrivals {}
  foreach pin [get_fanin -to $data_pins -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register drives [$inst getName]"
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

# Arrival at a macro clock pin against its aim, on the stage's own wire estimate
# A routed stage keeps its extracted parasitics, so clock_estimate is empty there.
proc macro_miss {clock_pin aim} {
  if {$::clock_estimate ne ""} {
    estimate_parasitics $::clock_estimate
  }
  return [expr {[get_property $clock_pin arrival_max_rise] - $aim}]
}

# Delay buffers ahead of a macro's leaf buffer, nearest the leaf first
proc macro_delays {leaf} {
  set delays {}
  set input [$leaf findITerm A]
  while {1} {
    set driver [net_driver [$input getNet]]
    if {$driver eq "" || ![string match macro_delay_* [[$driver getInst] getName]]} {
      return $delays
    }
    lappend delays [$driver getInst]
    set input [[$driver getInst] findITerm A]
  }
}

# Take delay buffers out while the pin is late
proc unpad_macro_clock {leaf clock_pin aim} {
  set miss [macro_miss $clock_pin $aim]
  foreach delay [macro_delays $leaf] {
    if {$miss <= $::macro_clock_tolerance} {
      break
    }
    remove_buffers [list [$delay getName]]
    set miss [macro_miss $clock_pin $aim]
  }
  return $miss
}

# Put delay buffers ahead of the leaf buffer while the pin is early
proc pad_macro_clock {leaf clock_pin aim tag} {
  set miss [macro_miss $clock_pin $aim]
  set location [list [microns [lindex [$leaf getLocation] 0]] [microns [lindex [$leaf getLocation] 1]]]
  for {set step 0} {$miss < -$::macro_clock_tolerance && $step < 8} {incr step} {
    set delay [insert_buffer -buffer_cell $::macro_delay_buffer \
      -load_pins [list [get_full_name [get_cells [$leaf getName]]]/A] \
      -buffer_name macro_delay_$tag -net_name macro_delay_$tag -location $location]
    set padded [macro_miss $clock_pin $aim]
    if {$padded > $::macro_clock_tolerance && abs($padded) > abs($miss)} {
      remove_buffers [list [get_full_name $delay]]
      return [macro_miss $clock_pin $aim]
    }
    set miss $padded
  }
  return $miss
}

# Each macro clock pin with the buffer that drives it alone
proc macro_clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $::macro_clock_pins {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend leaves [list $inst $name [[net_driver [$iterm getNet]] getInst]]
      }
    }
  }
  return $leaves
}

# Delay buffers between a clock port and its tree, from the port on
proc port_delays {clock} {
  set delays {}
  set net [port_net $clock]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match ${clock}_delay* [[[lindex $loads 0] getInst] getName]]} {
      return $delays
    }
    set buffer [[lindex $loads 0] getInst]
    lappend delays $buffer
    set net [[$buffer findITerm Y] getNet]
  }
}
