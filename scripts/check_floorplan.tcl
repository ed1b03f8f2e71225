# Floorplan and scan check

source [file join [file dirname [info script]] .. flow mannheim_fec setup.tcl]

set failures 0
proc check {name passed detail} {
  if {$passed} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr ::failures
  }
}

proc box_of {object} {
  if {[catch {$object getBBox} box]} {
    set box $object
  }
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# read placed layout
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
puts "checking $::env(DEF)"
set block [ord::get_db_block]

# outline
set die [box_of [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top
set width [expr {$die_right - $die_left}]
set height [expr {$die_top - $die_bottom}]
check outline [expr {abs($width - $die_width) < 0.01 && abs($height - $die_height) < 0.01}] \
  [format "%.2f x %.2f um, settings %.2f x %.2f" $width $height $die_width $die_height]
check aspect [expr {abs($width / $height - 1.5) < 0.02}] [format "%.3f, 3:2 wanted" [expr {$width / $height}]]

# utilization over the core
set core_left [expr {$die_left + $core_margin}]
set core_bottom [expr {$die_bottom + $core_margin}]
set core_right [expr {$die_right - $core_margin}]
set core_top [expr {$die_top - $core_margin}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set cell_area 0.0
set macro_area 0.0
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
check utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +- %.0f" \
    $utilization $cell_area $macro_area $core_area $utilization_target $utilization_tolerance]

# macro rows and orientation
set data_pairs [macro_pairs $data_macro $data_macro_count]
set syndrome_pairs [macro_pairs $syndrome_macro $syndrome_macro_count]
foreach {kind pairs} [list data $data_pairs syndrome $syndrome_pairs] {
  set wrong {}
  set previous_right -1.0
  set row_bottom [lindex [box_of [lindex $pairs 0 0]] 1]
  foreach pair $pairs {
    lassign $pair west east
    if {[$west getOrient] ne "MY"} {
      lappend wrong "[$west getName] [$west getOrient], MY wanted"
    }
    if {[$east getOrient] ne "R0"} {
      lappend wrong "[$east getName] [$east getOrient], R0 wanted"
    }
    lassign [box_of $west] west_left west_bottom west_right
    lassign [box_of $east] east_left east_bottom east_right
    if {$east_left < $west_right - 1e-6 || $west_left < $previous_right - 1e-6} {
      lappend wrong "[$west getName] and [$east getName] out of order"
    }
    if {abs($west_bottom - $row_bottom) > 1e-3 || abs($east_bottom - $row_bottom) > 1e-3} {
      lappend wrong "[$west getName] or [$east getName] off the row"
    }
    set previous_right $east_right
  }
  check "$kind macro pairs" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 3] "; "] : "[llength $pairs] pairs, west MY and east R0, in index order"}]
}
set data_bottom [lindex [box_of [lindex $data_pairs 0 0]] 1]
check "data row south" [expr {abs($data_bottom - $core_bottom) < 0.1}] \
  [format "row at %.3f um, core edge %.3f um" $data_bottom $core_bottom]

# keep-outs and channels
set keepouts {}
set channels {}
foreach pair [concat $data_pairs $syndrome_pairs] {
  lassign [pair_box $pair] x0 y0 x1 y1
  lappend keepouts [list [expr {max($x0 - $macro_halo, $die_left)}] [expr {max($y0 - $macro_halo, $die_bottom)}] \
    [expr {min($x1 + $macro_halo, $die_right)}] [expr {min($y1 + $macro_halo, $die_top)}]]
  lappend channels [pair_channel $pair]
}

# Compare in database units, because these loops visit every cell and shape.
proc to_units {boxes} {
  set result {}
  foreach box $boxes {
    set units {}
    foreach value $box {
      lappend units [database_units $value]
    }
    lappend result $units
  }
  return $result
}

proc count_inside {objects boxes {names {}}} {
  upvar $names found
  set found {}
  set count 0
  foreach object $objects {
    if {[catch {$object getBBox} box]} {
      set box $object
    }
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach keepout $boxes {
      lassign $keepout a0 b0 a1 b1
      if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
        incr count
        lappend found $object
        break
      }
    }
  }
  return $count
}

set intruders [count_inside $cells [to_units $keepouts] intruding]
check "macro keep-outs" [expr {$intruders == 0}] \
  [expr {$intruders ? "$intruders cells inside, first [[lindex $intruding 0] getName]" : "no cell within $macro_halo um of a macro or in a pin channel"}]
set uncovered 0
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_of $blockage] b0 c0 b1 c1
    if {$b0 <= $x0 + 0.01 && $c0 <= $y0 + 0.01 && $b1 >= $x1 - 0.01 && $c1 >= $y1 - 0.01} {
      set covered 1
    }
  }
  if {!$covered} {
    incr uncovered
  }
}
check "placement blockages" [expr {$uncovered == 0}] "$uncovered of [llength $keepouts] macro keep-outs without a blockage"

# no straps in pin channels
set shapes {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      lappend shapes {*}[$swire getWires]
    }
  }
}
set straps [count_inside $shapes [to_units $channels]]
check "strap-free channels" [expr {$straps == 0}] "$straps of [llength $shapes] supply shapes in [llength $channels] pin channels"

# pin sides and layers
set top_routing_level [[[ord::get_db_tech] findLayer $signal_top_layer] getRoutingLevel]
set side_bottom [expr {$data_bottom + [microns [[[lindex $data_pairs 0 0] getMaster] getHeight]] + $macro_halo}]
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set wanted [port_side $name]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name has no pin"
    continue
  }
  lassign [box_of [lindex $bpins 0]] x0 y0 x1 y1
  set side ""
  if {$x0 <= $die_left + 1e-3} {
    set side left
  } elseif {$x1 >= $die_right - 1e-3} {
    set side right
  } elseif {$y1 >= $die_top - 1e-3} {
    set side top
  } elseif {$y0 <= $die_bottom + 1e-3} {
    set side bottom
  }
  if {$side ne $wanted} {
    lappend misplaced "$name on '$side', '$wanted' wanted"
  } elseif {($side eq "left" || $side eq "right") && $y0 < $side_bottom} {
    lappend misplaced "$name beside the data macro row"
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] > $top_routing_level} {
      lappend high_pins $name
    }
  }
}
check "pin sides" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] wrong, first [lindex $misplaced 0]" : "every port on its edge"}]

# routing layers
set signal_top [lindex [split $signal_layers -] 1]
check "routing top layer" [expr {$signal_top eq "M7" && $signal_top_layer eq "M7"}] \
  "settings route signals on $signal_layers"

# Signal wiring is read from the DEF itself, whose routed nets name their layers.
set tech [ord::get_db_tech]
set high_wires 0
set routed 0
set in_nets 0
set def_file [open $::env(DEF)]
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    if {[string match "*ROUTED*" $line]} {
      incr routed
    }
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
      set level [[$tech findLayer $layer] getRoutingLevel]
      if {$level > $top_routing_level} {
        incr high_wires
      }
    }
  }
}
close $def_file
check "signal layers" [expr {[llength $high_pins] == 0 && $high_wires == 0}] \
  "[llength $high_pins] pins and $high_wires wire segments of $routed routed nets above $signal_top_layer"

# scan chains
# Timing-driven placement rebuffers the functional loads of a flop's output and
# may leave the next scan input behind any of its repeaters, clock inverters
# (CKINVDC) among them, or beside a functional output port. Each scan input is
# therefore traced back through repeaters, known by their one input and one
# output rather than by name, to the flop or port that drives it.
set repeater_masters [dict create]
proc is_repeater {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $::repeater_masters $name]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
      }
    }
    dict set ::repeater_masters $name [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock] && ![is_register $inst]}]
  }
  return [dict get $::repeater_masters $name]
}

proc scan_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop [$inst getName]]
    }
    if {![is_repeater $inst]} {
      return [list cell "[$inst getName] ([[$inst getMaster] getName])"]
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list none deep]
}

set plain_registers 0
set scan_flops {}
foreach inst $cells {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  } elseif {[is_register $inst]} {
    incr plain_registers
  }
}
check "full scan" [expr {$plain_registers == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $plain_registers registers without scan"

# link each scan input and scan output to its source
set next [dict create]
set sources [dict create]
foreach inst $scan_flops {
  set source [scan_source [[$inst findITerm SI] getNet]]
  dict set sources [$inst getName] $source
  dict lappend next $source [list flop $inst]
}
set chain_count [llength [matching_ports {scan_in*}]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm ne "NULL"} {
    dict lappend next [scan_source [$bterm getNet]] [list port "scan_out\[$chain\]"]
  }
}

# walk the chains
set expected_chains [expr {$scan_chains_core + 1}]
set visited [dict create]
set chain_faults {}
set core_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set wanted_clock [expr {$chain < $scan_chains_core ? $scan_core_clock : $scan_register_clock}]
  set source [list port "scan_in\[$chain\]"]
  set length 0
  set ended 0
  while {1} {
    set sinks [expr {[dict exists $next $source] ? [dict get $next $source] : {}}]
    if {[llength $sinks] != 1} {
      lappend chain_faults "chain $chain forks or breaks after $length flops ([llength $sinks] sinks)"
      break
    }
    lassign [lindex $sinks 0] kind sink
    if {$kind eq "port"} {
      if {$sink eq "scan_out\[$chain\]"} {
        set ended 1
      } else {
        lappend chain_faults "chain $chain ends at $sink"
      }
      break
    }
    set name [$sink getName]
    if {[dict exists $visited $name]} {
      lappend chain_faults "$name on chains [dict get $visited $name] and $chain"
      break
    }
    dict set visited $name $chain
    set clock [clock_root [$sink findITerm CLK]]
    if {$clock ne $wanted_clock} {
      lappend chain_faults "$name on chain $chain is clocked by '$clock'"
    }
    incr length
    set source [list flop $name]
  }
  if {!$ended && [llength $chain_faults] == 0} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  puts [format "      chain %2d  %-5s %5d flops" $chain $wanted_clock $length]
  if {$chain < $scan_chains_core} {
    lappend core_lengths $length
  }
}
check "scan chain count" [expr {$chain_count == $expected_chains}] "$chain_count chains, $expected_chains wanted"
check "scan chain paths" [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, first [lindex $chain_faults 0]" : "every chain runs from scan_in to scan_out on its own clock"}]

# name the flops that no chain reaches, those where a chain leaves first
set breaks {}
set tails {}
foreach inst $scan_flops {
  set name [$inst getName]
  if {[dict exists $visited $name]} {
    continue
  }
  set source [dict get $sources $name]
  lassign $source kind driver
  if {$kind ne "flop" || [dict exists $visited $driver]} {
    lappend breaks "$name fed from $source"
  } else {
    lappend tails "$name fed from $source"
  }
}
set missing [concat $breaks $tails]
check "scan flops covered" [expr {[llength $missing] == 0}] \
  "[dict size $visited] of [llength $scan_flops] scan flops on a chain[expr {[llength $missing] ? ", first missing [lindex $missing 0]" : ""}]"
foreach line [lrange $missing 0 9] {
  puts "      missing $line"
}
set spread [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : -1}]
check "scan chain balance" [expr {$spread >= 0 && $spread <= 1}] "$scan_core_clock chains differ by $spread flops"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
