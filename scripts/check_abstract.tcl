# LEF abstract check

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

proc finish {} {
  if {$::failures > 0} {
    puts "$::failures checks failed"
    exit 1
  }
  exit 0
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# read the abstract on the kit's technology
read_lef $tech_lef
if {[catch {read_lef $::env(LEF)} message]} {
  check parse 0 $message
  finish
}
set master [[ord::get_db] findMaster $design]
check parse [expr {$master ne "NULL"}] "$::env(LEF), macro $design"
if {$master eq "NULL"} {
  finish
}

# outline
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
check outline [expr {abs($width - $die_width) < 0.01 && abs($height - $die_height) < 0.01}] \
  [format "%.2f x %.2f um, settings %.2f x %.2f" $width $height $die_width $die_height]

# signal pins against the timing view
# Bus ports stand in the timing view both whole and by bit, and only the bits count.
read_liberty $::env(MODEL)
set library_names [lmap pin [get_lib_pins */$design/*] {get_property $pin name}]
set model_pins {}
foreach name $library_names {
  if {[lsearch -glob $library_names "$name\\\[*"] < 0 && [get_property [get_lib_pins */$design/$name] direction] ni {power ground}} {
    lappend model_pins $name
  }
}
set signal_pins {}
set supply_pins {}
set empty_pins {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] == 0} {
    lappend empty_pins [$mterm getName]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_pins [$mterm getName] $boxes
  } else {
    lappend signal_pins [$mterm getName]
  }
}
set missing [lmap name $model_pins {expr {$name in $signal_pins ? [continue] : $name}}]
set extra [lmap name $signal_pins {expr {$name in $model_pins ? [continue] : $name}}]
check signal_pins [expr {[llength $signal_pins] > 0 && [llength $missing] == 0 && [llength $extra] == 0}] \
  "[llength $signal_pins] in the abstract, [llength $model_pins] in [file tail $::env(MODEL)],\
  [llength $missing] missing [lrange $missing 0 4], [llength $extra] extra [lrange $extra 0 4]"
check pin_shapes [expr {[llength $empty_pins] == 0}] "[llength $empty_pins] pins without a shape [lrange $empty_pins 0 4]"

# supply straps on M9
foreach net [list $power_net $ground_net] {
  set layers {}
  set count 0
  if {[dict exists $supply_pins $net]} {
    foreach box [dict get $supply_pins $net] {
      dict incr layers [[$box getTechLayer] getName]
      incr count
    }
  }
  check ${net}_straps [expr {$count > 0 && [dict keys $layers] eq {M9}}] "$count shapes, layers [dict keys $layers]"
}

# obstructions
# Each signal layer must be covered whole, and the supply layers above
# must carry their own shapes, never a cover.
set covered {}
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr obstructed $layer
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    dict set covered $layer 1
  }
}
set top_level [[[ord::get_db_tech] findLayer $signal_top_layer] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set shapes [expr {[dict exists $obstructed $name] ? [dict get $obstructed $name] : 0}]
  set extent [expr {[dict exists $covered $name] ? "covering the block" : "leaving gaps"}]
  if {[$layer getRoutingLevel] <= $top_level} {
    check obstruction_$name [dict exists $covered $name] "$shapes shapes, $extent"
  } elseif {$shapes > 0} {
    check obstruction_$name [expr {![dict exists $covered $name]}] "$shapes shapes, $extent"
  }
}
check supply_obstruction [expr {[dict exists $obstructed M8] && ![dict exists $covered M8]}] \
  "M8 mesh given shape by shape"
finish
