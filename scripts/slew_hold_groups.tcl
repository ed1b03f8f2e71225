# Slew and hold misses by cause

set label "slew and hold groups"
set slew_limit_ps $::env(SLEW_LIMIT_PS)
set long_net_um $::env(LONG_NET_UM)
set high_fanout $::env(HIGH_FANOUT)

proc fail {reason} {
  puts "$::label: FAIL ($reason)"
  exit 1
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc progress {text} {
  puts "$::label: $text"
  flush stdout
}

foreach file [concat $::env(LEF) $::env(LIBERTY_SLOW) $::env(LIBERTY_FAST) $::env(DEF) $::env(SPEF) $::env(SDC)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}

# read the layout at both corners
# Slew is judged at the slow corner and hold at the fast one, as in sign-off.
progress "reading $::env(DEF)"
foreach lef $::env(LEF) {
  read_lef $lef
}
define_corners slow fast
foreach liberty $::env(LIBERTY_SLOW) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(LIBERTY_FAST) {
  read_liberty -corner fast $liberty
}
read_def $::env(DEF)
set ::clock_tree_built 1
progress "reading $::env(SDC)"
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set_propagated_clock [all_clocks]
set unit_ps [expr {1e-12 / [sta::unit_scale time]}]
set block [ord::get_db_block]

# list the hold misses, with the case analysis of the mode
progress "timing hold at the fast corner"
set hold_lines {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e20 || $slack >= 0} {
    continue
  }
  lappend hold_lines [list [expr {$slack / $unit_ps}] [get_full_name $pin]]
}
set hold_lines [lsort -real -index 0 $hold_lines]

# trace the scan_en tree through its repeaters
set scan_enable_nets {}
set bterm [$block findBTerm scan_en]
if {$bterm ne "NULL"} {
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set scan_enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && ![dict exists $scan_enable_nets [[$output getNet] getName]]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# list the nets over the slew limit, with scan_en free as sign-off judges slew
progress "timing slew at the slow corner"
set port [get_ports -quiet scan_en]
if {$port ne ""} {
  unset_case_analysis $port
}
set limit [expr {$slew_limit_ps * $unit_ps}]
set worst_slews {}
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew > 1e20 || $slew <= $limit} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set name [get_full_name $net]
  if {![dict exists $worst_slews $name] || [dict get $worst_slews $name] < $slew} {
    dict set worst_slews $name $slew
  }
}

# group each net by its cause
set slew_lines {}
set groups {}
dict for {name worst} $worst_slews {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"
      || [llength [get_pins -quiet -filter "is_clock" -of_objects [get_nets $name]]] > 0} {
    continue
  }
  set loads 0
  set has_macro 0
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set has_macro 1
    }
    if {[$iterm isOutputSignal]} {
      set driver "[$inst getName] [[$inst getMaster] getName]"
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set has_port [expr {[llength [$net getBTerms]] > 0}]
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    if {$driver eq ""} {
      set driver "port [$bterm getName]"
    }
  }
  set length [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {[dict exists $scan_enable_nets $name]} {
    set group scan_en
  } elseif {$has_port} {
    set group port
  } elseif {$has_macro} {
    set group macro
  } elseif {$loads > $high_fanout} {
    set group fanout
  } elseif {$length > $long_net_um} {
    set group long
  } else {
    set group driver
  }
  dict incr groups $group
  lappend slew_lines [list [expr {$worst / $unit_ps}] $group $name $loads $length $driver]
}
set slew_lines [lsort -real -decreasing -index 0 $slew_lines]

# write the report
set out [open $::env(OUT) w]
puts $out "# $::env(DEF), $::env(SDC)"
puts $out [format "# nets over %s ps at the slow corner: %d" $slew_limit_ps [llength $slew_lines]]
foreach group {scan_en port macro fanout long driver} {
  puts $out [format "#   %-8s %d" $group [expr {[dict exists $groups $group] ? [dict get $groups $group] : 0}]]
}
puts $out [format "# hold endpoints under 0 at the fast corner: %d" [llength $hold_lines]]
puts $out [format "%-8s %-8s %5s %8s  %s" slew group loads length "net, driver"]
foreach line $slew_lines {
  lassign $line slew group name loads length driver
  puts $out [format "%8.1f %-8s %5d %8.1f  %s, %s" $slew $group $loads $length $name $driver]
}
puts $out "hold"
foreach line $hold_lines {
  puts $out [format "%8.1f  %s" {*}$line]
}
close $out
progress [format "%d nets over %s ps (%s), %d hold endpoints under 0, written to %s" [llength $slew_lines] \
  $slew_limit_ps [join [lmap {group count} $groups {format "%s %d" $group $count}] ", "] [llength $hold_lines] \
  $::env(OUT)]
if {[llength [sta::endpoints]] == 0} {
  fail "no endpoint timed"
}

# judge the layout when asked
# As a check, no data net may be over the limit and no endpoint under 0.
if {[info exists ::env(JUDGE)] && $::env(JUDGE) eq "1"} {
  if {[llength $slew_lines] > 0 || [llength $hold_lines] > 0} {
    fail [format "%d data nets over %s ps, worst %.1f ps; %d hold endpoints under 0" [llength $slew_lines] \
      $slew_limit_ps [expr {[llength $slew_lines] ? [lindex $slew_lines 0 0] : 0.0}] [llength $hold_lines]]
  }
  puts "$label: PASS (no data net over $slew_limit_ps ps, no hold endpoint under 0)"
}
exit 0
