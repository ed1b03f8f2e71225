# Clock tree

source [file join [file dirname [info script]] setup.tcl]
open_stage_corners placed
read_constraints 0

set block [ord::get_db_block]
set db [ord::get_db]
set clock_estimate -placement

# build the tree, macros included
# Every macro clock pin gets a leaf buffer of its own at the register depth,
# which the taps below lift up the tree.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_diameter \
  -max_skew $clock_max_skew -apply_ndr $clock_ndr
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# give every macro clock pin a leaf buffer of its own
# Each entry holds the macro, a clock pin and the buffer that drives only that pin.
set macro_taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] > 2
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set index [llength $macro_taps]
      set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list [get_full_name [sta_pin $iterm]]] \
        -buffer_name macro_clock_$index -net_name macro_clock_$index]
      set driver [net_driver [$iterm getNet]]
    }
    lappend macro_taps [list $inst $name [$driver getInst]]
  }
}
puts "[llength $macro_taps] macro clock pins on leaf buffers of their own"

# Bring a macro clock pin to its aim ahead of the macro's drivers
# The leaf buffer moves up the tree, one level at a time, while its pin is
# late, and delay buffers ahead of it make up an early pin. Levels are about
# 45 ps apart and a delay buffer about 20 ps.
proc tune_macro_tap {index lift} {
  lassign [lindex $::macro_taps $index] inst name leaf
  set clock_pin [get_pins [get_full_name [get_cells [$inst getName]]]/$name]
  lassign [driver_arrival $inst $::macro_clock_pins] driver_mean
  set aim [expr {$driver_mean - $::macro_clock_lead}]
  set tolerance $::macro_clock_tolerance
  set input [$leaf findITerm A]
  set clock_iterm [$inst findITerm $name]

  # take out delay buffers while the pin is late
  set miss [unpad_macro_clock $leaf $clock_pin $aim]

  # lift the leaf buffer while its pin is late
  for {set level 0} {$lift && $miss > $tolerance && $level < 3} {incr level} {
    set parent [net_driver [$input getNet]]
    if {$parent eq "" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$parent getInst] findITerm A] getNet]
    if {$upper eq "NULL"} {
      break
    }
    # The leaf buffer moves beside the buffer that it joins, so that the long
    # wire to the macro hangs on the leaf buffer and not on the upper net,
    # whose other registers it would delay. A place a quarter or half of the
    # way towards the macro can come earlier, and is kept while the buffers
    # already on the upper net lose no more than macro_clock_disturbance ps.
    set lower [$input getNet]
    set place [$leaf getLocation]
    set neighbours {}
    foreach iterm [$upper getITerms] {
      if {[$iterm isInputSignal]} {
        lappend neighbours [sta_pin $iterm]
      }
    }
    set before [lmap pin $neighbours {get_property $pin arrival_max_rise}]
    $input disconnect
    $input connect $upper
    lassign [[$parent getInst] getLocation] parent_x parent_y
    lassign [$clock_iterm getAvgXY] found pin_x pin_y
    set lifted 1e30
    foreach share {0.0 0.25 0.5} {
      set x [expr {round($parent_x + $share * ($pin_x - $parent_x))}]
      set y [expr {round($parent_y + $share * ($pin_y - $parent_y))}]
      $leaf setLocation $x $y
      set trial [macro_miss $clock_pin $aim]
      set disturbance [tcl::mathfunc::max 0 {*}[lmap pin $neighbours old $before {
        expr {[get_property $pin arrival_max_rise] - $old}}]]
      if {$share > 0 && $disturbance > $::macro_clock_disturbance} {
        break
      }
      if {$trial < $lifted} {
        set lifted $trial
        set best [list $x $y]
      }
    }
    $leaf setLocation {*}$best
    set lifted [macro_miss $clock_pin $aim]
    puts [format "%s/%s: lifted onto %s, arrival %.1f ps, aim %.1f ps" [$inst getName] $name [$upper getName] \
      [expr {$aim + $lifted}] $aim]
    set upper_slew [load_slew $upper]
    if {$lifted > $miss || ($lifted < -$tolerance && abs($lifted) > abs($miss) + 20)
        || $upper_slew > $::clock_slew_target} {
      # The lift lost time, overshot by far, or left the upper net's loads
      # slower than the slew target, so it is taken back. A trunk buffer of
      # the largest size can take no more leaf buffers.
      $input disconnect
      $input connect $lower
      $leaf setLocation {*}$place
      set miss [macro_miss $clock_pin $aim]
      break
    }
    set miss $lifted
  }

  # pad an early pin with delay buffers
  set miss [pad_macro_clock $leaf $clock_pin $aim $index]
  puts [format "%s/%s: arrival %.1f ps, aim %.1f ps" [$inst getName] $name [expr {$aim + $miss}] $aim]
}

# tap the macros, then tune again once the new cells are legal
# Before each pass, tree buffers whose loads are slower than the clock slew
# target take a larger size, so that the taps are tuned on the tree that
# stays. The finish stage holds the routed tree to the same target.
for {set index 0} {$index < [llength $macro_taps]} {incr index} {
  tune_macro_tap $index 1
}
foreach pass {1 2} {
  detailed_placement
  estimate_parasitics -placement
  puts "[size_clock_buffers] clock buffer size steps"
  for {set index 0} {$index < [llength $macro_taps]} {incr index} {
    tune_macro_tap $index 1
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
set lines [list [format "%-5s mean arrival %.1f ps, registers %.1f to %.1f ps" $core_clock $core_mean \
    {*}[register_spread $core_clock]] \
  [format "%-5s mean arrival %.1f ps, registers %.1f to %.1f ps, offset %+.1f ps" $register_clock $register_mean \
    {*}[register_spread $register_clock] [expr {$register_mean - $core_mean}]]]
foreach entry $macro_taps {
  lassign $entry inst name leaf
  lassign [driver_arrival $inst $macro_clock_pins] driver_mean count
  set arrival [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/$name] arrival_max_rise]
  lappend lines [format "%-48s clock %6.1f ps, lead %+6.1f ps on %d drivers (%s)" \
    [$inst getName]/$name $arrival [expr {$driver_mean - $arrival}] $count [$leaf getName]]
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
