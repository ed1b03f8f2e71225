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

# Each macro clock pin with the leaf buffer that drives it alone, past a
# repeater that the pin may have
proc macro_clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $::macro_clock_pins {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set leaf [[net_driver [$iterm getNet]] getInst]
        if {[string match macro_repeat_* [$leaf getName]]} {
          set leaf [[net_driver [[$leaf findITerm A] getNet]] getInst]
        }
        lappend leaves [list $inst $name $leaf]
      }
    }
  }
  return $leaves
}

# Buffers of the clock tree that drive a clock net, with their nets
proc clock_tree_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lappend buffers [list $inst [$output getNet]]
  }
  return $buffers
}

# Worst slew among the loads of a net, in ps
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [sta_pin $iterm] slew_max]
      if {$slew ne "" && $slew < 1e20 && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return [expr {$worst * 1e-12 / [sta::unit_scale time]}]
}

# Size up the tree buffers whose loads are slower than the slew target, and
# return the count of steps
# Each step takes the next size of clock_buffers, while the loads stay slow.
proc size_clock_buffers {} {
  set changes 0
  set db [ord::get_db]
  foreach entry [clock_tree_buffers] {
    lassign $entry inst net
    while {1} {
      set slew [load_slew $net]
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $::clock_buffers $master]
      if {$slew <= $::clock_slew_target || $index < 0 || $index >= [llength $::clock_buffers] - 1} {
        break
      }
      set bigger [lindex $::clock_buffers [expr {$index + 1}]]
      $inst swapMaster [$db findMaster $bigger]
      puts [format "%s: loads at %.1f ps, %s to %s" [$inst getName] $slew $master $bigger]
      incr changes
    }
  }
  return $changes
}

# Remove the tree buffers that drive no load, and return their count
proc remove_idle_clock_buffers {} {
  set changes 0
  foreach entry [clock_tree_buffers] {
    lassign $entry inst net
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      puts "[$inst getName] drives no load, removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr changes
    }
  }
  return $changes
}

# Give each macro clock pin far from its leaf buffer a repeater half-way, whose
# nets stay clock nets, and return the count
proc repeat_macro_clocks {} {
  set changes 0
  set block [ord::get_db_block]
  foreach entry [macro_clock_leaves] {
    lassign $entry inst name leaf
    set iterm [$inst findITerm $name]
    if {[string match macro_repeat_* [[[net_driver [$iterm getNet]] getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$leaf getLocation] leaf_x leaf_y
    set reach [microns [expr {abs($pin_x - $leaf_x) + abs($pin_y - $leaf_y)}]]
    if {$reach <= $::macro_leaf_reach} {
      continue
    }
    set x [microns [expr {($pin_x + $leaf_x) / 2}]]
    set y [microns [expr {($pin_y + $leaf_y) / 2}]]
    set repeater [insert_buffer -buffer_cell $::macro_repeater -load_pins [list [get_full_name [sta_pin $iterm]]] \
      -buffer_name macro_repeat_$changes -net_name macro_repeat_$changes -location [list $x $y]]
    set placed [$block findInst [get_full_name $repeater]]
    foreach pin {A Y} {
      [[$placed findITerm $pin] getNet] setSigType CLOCK
    }
    puts [format "%s/%s: %.1f um from %s, repeater %s at (%.1f, %.1f)" [$inst getName] $name $reach \
      [$leaf getName] [$placed getName] $x $y]
    incr changes
  }
  return $changes
}

# Bring the clock network's pins under the slew target, and return the count
# of changes
# A tree buffer with slow loads takes the next size of clock_buffers, a buffer
# that drives nothing goes, and a macro clock pin far from its leaf buffer
# gets a repeater half-way.
proc repair_clock_slew {} {
  set changes [size_clock_buffers]
  incr changes [remove_idle_clock_buffers]
  incr changes [repeat_macro_clocks]
  return $changes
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
