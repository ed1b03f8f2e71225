# LEF abstract

source [file join [file dirname [info script]] handoff_setup.tcl]
read_db [file join $build_dir routed.odb]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "opened routed"

# cover every occupied layer
set covered [file join $handoff_dir $design.covered.lef]
write_abstract_lef -bloat_occupied_layers $covered

# find the layers that keep their own shapes
set top_number [[$tech findLayer $abstract_covered_top] getRoutingLevel]
set shaped_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_number} {
    lappend shaped_layers [$layer getName]
  }
}

# collect the supply pins' shapes
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc inside_any {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
      return 1
    }
  }
  return 0
}

# collect the supply shapes above the covered layers, less those that are pins
# The via stacks from M9 down leave pads of their own on M8.
proc add_obstruction {layer box} {
  if {$layer ni $::shaped_layers
      || ([dict exists $::pin_boxes $layer] && [inside_any $box [dict get $::pin_boxes $layer]])} {
    return
  }
  dict lappend ::obstructions $layer $box
}

set obstructions {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        add_obstruction [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        add_obstruction [[$box getTechLayer] getName] \
          [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
}

# replace the cover of the upper layers by their shapes
# The router blocks every occupied layer whole, the supply mesh on M8 and M9
# too, which would keep the chip's own wires off the block altogether.
set units [$block getDbUnitsPerMicron]
set abstract [file join $handoff_dir $design.lef]
set input [open $covered]
set output [open $abstract.part w]
set in_obstruction 0
set skipping 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skipping [expr {$layer in $shaped_layers}]
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    foreach layer $shaped_layers {
      if {![dict exists $obstructions $layer]} {
        continue
      }
      puts $output "    LAYER $layer ;"
      foreach box [dict get $obstructions $layer] {
        puts $output "     RECT [join [lmap value $box {expr {double($value) / $units}}]] ;"
      }
    }
    set in_obstruction 0
    set skipping 0
  }
  if {!$skipping} {
    puts $output $line
  }
}
close $input
close $output
file delete $covered
file rename -force $abstract.part $abstract

# report the shaped layers
foreach layer $shaped_layers {
  set count [expr {[dict exists $obstructions $layer] ? [llength [dict get $obstructions $layer]] : 0}]
  puts "obstructions on $layer: $count shapes"
}
puts "wrote $design.lef"
