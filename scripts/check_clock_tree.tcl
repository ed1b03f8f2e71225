# Clock tree figures

set core_clock $::env(CORE_CLOCK)
set register_clock $::env(REGISTER_CLOCK)
set offset_limit_ps $::env(OFFSET_LIMIT_PS)
lassign $::env(MACRO_LEAD_PS) lead_min_ps lead_max_ps
set leaf_limit $::env(LEAF_SINK_LIMIT)
puts "clock tree: insertion delay and skew of $core_clock and $register_clock, their offset (limit\
  $offset_limit_ps ps) and the macros' lead on their drivers ($lead_min_ps to $lead_max_ps ps)"

proc fail {reason} {
  puts "clock tree: FAIL ($reason)"
  exit 1
}

set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [concat $::env(LEF) $::env(DEF) $::env(SDC) $spef] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# read the layout with propagated clocks
# A routed layout brings its SPEF, and the wires of a placed one are estimated.
foreach lef $::env(LEF) {
  read_lef $lef
}
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_def $::env(DEF)
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set unit_ps [expr {1e-12 / [sta::unit_scale time]}]

# Mean, least and greatest clock arrival of pins, in ps
proc arrivals {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  if {[llength $values] == 0 || "" in $values} {
    return {}
  }
  set sum [tcl::mathop::+ {*}$values]
  return [lmap value [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]] {expr {$value / $::unit_ps}}]
}

# find macros
# The timer's names drop the escapes that the database keeps (g_data_bank\[0\]), so the macros are known by
# the timer's names.
set macros {}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
    dict set macro_names [get_full_name [lindex $macros end]] 1
  }
}

# insertion delay and skew at the registers
set failures {}
set means {}
foreach clock [list $core_clock $register_clock] {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "no clock $clock"
  }
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $macro_names [get_full_name [get_cells -of_objects $pin]]]} {
      lappend sinks $pin
    }
  }
  set figures [arrivals $sinks]
  if {$figures eq ""} {
    fail "no arrival at the registers of $clock"
  }
  lassign $figures mean least greatest
  dict set means $clock $mean

  # guard against a clock without a tree
  set leaf_sinks {}
  foreach pin $sinks {
    dict incr leaf_sinks [get_full_name [get_nets -of_objects $pin]]
  }
  set widest [tcl::mathfunc::max {*}[dict values $leaf_sinks]]
  if {$widest > $leaf_limit} {
    lappend failures "$clock has a net with $widest registers, so no tree"
  }
  puts [format "%-5s %5d registers  insertion mean %6.1f ps, least %6.1f, greatest %6.1f  skew %5.1f ps" \
    $clock [llength $sinks] $mean $least $greatest [expr {$greatest - $least}]]
}

# offset of the divided clock
set offset [expr {[dict get $means $register_clock] - [dict get $means $core_clock]}]
puts [format "offset of %s against %s: %+.1f ps" $register_clock $core_clock $offset]
if {abs($offset) > $offset_limit_ps} {
  lappend failures [format "offset %+.1f ps" $offset]
}

# macro clock against the registers that drive the macro
foreach macro $macros {
  set clock_pins {}
  set data_pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } else {
      lappend data_pins $pin
    }
  }
  set drivers {}
  foreach pin [get_fanin -to $data_pins -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend drivers $pin
    }
  }
  set macro_figures [arrivals $clock_pins]
  set driver_figures [arrivals $drivers]
  if {$macro_figures eq "" || $driver_figures eq ""} {
    lappend failures "no arrival at [get_full_name $macro] or its drivers"
    continue
  }
  set lead [expr {[lindex $driver_figures 0] - [lindex $macro_figures 0]}]
  puts [format "%-28s clock %6.1f ps, %4d drivers at %6.1f ps mean, lead %+6.1f ps" [get_full_name $macro] \
    [lindex $macro_figures 0] [llength $drivers] [lindex $driver_figures 0] $lead]
  if {$lead < $lead_min_ps || $lead > $lead_max_ps} {
    lappend failures [format "%s lead %+.1f ps" [get_full_name $macro] $lead]
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "miss: $failure"
  }
  fail "[llength $failures] misses"
}
puts "clock tree: PASS"
exit 0
