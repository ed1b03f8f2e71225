# Probe: one net of a routed revision rerouted under a routing rule
# Opens the routed database of the revision that BUILD names, gives the net
# PROBE_NET a non-default rule of PROBE_SPACING and PROBE_WIDTH (microns, or
# *N times each layer's own), reroutes it alone, extracts the layout and prints
# the net's length per layer and the slew at each of its pins at the slow
# corner. It writes nothing back but its extraction, probe_clock_rule.spef,
# beside the database: the layout it routes stays in this session.

source [file join [file dirname [info script]] setup.tcl]
open_stage_corners routed
read_constraints 1
set block [ord::get_db_block]
set net_name $::env(PROBE_NET)
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "no net $net_name"
}

proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      set layer [[$shape getTechLayer] getName]
      set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
      dict incr lengths $layer $length
    }
  }
  return $lengths
}

proc extract_probe {} {
  set spef [file join $::build_dir probe_clock_rule.spef]
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc report_net_state {label net} {
  set lengths [layer_lengths $net]
  set total 0
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    set length [microns [dict get $lengths $layer]]
    set total [expr {$total + $length}]
    lappend parts [format "%s %.1f" $layer $length]
  }
  puts [format "%s: %.1f um of wire (%s)" $label $total [join $parts ", "]]
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    puts [format "%s: %s slew %.1f ps" $label [get_full_name $pin] \
      [expr {[get_property $pin slew_max] * 1e-12 / [sta::unit_scale time]}]]
  }
}

# the net as routed, on its own extraction
extract_probe
report_net_state "as routed" $net

# the net under the rule, rerouted alone
set_routing_layers -signal $signal_layers -clock $clock_layers
create_ndr -name probe_rule -spacing $::env(PROBE_SPACING) -width $::env(PROBE_WIDTH)
assign_ndr -ndr probe_rule -net $net_name
global_route -start_incremental
odb::dbWire_destroy [$net getWire]
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $signal_top_layer \
  -verbose 0
extract_probe
report_net_state [format "spacing %s, width %s" $::env(PROBE_SPACING) $::env(PROBE_WIDTH)] $net
