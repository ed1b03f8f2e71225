# Clock tree

source [file join [file dirname [info script]] setup.tcl]
open_stage_corners placed
read_constraints 0

set block [ord::get_db_block]
set db [ord::get_db]

# lift the macros' clock pins off their nets
# The tree builder would put the macros on a tree of their own that arrives far
# ahead of their registers, so they join the tree only once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set groups {}
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend groups [[$iterm getNet] getName] $name
    $iterm disconnect
  }
  dict for {net pins} $groups {
    lappend macro_clocks [list $inst $net $pins]
  }
}
puts "lifted [llength $macro_clocks] macro clock groups off the clock nets"

# build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_diameter \
  -max_skew $clock_max_skew -apply_ndr $clock_ndr
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc is_macro_pin {pin} {
  return [[[$pin getInst] getMaster] isBlock]
}

# Mean clock arrival at a clock's registers, macros left out, in ps
proc register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Nets of the tree below a net, through the tree's buffers
# The macros' own buffers are left out, so that no macro taps another's branch.
proc tree_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
          || [string match macro_clock_* [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sta_pin {iterm} {
  return [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
}

# Pins of the tree nets, with place and clock arrival, for the taps
proc tap_points {nets} {
  set points {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[is_macro_pin $iterm]} {
        continue
      }
      set arrival [get_property [sta_pin $iterm] arrival_max_rise]
      if {$arrival eq ""} {
        continue
      }
      lappend points [concat [list $net $arrival] [iterm_location $iterm]]
    }
  }
  return $points
}

# Estimated clock arrival at a macro through a buffer at a tap, in ps
# The buffer stands beside the tap, so the tree sees one more pin only, and it
# drives the wire to the macro: about 0.0017 L^2 ps on M5, and 0.04 L ps more
# at the buffer.
proc tap_arrival {point x y buffer_delay} {
  lassign $point net arrival tap_x tap_y
  set length [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
  return [expr {$arrival + $buffer_delay + 0.0017 * $length * $length + 0.04 * $length}]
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

proc macro_miss {clock_pin aim} {
  estimate_parasitics -placement
  return [expr {[get_property $clock_pin arrival_max_rise] - $aim}]
}

# Move a macro's buffer to the tap that best meets its aim
# The buffer takes the latest tap within reach that is estimated not to pass the
# aim, and delay buffers ahead of it make up the rest. A tap that turns out late
# is dropped and the next one tried.
proc tune_macro_tap {index} {
  lassign [lindex $::macro_clocks $index] inst net_name pins
  set block [ord::get_db_block]
  set buffer [$block findInst macro_clock_$index]
  set input [$buffer findITerm A]
  set clock_pin [get_pins [get_full_name [get_cells [$inst getName]]]/[lindex $pins 0]]
  lassign [driver_arrival $inst $pins] driver_mean
  set aim [expr {$driver_mean - $::macro_clock_lead}]
  lassign [iterm_location [$inst findITerm [lindex $pins 0]]] x y
  set tolerance $::macro_clock_tolerance

  set delays {}
  foreach cell [get_cells -quiet macro_clock_${index}_delay*] {
    lappend delays [get_full_name $cell]
  }
  if {[$input getNet] ne "NULL" && [llength $delays] == 0
      && [macro_miss $clock_pin $aim] > $tolerance} {
    $input disconnect
  }
  if {[$input getNet] eq "NULL"} {
    set points {}
    foreach point [tap_points [tree_nets [$block findNet $net_name]]] {
      lassign $point net arrival tap_x tap_y
      if {abs($x - $tap_x) + abs($y - $tap_y) <= $::macro_tap_reach} {
        lappend points $point
      }
    }
    if {[llength $points] == 0} {
      error "no tap of the clock tree lies within $::macro_tap_reach um of [$inst getName]"
    }
    set reachable $points
    set buffer_delay $::macro_buffer_delay
    for {set try 0} {$try < 6 && [llength $points] > 0} {incr try} {
      set pick {}
      set pick_cost 1e30
      foreach point $points {
        lassign $point net arrival tap_x tap_y
        set estimate [tap_arrival $point $x $y $buffer_delay]
        set cost [expr {$estimate <= $aim + $tolerance ? $aim - $estimate : 1e6 + $estimate}]
        set cost [expr {$cost + 0.1 * (abs($x - $tap_x) + abs($y - $tap_y))}]
        if {$cost < $pick_cost} {
          set pick_cost $cost
          set pick [list $point $estimate]
        }
      }
      lassign $pick point estimate
      lassign $point net arrival tap_x tap_y
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      $buffer setLocation [database_units $tap_x] [database_units $tap_y]
      set miss [macro_miss $clock_pin $aim]
      puts [format "macro_clock_%d tap %.1f %.1f: estimate %.1f ps, arrival %.1f ps, aim %.1f ps" \
        $index $tap_x $tap_y $estimate [expr {$aim + $miss}] $aim]
      if {$miss <= $tolerance} {
        break
      }
      set buffer_delay [expr {$buffer_delay + $aim + $miss - $estimate}]
      set points [lsearch -all -inline -not -exact $points $point]
    }

    # fall back on the earliest tap, which the delay buffers then pad
    if {$miss > $tolerance} {
      set earliest [lindex [lsort -real -index 1 $reachable] 0]
      $input disconnect
      $input connect [lindex $earliest 0]
      $buffer setLocation [database_units [lindex $earliest 2]] [database_units [lindex $earliest 3]]
    }
  }

  # pad with delay buffers, or take one out where the tap came out late
  set miss [macro_miss $clock_pin $aim]
  set delays [lsort -dictionary $delays]
  if {$miss > $tolerance && [llength $delays] > 0} {
    remove_buffers [list [lindex $delays end]]
    set miss [macro_miss $clock_pin $aim]
  }
  set location [list [microns [lindex [$buffer getLocation] 0]] [microns [lindex [$buffer getLocation] 1]]]
  for {set step 0} {$miss < -$tolerance && $step < 16} {incr step} {
    set delay [insert_buffer -buffer_cell $::macro_delay_buffer -load_pins [list [get_full_name [get_cells \
      macro_clock_$index]]/A] -buffer_name macro_clock_${index}_delay -net_name macro_clock_${index}_delay \
      -location $location]
    set padded [macro_miss $clock_pin $aim]
    if {$padded > $tolerance && abs($padded) > abs($miss)} {
      remove_buffers [list [get_full_name $delay]]
      set padded [macro_miss $clock_pin $aim]
      set miss $padded
      break
    }
    set miss $padded
  }
  puts [format "macro_clock_%d: arrival %.1f ps, aim %.1f ps" $index [expr {$aim + $miss}] $aim]
}

# hang each macro on the tree
set index 0
foreach entry $macro_clocks {
  lassign $entry inst net_name pins
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] macro_clock_$index]
  set output [odb::dbNet_create $block macro_clock_$index]
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    [$inst findITerm $pin] connect $output
  }
  $buffer setPlacementStatus PLACED
  tune_macro_tap $index
  incr index
}

# tune the taps again once all are legal
# Taps load the tree and legalizing moves the buffers, so the aims move too.
foreach pass {1 2} {
  detailed_placement
  estimate_parasitics -placement
  for {set index 0} {$index < [llength $macro_clocks]} {incr index} {
    tune_macro_tap $index
  }
}

# balance aclk against clk
# The earlier clock gets buffers between its port and its tree, one at a time,
# while each one brings the means closer.
for {set step 0} {$step < 40} {incr step} {
  set core_mean [register_arrival $core_clock]
  set register_mean [register_arrival $register_clock]
  set offset [expr {$register_mean - $core_mean}]
  puts [format "clock means: %s %.1f ps, %s %.1f ps, offset %+.1f ps" \
    $core_clock $core_mean $register_clock $register_mean $offset]
  if {abs($offset) <= $clock_offset_tolerance} {
    break
  }
  set early [expr {$offset < 0 ? $register_clock : $core_clock}]
  set buffer [insert_buffer -net [[port_net $early] getName] -buffer_cell $clock_delay_buffer \
    -buffer_name ${early}_delay -net_name ${early}_delay -location [port_location $early]]
  estimate_parasitics -placement
  set moved [expr {[register_arrival $register_clock] - [register_arrival $core_clock]}]
  if {abs($moved) > abs($offset)} {
    # The last buffer overshot, so it goes again.
    remove_buffers [list [get_full_name $buffer]]
    estimate_parasitics -placement
    break
  }
}

# legalize and connect the new cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# report the clock figures
set core_mean [register_arrival $core_clock]
set register_mean [register_arrival $register_clock]
set report [open [report_path clock_tree.rpt] w]
set lines [list [format "%-5s mean arrival %.1f ps" $core_clock $core_mean] \
  [format "%-5s mean arrival %.1f ps, offset %+.1f ps" $register_clock $register_mean \
    [expr {$register_mean - $core_mean}]]]
set index 0
foreach entry $macro_clocks {
  lassign $entry inst net_name pins
  lassign [driver_arrival $inst $pins] driver_mean count
  set arrival [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/[lindex $pins 0]] \
    arrival_max_rise]
  lappend lines [format "%-48s clock %6.1f ps, lead %+6.1f ps on %d drivers (macro_clock_%d)" \
    [$inst getName] $arrival [expr {$driver_mean - $arrival}] $count $index]
  incr index
}
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
report_cts -out_file [report_path cts.rpt]
report_clock_skew > [report_path clock_skew.rpt]
report_clock_skew

save_stage cts
