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
# may take the setup slack at its inputs down to 5 ps, or keep what was less,
# and setup is repaired to 5 ps wherever the rounds took it below that: on
# route-19 the rounds left the path to scan_out[8] at +0.6 ps on the flow's
# extraction, behind a buffer that cut its port net, and the sign-off
# extraction has read paths up to 2.9 ps slower than the flow's.
set slew_target 90
set slew_limit 100
set hold_target 3
set setup_floor 5
set setup_target 5
# A long net behind a boxed-in driver is cut by a BUFx6f, since chains of
# small buffers that later rounds add to the same wire took a path of B0 on
# route-17 with its 10 ps of A0 setup margin to -0.2 ps.
set long_net_buffer BUFx6f_ASAP7_75t_R
set long_net_prefix eco_long
source [file join [file dirname [info script]] slew_repair.tcl]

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
set clock_nets [clock_net_set]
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
# and setup where the repairs took it below its target. Each reroute moves
# some wires of untouched neighbours, which then read a few ps slower, so the
# rounds end once no net is over 95 ps, hold is met and setup keeps its
# target, or after the last check.
set eco_rounds 10
set slew_stop 95
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set misses [with_scan_enable_free {slew_misses $slew_target $clock_nets}]
  set hold_worst [expr {[sta::worst_slack -min] / [unit_ps]}]
  set setup_worst [expr {[sta::worst_slack -max] / [unit_ps]}]
  set worst [expr {[llength $misses] ? [lindex $misses 0 0] : 0.0}]
  puts [format "round %d: %d nets over %d ps, worst %.1f ps, hold WNS %.1f ps, setup WNS %.1f ps" $round \
    [llength $misses] $slew_target $worst $hold_worst $setup_worst]
  if {($worst <= $slew_stop && $hold_worst >= 0 && $setup_worst >= $setup_target) || $round == $eco_rounds} {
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
  if {[sta::worst_slack -max] < $setup_target * [unit_ps]} {
    repair_timing -setup -setup_margin $setup_target {*}$setup_repair_options -skip_buffer_removal -skip_last_gasp \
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
