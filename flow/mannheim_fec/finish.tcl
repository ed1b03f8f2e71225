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

# time the routed layout at both corners
extract_both_corners [file join $build_dir detailed_route.spef]
report_worst_slack -max
report_worst_slack -min
report_tns

# repair setup and hold on the extracted wires
# Every net that touches a new, resized or moved cell loses its wires and is
# routed again from fresh guides.
set before [cell_state]
global_route -start_incremental

# trim the macros' clock leads on the extracted wires
# New cells are rerouted with the repaired ones below, and so is every net
# that a removed buffer joins.
set clock_estimate ""
set joined_nets {}
set index 0
foreach entry [macro_clock_leaves] {
  lassign $entry inst name leaf
  set clock_pin [get_pins [get_full_name [get_cells [$inst getName]]]/$name]
  lassign [driver_arrival $inst $macro_clock_pins] driver_mean
  set aim [expr {$driver_mean - $macro_clock_lead}]
  set miss [macro_miss $clock_pin $aim]
  if {abs($miss) > $routed_clock_tolerance} {
    set delays [llength [macro_delays $leaf]]
    if {$miss > 0} {
      unpad_macro_clock $leaf $clock_pin $aim
      if {[llength [macro_delays $leaf]] < $delays} {
        lappend joined_nets [[$leaf findITerm A] getNet]
      }
    } else {
      pad_macro_clock $leaf $clock_pin $aim trim_$index
    }
    puts [format "%s/%s: lead %+.1f ps, trimmed to %+.1f ps" [$inst getName] $name \
      [expr {$macro_clock_lead - $miss}] [expr {$macro_clock_lead - [macro_miss $clock_pin $aim]}]]
  }
  incr index
}

# trim the aclk balance on the extracted wires
# A late aclk loses delay buffers at its port, each worth its own delay on the
# extracted wires, and an early one gains them.
set offset [expr {[register_arrival $register_clock] - [register_arrival $core_clock]}]
puts [format "clock means: offset of %s against %s %+.1f ps" $register_clock $core_clock $offset]
set chain [port_delays $register_clock]
while {$offset > $routed_clock_tolerance && [llength $chain] > 1} {
  set buffer [lindex $chain end]
  set name [get_full_name [get_cells [$buffer getName]]]
  set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  if {abs($offset - $delay) >= abs($offset)} {
    break
  }
  set load [lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  remove_buffers [list $name]
  lappend joined_nets [$load getNet]
  set offset [expr {$offset - $delay}]
  set chain [lrange $chain 0 end-1]
  puts [format "removed %s, offset foreseen at %+.1f ps" $name $offset]
}
while {$offset < -$routed_clock_tolerance} {
  set buffer [insert_buffer -net [[port_net $register_clock] getName] -buffer_cell $clock_delay_buffer \
    -buffer_name ${register_clock}_delay -net_name ${register_clock}_delay -location [port_location $register_clock]]
  set name [get_full_name $buffer]
  set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  if {abs($offset + $delay) >= abs($offset)} {
    remove_buffers [list $name]
    break
  }
  set offset [expr {$offset + $delay}]
  puts [format "added %s, offset foreseen at %+.1f ps" $name $offset]
}

# repair setup and hold on the trimmed tree
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
set after [cell_state]
set touched {}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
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
foreach net $joined_nets {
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
detailed_route -output_drc [report_path finish_drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $signal_top_layer -verbose 1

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
