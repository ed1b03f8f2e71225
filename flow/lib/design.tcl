# Design queries

# Order instances by the numbers in their names, so that bank 10 follows bank 9.
proc natural_key {name} {
  set key {}
  foreach number [regexp -all -inline {[0-9]+} $name] {
    lappend key [format %08d $number]
  }
  return [join $key .]
}

proc design_macros {master expected} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [natural_key [$inst getName]] [$inst getName] $inst]
    }
  }
  if {[llength $found] != $expected} {
    error "found [llength $found] instances of $master, expected $expected"
  }
  set ordered {}
  foreach entry [lsort -index 0 [lsort -index 1 $found]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc matching_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Registers within a few cells of the ports that match the patterns, downstream of
# inputs and upstream of outputs
proc port_registers {patterns levels} {
  set found {}
  foreach name [matching_ports $patterns] {
    set bterm [[ord::get_db_block] findBTerm $name]
    set downstream [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set level 0} {$level <= $levels} {incr level} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] == $downstream} {
            continue
          }
          set inst [$iterm getInst]
          if {[is_register $inst]} {
            dict set found [$inst getName] $inst
            continue
          }
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] == $downstream} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict values $found]
}

proc port_side {name} {
  foreach {side patterns} $::pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}

# Follow a clock pin back through gates, buffers and inverters to its port.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

# Pairs are macros 2p and 2p+1: the west one mirrored, pins facing the channel between them.
proc macro_pairs {master expected} {
  set macros [design_macros $master $expected]
  set pairs {}
  foreach {west east} $macros {
    lappend pairs [list $west $east]
  }
  return $pairs
}

proc pair_channel {pair} {
  lassign $pair west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  return [list [microns [$west_box xMax]] [microns [$west_box yMin]] \
    [microns [$east_box xMin]] [microns [$east_box yMax]]]
}

proc pair_box {pair} {
  lassign $pair west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  return [list [microns [$west_box xMin]] [microns [$west_box yMin]] \
    [microns [$east_box xMax]] [microns [$east_box yMax]]]
}

# Clock arrivals at the registers, macros and clock gates left out

proc is_clock_gate {cell} {
  return [string match ICG* [get_property $cell ref_name]]
}

# The timer does not call every macro a macro, so the database decides.
proc is_block {cell} {
  return [[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]
}

# Mean clock arrival at a clock's registers, macros and clock gates left out, in ps
proc register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_block $cell] || [is_clock_gate $cell]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Least and greatest clock arrival at a clock's registers, in ps
proc register_spread {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![is_block $cell] && ![is_clock_gate $cell]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
