# Global routing

source [file join [file dirname [info script]] setup.tcl]
open_stage_corners clock_repair
read_constraints 1

# route on M2 to M7 with reserved capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file [report_path congestion.rpt] -verbose

# retune the macros' clock leads on the routes
# The placement estimate prices the long wires to the lifted leaf buffers well
# above what they route to, so the macros come out early. The global routes
# foretell the routed lead within about 15 ps, so delay buffers go in or out
# here.
set clock_estimate -global_routing
estimate_parasitics -global_routing
global_route -start_incremental
set index 0
foreach entry [macro_clock_leaves] {
  lassign $entry inst name leaf
  set clock_pin [get_pins [get_full_name [get_cells [$inst getName]]]/$name]
  lassign [driver_arrival $inst $macro_clock_pins] driver_mean
  set aim [expr {$driver_mean - $macro_clock_lead}]
  unpad_macro_clock $leaf $clock_pin $aim
  set miss [pad_macro_clock $leaf $clock_pin $aim routed_$index]
  puts [format "%s/%s: lead %+.1f ps" [$inst getName] $name [expr {$macro_clock_lead - $miss}]]
  incr index
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

# report the clock figures and timing on the routes
estimate_parasitics -global_routing
set report [open [report_path global_route_clock.rpt] w]
set lines [list [format "%-5s mean arrival %.1f ps, registers %.1f to %.1f ps" $core_clock \
  [register_arrival $core_clock] {*}[register_spread $core_clock]] \
  [format "%-5s mean arrival %.1f ps, registers %.1f to %.1f ps" $register_clock \
  [register_arrival $register_clock] {*}[register_spread $register_clock]]]
foreach entry [macro_clock_leaves] {
  lassign $entry inst name leaf
  lassign [driver_arrival $inst $macro_clock_pins] driver_mean count
  set arrival [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/$name] arrival_max_rise]
  lappend lines [format "%-48s clock %6.1f ps, lead %+6.1f ps on %d drivers" [$inst getName]/$name \
    $arrival [expr {$driver_mean - $arrival}] $count]
}
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage global_route
