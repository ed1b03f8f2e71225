# B0 hold and slew exposure

set hold_margin_ps $::env(HOLD_MARGIN_PS)
set slew_limit_ps $::env(SLEW_LIMIT_PS)
set share_limit_pct $::env(SHARE_LIMIT_PCT)
puts "b0 exposure: endpoints with hold slack under $hold_margin_ps ps and nets with data slew above\
  $slew_limit_ps ps in $::env(DEF)"
foreach file [concat $::env(LEF) $::env(DEF) $::env(SPEF) $::env(SDC)] {
  if {![file exists $file]} {
    puts "b0 exposure: FAIL (missing $file)"
    exit 1
  }
}

# read the routed layout at both corners
# Hold is then read at its worst over both corners, which is the fast one, and slew at the slow one.
foreach lef $::env(LEF) {
  read_lef $lef
}
define_corners fast slow
foreach liberty $::env(LIBERTY_FAST) {
  read_liberty -corner fast $liberty
}
foreach liberty $::env(LIBERTY_SLOW) {
  read_liberty -corner slow $liberty
}
read_def $::env(DEF)
# The constraints count port budgets from the built tree once told that it is built.
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
read_spef -corner fast $::env(SPEF)
read_spef -corner slow $::env(SPEF)
set_propagated_clock [all_clocks]

# convert limits to the libraries' time unit
set unit_ps [expr {1e-12 / [sta::unit_scale time]}]
set hold_margin [expr {$hold_margin_ps * $unit_ps}]
set slew_limit [expr {$slew_limit_ps * $unit_ps}]

# count endpoints near a hold miss
set endpoints 0
set hold_exposed 0
set worst_hold 1e30
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e20} {
    continue
  }
  incr endpoints
  set worst_hold [expr {min($worst_hold, $slack)}]
  if {$slack < $hold_margin} {
    incr hold_exposed
  }
}

# count data nets with a slow transition anywhere on them
set nets 0
set slew_exposed 0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 0 || [llength [get_pins -quiet -filter "is_clock" $pins]] > 0} {
    continue
  }
  incr nets
  foreach pin $pins {
    if {[get_property $pin slew_max] > $slew_limit} {
      incr slew_exposed
      break
    }
  }
}

# count instances, leaving out physical cells
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]] && ![[$inst getMaster] isFiller]} {
    incr instances
  }
}
if {$endpoints == 0 || $nets == 0 || $instances == 0} {
  puts "b0 exposure: FAIL (nothing timed: $endpoints endpoints, $nets nets, $instances instances)"
  exit 1
}

# One buffer per endpoint and one resize per net estimate the ECO.
set changes [expr {$hold_exposed + $slew_exposed}]
set share [expr {100.0 * $changes / $instances}]
puts [format "hold: %d of %d endpoints under %s ps, worst hold slack %.1f ps" $hold_exposed $endpoints \
  $hold_margin_ps [expr {$worst_hold / $unit_ps}]]
puts [format "slew: %d of %d data nets above %s ps" $slew_exposed $nets $slew_limit_ps]
puts [format "estimate: %d changes for %d instances, %.2f%%" $changes $instances $share]
if {$share > $share_limit_pct} {
  puts [format "b0 exposure: FAIL (%.2f%% of instances, limit %s%%)" $share $share_limit_pct]
  exit 1
}
puts [format "b0 exposure: PASS (%.2f%% of instances)" $share]
exit 0
