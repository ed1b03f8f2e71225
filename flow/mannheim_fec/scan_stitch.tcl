# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
open_stage scan_swap

set block [ord::get_db_block]
set db [ord::get_db]

# place cells once without pins
global_placement -skip_io -density $place_density

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# sort scan flops by clock
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq $scan_core_clock} {
    lappend core_flops [concat [list $inst] [center $inst]]
  } elseif {$root eq $scan_register_clock} {
    lappend register_flops [concat [list $inst] [center $inst]]
  } else {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
}
puts "scan flops: [llength $core_flops] on $scan_core_clock, [llength $register_flops] on $scan_register_clock"

# cut core flops into bands of equal count
# Chain k takes the k-th band from the south, so every chain runs west to east
# between its own pins.
set chains {}
set core_flops [lsort -real -index 2 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * $total / $scan_chains_core}]
  set last [expr {($chain + 1) * $total / $scan_chains_core - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains $register_flops

# place scan pins level with their chains
# The pin placer keeps the corner avoidance free at both ends of an edge, so a
# window is held below it. The aclk chain lies along the north edge and would
# otherwise ask for a window in the corner, where no slot exists.
set data_macros [design_macros $data_macro $data_macro_count]
set band_bottom [expr {[microns [[[lindex $data_macros 0] getBBox] yMax]] + $macro_halo}]
set edge_top [expr {[microns [[$block getDieArea] yMax]] - $pin_corner_avoidance}]
set pin_regions {}
set chain 0
foreach members $chains {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [lindex $member 2]}]
  }
  set level [expr {min(max($sum / max(1, [llength $members]), $band_bottom + 1.0), $edge_top - 1.0)}]
  set span [format "%.3f-%.3f" [expr {$level - 1.0}] [expr {$level + 1.0}]]
  dict set pin_regions "scan_in\[$chain\]" "left:$span"
  dict set pin_regions "scan_out\[$chain\]" "right:$span"
  incr chain
}
place_design_pins $band_bottom $pin_regions

# order each chain
# Nearest neighbour from the scan input, with steps back to the west counted
# heavier, so that a chain sweeps east rather than leaving stragglers behind.
proc order_chain {members start_x start_y} {
  set ordered {}
  set x $start_x
  set y $start_y
  while {[llength $members] > 0} {
    set best -1
    set best_cost 1e30
    set index 0
    foreach member $members {
      lassign $member inst member_x member_y
      set cost [expr {abs($member_x - $x) + abs($member_y - $y) + $::scan_westward_weight * max(0.0, $x - $member_x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    set member [lindex $members $best]
    lappend ordered $member
    set members [lreplace $members $best $best]
    lassign $member inst x y
  }
  return $ordered
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# Scan outputs come from synthesis tied low, through a buffer or straight from a
# tie cell. Their drivers go, and so does whatever drove only them.
proc remove_unloaded {inst} {
  if {[is_register $inst] || [[$inst getMaster] isBlock]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    set loads [llength [$net getBTerms]]
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $net
      foreach driver $drivers {
        remove_unloaded $driver
      }
    }
  }
}

proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      remove_unloaded $inst
    }
  }
}

# stitch chains
# The scan flops have only QN, so every stage inverts the shifted data.
set record [open [file join $build_dir scan_chains.tsv] w]
puts $record "chain\tposition\tinstance"
set summary {}
set chain 0
foreach members $chains {
  lassign [pin_center "scan_in\[$chain\]"] start_x start_y
  set ordered [order_chain $members $start_x $start_y]
  set previous [port_net "scan_in\[$chain\]"]
  set length 0.0
  set last_x $start_x
  set last_y $start_y
  set position 0
  foreach member $ordered {
    lassign $member inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [net_of [$inst findITerm QN] "scan_chain${chain}_$position"]
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    puts $record "$chain\t$position\t[string map {\\ {}} [$inst getName]]"
    incr position
  }
  set output [port_net "scan_out\[$chain\]"]
  free_output $output
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  lassign [pin_center "scan_out\[$chain\]"] end_x end_y
  set length [expr {$length + abs($end_x - $last_x) + abs($end_y - $last_y)}]
  set clock [expr {$chain < $scan_chains_core ? $scan_core_clock : $scan_register_clock}]
  lappend summary [format "chain %2d  %-5s %5d flops  %8.0f um" $chain $clock [llength $ordered] $length]
  incr chain
}
close $record

# remove the temporary tie
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] != 1} {
  error "scan inputs left on the tie: [expr {[llength [$tie_net getITerms]] - 1}]"
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $tie_net

# record chain lengths
set report [open [file join $build_dir scan_chains.rpt] w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report

global_connect
save_stage scan_stitch
