# Pin placement

# Keep the link buses in bit order so that their pins stay together.
set ordered_buses {in_data out_data s_axi_wdata s_axi_rdata}

proc bus_bits {bus} {
  set bits {}
  set block [ord::get_db_block]
  for {set bit 0} {[$block findBTerm "$bus\[$bit\]"] ne "NULL"} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}

# Side pins stay above the data macro row, whose edges they cannot reach on M4.
# Pins given in own_regions, as name and region, keep to those regions instead.
proc place_design_pins {side_bottom {own_regions {}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  clear_io_pin_constraints
  set side_top [microns [$core yMax]]
  foreach {side patterns} $::pin_sides {
    set names {}
    foreach name [matching_ports $patterns] {
      if {![dict exists $own_regions $name]} {
        lappend names $name
      }
    }
    if {$side eq "top" || $side eq "bottom"} {
      set region "$side:*"
    } else {
      set region [format "%s:%.3f-%.3f" $side $side_bottom $side_top]
    }
    set_io_pin_constraint -pin_names $names -region $region
  }
  dict for {name region} $own_regions {
    set_io_pin_constraint -pin_names [list $name] -region $region
  }
  # The database keeps groups once they are set, and clearing leaves them.
  if {[llength [$block getBTermGroups]] == 0} {
    foreach bus $::ordered_buses {
      set bits [bus_bits $bus]
      if {[llength $bits] > 0} {
        set_io_pin_constraint -group -order -pin_names $bits
      }
    }
  }
  place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical \
    -corner_avoidance $::pin_corner_avoidance
}

proc pin_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
