# Timing repair after the clock tree

source [file join [file dirname [info script]] setup.tcl]
open_stage_corners cts
read_constraints 1
estimate_parasitics -placement

# report timing before repair
report_worst_slack -max
report_worst_slack -min
report_tns

# repair slew and load of new nets
with_scan_enable_free {
  repair_design
}

# repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options

# Late clock for the registers behind input ports that still miss setup
# The port budgets count from the mean clock arrival, and such a register may
# be clocked up to port_register_lag ps after that mean. Registers on one leaf
# net share the delay buffers, as far as the one with the least room allows.
set block [ord::get_db_block]
set means {}
set groups {}
foreach path [find_timing_paths -path_delay max -from [all_inputs] -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1] {
  set name [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  set clock_pin [get_pins -quiet $name/CLK]
  set output [get_pins -quiet $name/QN]
  if {[llength $clock_pin] == 0 || [llength $output] == 0} {
    continue
  }
  set clock [get_name [get_property $path endpoint_clock]]
  if {![dict exists $means $clock]} {
    dict set means $clock [register_arrival $clock]
  }
  set room [expr {[dict get $means $clock] + $port_register_lag - [get_property $clock_pin arrival_max_rise]}]
  set output_slack [get_property $output slack_max]
  if {![string is double -strict $output_slack]} {
    set output_slack $room
  }
  set lag [expr {min($port_register_margin - [get_property $path slack], $room,
    $output_slack - $port_register_margin)}]
  if {$lag >= $port_register_least_lag} {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend groups [$net getName] [list $name $lag]
  }
}

# Put delay buffers ahead of registers of one leaf net, as many as the least
# room among them allows, and return their delay
proc lag_registers {members} {
  set lag [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
  set first [get_pins [lindex $members 0 0]/CLK]
  set start [get_property $first arrival_max_rise]
  set loads [lmap member $members {get_full_name [get_pins [lindex $member 0]/CLK]}]
  set gained 0.0
  for {set count 0} {$count < 4} {incr count} {
    set buffer [insert_buffer -buffer_cell $::port_lag_buffer -load_pins $loads \
      -buffer_name port_lag -net_name port_lag]
    estimate_parasitics -placement
    set total [expr {[get_property $first arrival_max_rise] - $start}]
    if {$total > $lag} {
      remove_buffers [list [get_full_name $buffer]]
      estimate_parasitics -placement
      break
    }
    set gained $total
    set loads [list [get_full_name $buffer]/A]
  }
  return $gained
}

# Registers that share a leaf net take one chain of buffers, and each takes
# its own where the chain would be too slow for one of them.
dict for {net members} $groups {
  set gained [lag_registers $members]
  if {$gained > 0 || [llength $members] == 1} {
    puts [format "%s: %d registers clocked %.1f ps later" $net [llength $members] $gained]
    continue
  }
  foreach member $members {
    puts [format "%s: %s clocked %.1f ps later" $net [lindex $member 0] [lag_registers [list $member]]]
  }
}

repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# legalize and connect the new cells
detailed_placement
check_placement -verbose
global_connect

# report timing after repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 > [report_path clock_repair_setup.rpt]
report_checks -path_delay min -group_path_count 5 > [report_path clock_repair_hold.rpt]

save_stage clock_repair
