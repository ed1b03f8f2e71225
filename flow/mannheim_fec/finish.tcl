# Post-route repair, fill and extraction

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $route_threads
open_stage_corners detailed_route
read_constraints 1
set block [ord::get_db_block]

proc extract_both_corners {spef} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Reroute every net that touches a new, resized or moved cell, and the nets
# given, from fresh guides
proc reroute_changes {before nets report} {
  detailed_placement
  set after [cell_state]
  set touched {}
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      puts "removed $name"
    }
  }
  foreach net $nets {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "rerouting [dict size $touched] nets of [expr {[dict size $after] - [dict size $before]}] new and\
    the changed cells"
  global_route -end_incremental
  detailed_route -output_drc [report_path $report] \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] -top_routing_layer $::signal_top_layer -verbose 1
}

# Move each macro clock pin one step towards its aim, and return the count
# of changes and the nets whose pins changed
# A late pin loses a delay buffer, or else its leaf buffer moves one level up
# the tree beside its old driver. A lift that leaves the pin further from its
# aim is taken back in the next round, so the last round lifts nothing. An
# early pin gains a delay buffer.
proc trim_macro_leads {round} {
  set changes 0
  set nets {}
  set index 0
  foreach entry [macro_clock_leaves] {
    lassign $entry inst name leaf
    incr index
    set clock_pin [get_pins [get_full_name [get_cells [$inst getName]]]/$name]
    lassign [driver_arrival $inst $::macro_clock_pins] driver_mean
    set aim [expr {$driver_mean - $::macro_clock_lead}]
    set miss [macro_miss $clock_pin $aim]
    set key [$leaf getName]
    set input [$leaf findITerm A]
    set label [format "%s/%s: lead %+.1f ps" [$inst getName] $name [expr {$::macro_clock_lead - $miss}]]

    # take back a lift that did not help
    if {[dict exists $::clock_lifts $key]} {
      lassign [dict get $::clock_lifts $key] lower place lifted_miss
      dict unset ::clock_lifts $key
      dict set ::clock_settled $key 1
      if {abs($miss) > abs($lifted_miss)} {
        set upper [$input getNet]
        $input disconnect
        $input connect $lower
        $leaf setLocation {*}$place
        lappend nets $upper $lower
        incr changes
        puts "$label, lift taken back"
        continue
      }
    }
    if {abs($miss) <= $::routed_clock_tolerance || [dict exists $::clock_settled $key]} {
      continue
    }

    # take out a delay buffer, or lift the leaf buffer, of a late pin
    if {$miss > 0} {
      set delays [macro_delays $leaf]
      if {[llength $delays] > 0} {
        remove_buffers [list [get_full_name [get_cells [[lindex $delays 0] getName]]]]
        lappend nets [$input getNet]
        puts "$label, one delay buffer taken out"
      } else {
        set parent [net_driver [$input getNet]]
        if {$round == $::clock_trim_rounds || $parent eq ""
            || ![string match BUF* [[[$parent getInst] getMaster] getName]]
            || [[[$parent getInst] findITerm A] getNet] eq "NULL"} {
          dict set ::clock_settled $key 1
          continue
        }
        set lower [$input getNet]
        set upper [[[$parent getInst] findITerm A] getNet]
        dict set ::clock_lifts $key [list $lower [$leaf getLocation] $miss]
        $input disconnect
        $input connect $upper
        $leaf setLocation {*}[[$parent getInst] getLocation]
        lappend nets $lower $upper
        puts "$label, leaf buffer lifted onto [$upper getName]"
      }
    } else {

      # pad an early pin
      lassign [$leaf getLocation] x y
      insert_buffer -buffer_cell $::macro_delay_buffer -load_pins [list [get_full_name [get_cells $key]]/A] \
        -buffer_name macro_delay_trim_${round}_$index -net_name macro_delay_trim_${round}_$index \
        -location [list [microns $x] [microns $y]]
      puts "$label, one delay buffer added"
    }
    incr changes
  }
  return [list $changes $nets]
}

# Bring the aclk mean towards clk's, and return the count of changes and the
# nets whose pins changed
# A late aclk loses delay buffers at its port, each worth its own delay on
# the extracted wires, and an early one gains them.
proc trim_clock_offset {} {
  set changes 0
  set nets {}
  set offset [expr {[register_arrival $::register_clock] - [register_arrival $::core_clock]}]
  puts [format "clock means: offset of %s against %s %+.1f ps" $::register_clock $::core_clock $offset]
  set chain [port_delays $::register_clock]
  while {$offset > $::routed_clock_tolerance && [llength $chain] > 1} {
    set buffer [lindex $chain end]
    set name [get_full_name [get_cells [$buffer getName]]]
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {abs($offset - $delay) >= abs($offset)} {
      break
    }
    set load [lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    remove_buffers [list $name]
    lappend nets [$load getNet]
    set offset [expr {$offset - $delay}]
    set chain [lrange $chain 0 end-1]
    incr changes
    puts [format "removed %s, offset foreseen at %+.1f ps" $name $offset]
  }
  while {$offset < -$::routed_clock_tolerance} {
    set buffer [insert_buffer -net [[port_net $::register_clock] getName] -buffer_cell $::clock_delay_buffer \
      -buffer_name ${::register_clock}_delay -net_name ${::register_clock}_delay \
      -location [port_location $::register_clock]]
    set name [get_full_name $buffer]
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {abs($offset + $delay) >= abs($offset)} {
      remove_buffers [list $name]
      break
    }
    set offset [expr {$offset + $delay}]
    incr changes
    puts [format "added %s, offset foreseen at %+.1f ps" $name $offset]
  }
  return [list $changes $nets]
}

# time the routed layout at both corners
extract_both_corners [file join $build_dir detailed_route.spef]
report_worst_slack -max
report_worst_slack -min
report_tns

# trim the clock tree on the extracted wires, a round at a time
# Each round is routed and extracted before the next one judges it.
set clock_estimate ""
set clock_lifts {}
set clock_settled {}
for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
  puts "clock trim round $round"
  set before [cell_state]
  global_route -start_incremental
  lassign [trim_macro_leads $round] macro_changes macro_nets
  lassign [trim_clock_offset] offset_changes offset_nets
  if {$macro_changes + $offset_changes == 0} {
    global_route -end_incremental
    break
  }
  reroute_changes $before [concat $macro_nets $offset_nets] trim_drc.rpt
  extract_both_corners [file join $build_dir trim.spef]
}

# bring the clock network under its slew target, on the trimmed tree
set before [cell_state]
global_route -start_incremental
set clock_slew_changes [repair_clock_slew]
puts "$clock_slew_changes clock slew changes"
if {$clock_slew_changes > 0} {
  reroute_changes $before {} clock_slew_drc.rpt
  extract_both_corners [file join $build_dir trim.spef]
} else {
  global_route -end_incremental
}

# repair slew, then setup and hold, on the trimmed tree
# The extracted wires give some long nets more load than the estimates did,
# so slew is repaired again here. Setup is repaired to 10 ps, because the
# sign-off extraction read the rst_n paths to the release's registers of
# route-17 2.6 ps short where this one read them met. The margin is set here,
# since a change in setup.tcl would place and route A0 again.
set routed_setup_margin 10
set before [cell_state]
global_route -start_incremental
with_scan_enable_free {
  repair_design
}
repair_timing -setup -setup_margin $routed_setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
reroute_changes $before {} finish_drc.rpt

# bring the nets that read slow on the extraction under the slew target
# The repair above judges slew on the routing guides, where some one-load
# nets of weak drivers read fast that detailed routing detours: route-18 had
# 12 pins over the 150 ps limit at SS on them, worst 255.9 ps, past syndrome
# macro 5. Each round judges the extraction of the round before, as the B0 ECO
# does: a stronger driver in place first, which may take the setup slack at
# its inputs down to the routed margin or keep what was less, then a BUFx6f
# halfway along a one-load net that no stronger driver mends. Hold and setup
# are then repaired to their margins. The target of 120 ps leaves 30 ps to
# the limit; the rounds end once no net is over 130 ps, setup keeps 5 ps and
# hold is met, or after the last check.
source [file join [file dirname [info script]] slew_repair.tcl]
set slew_target 120
set slew_stop 130
set setup_floor $routed_setup_margin
set long_net_buffer BUFx6f_ASAP7_75t_R
set long_net_prefix slew_long
set slew_rounds 6
set clock_nets [clock_net_set]
extract_both_corners [file join $build_dir slew.spef]
for {set round 1} {$round <= $slew_rounds} {incr round} {
  set misses [with_scan_enable_free {slew_misses $slew_target $clock_nets}]
  set setup_worst [expr {[sta::worst_slack -max] / [unit_ps]}]
  set hold_worst [expr {[sta::worst_slack -min] / [unit_ps]}]
  set worst [expr {[llength $misses] ? [lindex $misses 0 0] : 0.0}]
  puts [format "slew round %d: %d nets over %d ps, worst %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
    $round [llength $misses] $slew_target $worst $setup_worst $hold_worst]
  if {($worst <= $slew_stop && $setup_worst >= 5 && $hold_worst >= 0) || $round == $slew_rounds} {
    break
  }
  set before [cell_state]
  hold_clock_tree $clock_nets 1
  global_route -start_incremental
  map_rows
  with_scan_enable_free {
    puts "[strengthen_drivers $misses] drivers strengthened in place"
    puts "[buffer_long_nets $misses] long nets buffered"
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -skip_cell_moves
  if {[sta::worst_slack -max] < $routed_setup_margin * [unit_ps]} {
    repair_timing -setup -setup_margin $routed_setup_margin {*}$setup_repair_options -skip_buffer_removal \
      -skip_cell_moves
  }
  hold_clock_tree $clock_nets 0
  reroute_changes $before {} slew_drc_$round.rpt
  extract_both_corners [file join $build_dir slew.spef]
}
file delete [file join $build_dir slew.spef]

# fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# check the routing
set violations [detailed_route -check_only -output_drc [report_path routed_drc.rpt]]
check_antennas -report_file [report_path routed_antenna.rpt]

# write the layout before extraction, which drops the router's patches
save_stage routed
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $build_dir routed.v]
puts "wrote routed.v"

# extract and report timing
extract_both_corners [file join $build_dir routed.spef]
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 > [report_path routed_setup.rpt]
report_checks -path_delay min -group_path_count 5 > [report_path routed_hold.rpt]
report_clock_skew > [report_path routed_clock_skew.rpt]
report_design_area
