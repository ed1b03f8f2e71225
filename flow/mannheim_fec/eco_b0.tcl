# B0 hold and slew ECO

source [file join [file dirname [info script]] setup.tcl]
open_stage_corners routed
read_constraints 1
set block [ord::get_db_block]
set a0_spef [file join $build_dir routed.spef]
set build_dir [file join $build_dir b0]
file mkdir $build_dir

# Slew is repaired to 90 ps against the 100 ps limit, because the sign-off
# extraction reads some nets a few ps slower than the flow's. Hold is repaired
# to 3 ps over the 10 ps uncertainty for the same reason. A stronger driver
# may take the setup slack at its inputs down to 5 ps, or keep what was less.
set slew_target 90
set slew_limit 100
set hold_target 3
set setup_floor 5
# A long net behind a boxed-in driver is cut by a BUFx6f, since chains of
# small buffers that later rounds add to the same wire took a path of B0 on
# route-17 with its 10 ps of A0 setup margin to -0.2 ps.
set long_net_buffer BUFx6f_ASAP7_75t_R

proc extract_both_corners {spef} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Master, place and orientation of every cell but the fill
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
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

# Clock nets whose loads pass the slew, as {slew name} in ps
# Sign-off holds clock pins to the data limit too, but the frozen tree keeps
# them as they are, so they are only reported. Wires of twice the width and
# spacing made the two slow clock nets of A0 slower (from 103.8 and 115.5 ps
# to 105.9 and 126.3 ps), because their added capacitance outweighs the
# resistance that they save.
proc clock_sink_misses {limit clock_nets} {
  set bound [expr {$limit * [unit_ps]}]
  set misses {}
  dict for {name flag} $clock_nets {
    set worst 0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew < 1e20 && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $bound} {
      lappend misses [list [expr {$worst / [unit_ps]}] $name]
    }
  }
  return $misses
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

proc report_state {label clock_nets} {
  set misses [with_scan_enable_free {slew_misses $::slew_limit $clock_nets}]
  set worst [expr {[llength $misses] ? [lindex $misses 0 0] : 0.0}]
  set sinks [clock_sink_misses $::slew_limit $clock_nets]
  puts [format "%s: %d nets over %d ps, worst %.1f ps, %d clock nets with a load over %d ps %s" $label \
    [llength $misses] $::slew_limit $worst [llength $sinks] $::slew_limit \
    [join [lmap sink $sinks {format "(%s %.1f ps)" [lindex $sink 1] [lindex $sink 0]}]]]
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  return $misses
}

# Stronger cells of the same function for an instance, the threshold swaps
# at the same size first, then the larger sizes
# ASAP7 draws its three threshold voltages alike, so a swap keeps the
# footprint, the pins and the wires. The scan flops, which synthesis may not
# use, may take a stronger twin here, because the weakest of them drive most
# of the slow nets of A0.
set eco_dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells SDF*]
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
    foreach pattern $::eco_dont_use_cells {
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
      -buffer_name eco_long -net_name eco_long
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

# Put back each cell that a repair moved, lock every cell that is as it was,
# legalize the new and resized cells around them, and unlock again
proc legalize_changes {before} {
  set locked {}
  set reverted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller] || ![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] master x y orient
    if {[$inst getPlacementStatus] in {FIRM FIXED}} {
      continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      $inst setOrient $orient
      $inst setLocation $x $y
    }

    # take back a resize that has no room in place, so that no A0 cell moves
    set current [[$inst getMaster] getName]
    if {[footprint $current] ne [footprint $master]} {
      if {[has_room $inst $current]} {
        remap_instance $inst
      } else {
        replace_cell [get_cells [$inst getName]] $master
        $inst setDoNotTouch 1
        lappend ::reverted $inst
        incr reverted
      }
    }
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  puts "$reverted resizes without room taken back"
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

# Reroute every net of a new, resized or moved cell
# A threshold swap keeps the pins, so its nets keep their wires. The clock
# nets keep theirs too, since no clock cell changes.
proc reroute_changes {before clock_nets report} {
  set nets {}
  dict for {name state} [cell_state] {
    if {[dict exists $before $name]} {
      set old [dict get $before $name]
      if {[lrange $old 1 end] eq [lrange $state 1 end] && [footprint [lindex $old 0]] eq [footprint [lindex $state 0]]} {
        continue
      }
    }
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $clock_nets [$net getName]]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "rerouting [dict size $nets] nets"
  global_route -end_incremental
  detailed_route -output_drc [report_path $report] \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] -top_routing_layer $::signal_top_layer -verbose 1
}

# Count the changes against a state, as {added moved resized swapped removed}
proc count_changes {before} {
  set after [cell_state]
  set added 0
  set moved 0
  set resized 0
  set swapped 0
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    set old [dict get $before $name]
    if {[lrange $old 1 end] ne [lrange $state 1 end]} {
      incr moved
    }
    if {[lindex $old 0] ne [lindex $state 0]} {
      if {[footprint [lindex $old 0]] eq [footprint [lindex $state 0]]} {
        incr swapped
      } else {
        incr resized
      }
    }
  }
  set removed [expr {[dict size $before] - ([dict size $after] - $added)}]
  return [list $added $moved $resized $swapped $removed]
}

# read the A0 layout on the flow's own extraction
read_spef -corner slow $a0_spef
read_spef -corner fast $a0_spef

# find the clock tree
set clock_nets {}
foreach net [$block getNets] {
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
puts "[dict size $clock_nets] clock nets"

# report the A0 misses
set a0_misses [report_state "A0" $clock_nets]
set report [open [report_path b0_slew_a0.rpt] w]
foreach miss $a0_misses {
  puts $report [format "%8.1f  %s" {*}[lrange $miss 0 1]]
}
close $report

# keep the A0 state
set a0_state [cell_state]
remove_fillers
set reverted {}

# repair in rounds, each on the extraction of the round before
# A stronger driver in place is tried first on each net over the slew target,
# with scan_en free as sign-off judges slew, and the nets that it cannot bring
# under the target are buffered. Hold is then repaired on the fast corner,
# and setup where the repairs took it below 0. Each reroute moves some wires
# of untouched neighbours, which then read a few ps slower, so the rounds end
# once no net is over 95 ps and neither check misses, or after the last check.
set eco_rounds 10
set slew_stop 95
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set misses [with_scan_enable_free {slew_misses $slew_target $clock_nets}]
  set hold_worst [expr {[sta::worst_slack -min] / [unit_ps]}]
  set setup_worst [expr {[sta::worst_slack -max] / [unit_ps]}]
  set worst [expr {[llength $misses] ? [lindex $misses 0 0] : 0.0}]
  puts [format "round %d: %d nets over %d ps, worst %.1f ps, hold WNS %.1f ps, setup WNS %.1f ps" $round \
    [llength $misses] $slew_target $worst $hold_worst $setup_worst]
  if {($worst <= $slew_stop && $hold_worst >= 0 && $setup_worst >= 0) || $round == $eco_rounds} {
    break
  }
  set before [cell_state]
  puts "holding [hold_clock_tree $clock_nets 1] clock cells"
  global_route -start_incremental
  map_rows
  with_scan_enable_free {
    puts "[strengthen_drivers $misses] drivers strengthened in place"
    puts "[buffer_long_nets $misses] long nets buffered"
    repair_design -slew_margin [expr {100.0 * ($slew_limit - $slew_target) / $slew_limit}] -match_cell_footprint
  }
  repair_timing -hold -hold_margin $hold_target -max_buffer_percent 2 -skip_cell_moves -match_cell_footprint
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0 {*}$setup_repair_options -skip_buffer_removal -skip_last_gasp \
      -skip_cell_moves -match_cell_footprint
  }
  hold_clock_tree $clock_nets 0
  legalize_changes $before
  puts [format "round %d changes: %d added, %d moved, %d resized, %d swapped in place, %d removed" $round \
    {*}[count_changes $before]]
  reroute_changes $before $clock_nets eco_drc_$round.rpt
  extract_both_corners [file join $build_dir eco.spef]
}
file delete [file join $build_dir eco.spef]
foreach inst $reverted {
  $inst setDoNotTouch 0
}
lassign [count_changes $a0_state] added moved sized swapped removed

# fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# check the routing
detailed_route -check_only -output_drc [report_path routed_drc.rpt]
check_antennas -report_file [report_path routed_antenna.rpt]

# write the layout before extraction, which drops the router's patches
save_stage routed
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $build_dir routed.v]
puts "wrote routed.v"

# extract and report
extract_both_corners [file join $build_dir routed.spef]
set b0_misses [report_state "B0" $clock_nets]
set report [open [report_path b0_slew_b0.rpt] w]
foreach miss $b0_misses {
  puts $report [format "%8.1f  %s" {*}[lrange $miss 0 1]]
}
close $report
report_checks -path_delay max -group_path_count 5 > [report_path routed_setup.rpt]
report_checks -path_delay min -group_path_count 5 > [report_path routed_hold.rpt]
puts [format "changes: %d added, %d moved, %d resized, %d swapped in place, %d removed" \
  $added $moved $sized $swapped $removed]
report_design_area
