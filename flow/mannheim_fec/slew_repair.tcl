# Slew repair on an extracted, routed layout
# Sourced by the finish stage of A0 and by the B0 ECO. The caller sets
# slew_target (ps), setup_floor (ps), long_net_buffer and long_net_prefix,
# and judges each round on an extraction read with read_spef.

# Every net of a clock network, as a dict of names
proc clock_net_set {} {
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] 1
    }
  }
  foreach pin [get_pins -hierarchical -filter "is_clock" *] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set clock_nets [get_full_name $net] 1
    }
  }
  return $clock_nets
}

proc unit_ps {} {
  return [expr {1e-12 / [sta::unit_scale time]}]
}

# Nets whose pins pass the slew, worst first, as {slew name net} in ps
proc slew_misses {limit clock_nets} {
  set bound [expr {$limit * [unit_ps]}]
  set worst {}
  foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew > 1e20 || $slew <= $bound} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {[dict exists $clock_nets $name]} {
      continue
    }
    if {![dict exists $worst $name] || [lindex [dict get $worst $name] 0] < $slew} {
      dict set worst $name [list $slew $net]
    }
  }
  set misses {}
  dict for {name entry} $worst {
    lassign $entry slew net
    lappend misses [list [expr {$slew / [unit_ps]}] $name $net]
  }
  return [lsort -real -decreasing -index 0 $misses]
}

proc net_worst_slew {net} {
  set worst 0
  foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew < 1e20 && $slew > $worst} {
      set worst $slew
    }
  }
  return [expr {$worst / [unit_ps]}]
}

# Stronger cells of the same function for an instance, the threshold swaps
# at the same size first, then the larger sizes
# ASAP7 draws its three threshold voltages alike, so a swap keeps the
# footprint, the pins and the wires. The scan flops, which synthesis may not
# use, may take a stronger twin here, because the weakest of them drive most
# of the slow nets of A0.
set repair_dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells SDF*]
proc stronger_masters {master} {
  if {![regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> function drive suffix vt]} {
    return {}
  }
  set order {R L SL}
  set faster [lrange $order [expr {[lsearch $order $vt] + 1}] end]
  set swaps [lmap other $faster {format "%sx%s%s_ASAP7_75t_%s" $function $drive $suffix $other}]
  set sizes {}
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp {^.*x([0-9]+)f?_ASAP7_75t_} $name -> other_drive] || $other_drive <= $drive} {
      continue
    }
    lappend sizes [list $other_drive $name]
  }
  set candidates {}
  foreach name [concat $swaps [lmap entry [lsort -integer -index 0 -unique $sizes] {lindex $entry 1}]] {
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      continue
    }
    set barred 0
    foreach pattern $::repair_dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend candidates $name
    }
  }
  return $candidates
}

# Record the rows, each cell in them, the rows' extents and the placement
# blockages, for the room checks of larger sizes
proc map_rows {} {
  set block [ord::get_db_block]
  set ::row_cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend ::row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  set ::row_extents {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_extents [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set ::blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Whether an instance can take a master at its own place: the wider cell
# grows to the right, within its row and clear of other cells and blockages
proc has_room {inst master} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [expr {$x0 + [[[ord::get_db] findMaster $master] getWidth]}]
  set y1 [$box yMax]
  set inside 0
  foreach extent [dict get $::row_extents $y0] {
    lassign $extent low high
    if {$low <= $x0 && $x1 <= $high} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach entry [dict get $::row_cells $y0] {
    lassign $entry low high name
    if {$name ne [$inst getName] && $low < $x1 && $high > $x0} {
      return 0
    }
  }
  foreach area $::blocked {
    lassign $area left bottom right top
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      return 0
    }
  }
  return 1
}

# Note a new width of an instance in the row map
proc remap_instance {inst} {
  set box [$inst getBBox]
  set entries {}
  foreach entry [dict get $::row_cells [$box yMin]] {
    if {[lindex $entry 2] eq [$inst getName]} {
      set entry [list [$box xMin] [$box xMax] [$inst getName]]
    }
    lappend entries $entry
  }
  dict set ::row_cells [$box yMin] $entries
}

# Strengthen the driver of each net over the target in place, where one
# stronger cell brings the net under the target without pushing its input
# net over it or taking the setup slack at its inputs below the margin
proc strengthen_drivers {misses} {
  set strengthened 0
  foreach miss $misses {
    lassign $miss slew name net
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set original [get_property $cell ref_name]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set input_nets [get_nets -quiet -of_objects $inputs]
    set input_slack [tcl::mathfunc::min {*}[lmap pin $inputs {
      set slack [get_property $pin slack_max]
      expr {$slack eq "" || $slack > 1e20 ? 1e30 : $slack / [unit_ps]}}]]
    set chosen ""
    foreach master [stronger_masters $original] {
      if {[footprint $master] ne [footprint $original] && ![has_room $inst $master]} {
        continue
      }
      replace_cell $cell $master
      if {[net_worst_slew $net] > $::slew_target} {
        continue
      }
      set crowded 0
      foreach input_net $input_nets {
        if {[net_worst_slew $input_net] > $::slew_target} {
          set crowded 1
        }
      }
      set slack [tcl::mathfunc::min {*}[lmap pin $inputs {
        set value [get_property $pin slack_max]
        expr {$value eq "" || $value > 1e20 ? 1e30 : $value / [unit_ps]}}]]
      if {!$crowded && $slack >= min($input_slack, $::setup_floor)} {
        set chosen $master
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell $cell $original
    } else {
      remap_instance $inst
      incr strengthened
      puts [format "%s: %s to %s, %.1f to %.1f ps" $name $original $chosen $slew [net_worst_slew $net]]
    }
  }
  return $strengthened
}

# Buffer each net with one load that is still over the target halfway between
# its driver and the load, and return the count
# The port buffers of A0 stand up to 95 um from their pins, and repair does
# not cut a routed net for its length. A weak driver boxed in by its
# neighbours, often ahead of a syndrome macro pin, can take no stronger cell
# in place. The port buffers are under dont_touch, which is lifted while the
# new buffer goes in behind one.
proc buffer_long_nets {misses} {
  set block [ord::get_db_block]
  set count 0
  foreach miss $misses {
    lassign $miss slew name net
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $ports] + [llength $loads] != 1
        || [net_worst_slew $net] <= $::slew_target} {
      continue
    }
    set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    lassign [$driver_inst getLocation] x0 y0
    if {[llength $ports] == 1} {
      set box [[lindex [[$block findBTerm [get_full_name $ports]] getBPins] 0] getBBox]
      set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
      set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set load_iterm [[$block findInst [get_full_name [get_cells -of_objects $loads]]] findITerm \
        [get_property $loads lib_pin_name]]
      lassign [$load_iterm getAvgXY] found x1 y1
    }
    set x [microns [expr {($x0 + $x1) / 2}]]
    set y [microns [expr {($y0 + $y1) / 2}]]
    set kept [$driver_inst isDoNotTouch]
    $driver_inst setDoNotTouch 0
    insert_buffer -net [get_full_name $net] -buffer_cell $::long_net_buffer -location [list $x $y] \
      -buffer_name $::long_net_prefix -net_name $::long_net_prefix
    $driver_inst setDoNotTouch $kept
    incr count
    puts [format "%s: %.1f ps, buffered at %.1f %.1f" $name $slew $x $y]
  }
  return $count
}

# Strip the threshold voltage from a master, which leaves its footprint
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

# Hold or free the clock tree: every net of a clock network and each cell
# that drives one, so that no repair resizes, buffers or moves the tree
proc hold_clock_tree {clock_nets value} {
  set cells 0
  dict for {name flag} $clock_nets {
    set net [[ord::get_db_block] findNet $name]
    $net setDoNotTouch $value
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch $value
        incr cells
      }
    }
  }
  return $cells
}

