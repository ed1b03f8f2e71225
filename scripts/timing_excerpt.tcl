# Timing excerpt of a routed layout

set mode $::env(MODE)
set corner $::env(CORNER)
set path_count $::env(PATH_COUNT)
lassign $::env(SLEW_LIMITS_PS) slew_limit_ps slew_watch_ps
set label "timing excerpt $mode/$corner"

proc fail {reason} {
  puts "$::label: FAIL ($reason)"
  exit 1
}

proc progress {text} {
  puts "$::label: $text"
  flush stdout
}

# check the inputs
foreach file [concat $::env(LEF) $::env(LIBERTY) $::env(DEF) $::env(SPEF) $::env(SDC)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
if {[llength $::env(SPEF)] != 1 || [llength $::env(SDC)] != 1} {
  fail "one SPEF and one SDC are expected, got [llength $::env(SPEF)] and [llength $::env(SDC)]"
}

# read the layout and its parasitics
progress "reading $::env(DEF)"
foreach lef $::env(LEF) {
  read_lef $lef
}
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_def $::env(DEF)
progress "reading $::env(SPEF)"
read_spef $::env(SPEF)

# Read the SPEF again after the constraints, because a port load set after the parasitics is timed wrongly
# until they are read once more. The first read gives the port budgets the extracted clock arrivals.
set ::clock_tree_built 1
progress "reading $::env(SDC)"
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# check that the parasitics cover every net with a load
# Nets without loads (the adders' unused CON, unread input ports) may be left out by the extraction.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counted 0
set listed {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    incr counted $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend listed $name
  } elseif {[string trim $line] ne ""} {
    fail "unparsed annotation line: $line"
  }
}
if {$counted != [llength $listed]} {
  fail "annotation report counts $counted drivers and lists [llength $listed]"
}
set dangling 0
set missing {}
foreach name $listed {
  if {[llength [get_pins -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name not found"
  }
  set loads {}
  if {[llength $net] == 1} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads] == 0} {
    incr dangling
  } else {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] loaded nets without parasitics in $::env(SPEF), first [lindex $missing 0]"
}

# Path ends give seconds, and properties and slack queries the libraries' unit
set unit_ps [expr {1e-12 / [sta::unit_scale time]}]
proc ps {seconds} {
  expr {$seconds / 1e-12}
}
proc user_ps {value} {
  expr {$value / $::unit_ps}
}

# Figures of a path end that need the path itself
# Every path end is read out before any other query, which can free the paths of a search.
proc path_facts {path_end} {
  set start [get_property $path_end startpoint]
  with_output_to_variable text [list sta::report_path_end $path_end]
  return [list [get_full_name $start] [get_full_name [get_property $path_end endpoint]] \
    [$start is_top_level_port] [ps [$path_end slack]] [ps [$path_end target_clk_delay]] \
    [ps [$path_end data_arrival_time]] $text]
}

# One line of figures for a path, in ps
# Skew is the capture clock latency less the launch latency (at a port, that of its reference register).
# Data delay runs from the launch clock pin, or from the port once its input delay is spent.
proc path_row {facts side} {
  lassign $facts start end is_port slack capture arrival text
  if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $text -> delay launch_edge]} {
    fail "no launch edge in the path to $end"
  }
  if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $text -> crpr]} {
    fail "no CRPR line in the path to $end"
  }
  set crpr [expr {abs($crpr)}]
  set input_delay 0
  if {$is_port} {
    # The port's budget counts from its reference register, whose clock pin is the line above the delay.
    set pattern {^\s*[-\d.]+\s+([-\d.]+) [v^] [^\n]*\n\s*([-\d.]+)\s+[-\d.]+\s+[v^]?\s*input external delay}
    if {![regexp -line -- $pattern $text -> reference_time input_delay]} {
      fail "no reference register or input delay in the path from $start"
    }
    set launch [expr {$reference_time - $launch_edge}]
  } else {
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects [get_pins $start]] \
      -filter "direction == input && is_clock"]
    if {[llength $clock_pins] != 1} {
      fail "no single clock pin at the startpoint $start"
    }
    set property [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
    set launch [user_ps [get_property [lindex $clock_pins 0] $property]]
  }
  set data [expr {$arrival - $launch_edge - $launch - $input_delay}]
  return [list $slack [expr {$capture - $launch}] $crpr $data $start $end]
}

# Figures of the worst paths that a search finds, worst first
# The report of the worst one is kept in ::worst_text.
proc worst_rows {side count options} {
  set ends [find_timing_paths -path_delay $side {*}$options]
  set facts [lmap path_end $ends {path_facts $path_end}]
  set ranked [lrange [lsort -real -index 3 $facts] 0 $count-1]
  set ::worst_text [lindex $ranked 0 6]
  return [lmap item $ranked {path_row $item $side}]
}

proc format_row {row} {
  lassign $row slack skew crpr data start end
  format "%+9.1f %+8.1f %6.1f %8.1f  %s -> %s" $slack $skew $crpr $data $start $end
}

sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3

set report {}
proc say {text} {
  lappend ::report $text
}

say "$label"
say "def $::env(DEF)"
say "spef $::env(SPEF) ($dangling drivers without loads left out)"
say "sdc $::env(SDC)"

# worst paths of each check, one per endpoint
foreach {side check} {max setup min hold} {
  progress "finding the $path_count worst $check paths"
  set rows [worst_rows $side $path_count \
    [list -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]]
  if {[llength $rows] == 0} {
    fail "no $check path"
  }
  set full_paths($check) $::worst_text
  say ""
  say "$check, [llength $rows] worst endpoints (ps; skew = capture less launch latency, crpr = its credit)"
  say [format "%9s %8s %6s %8s  %s" slack skew crpr data "startpoint -> endpoint"]
  foreach row $rows {
    say [format_row $row]
  }
}

# worst setup path of each kind
# Each search is made afresh, so no path end is kept across them.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
set kinds [list \
  "from input ports" [list -from [all_inputs -no_clocks]] \
  "to output ports" [list -to [all_outputs]] \
  "from macros" [list -from $macros] \
  "to macros" [list -to $macros] \
  "through in_valid" [list -through [get_ports -quiet in_valid]]]
say ""
say "setup, worst path of each kind (ps)"
foreach {kind options} $kinds {
  if {[llength [lindex $options 1]] == 0} {
    say [format "%-17s none in this design" $kind]
    continue
  }
  set rows [worst_rows max 1 [concat -group_path_count 1 $options]]
  if {[llength $rows] == 0} {
    say [format "%-17s no constrained path" $kind]
  } else {
    say [format "%-17s %s" $kind [format_row [lindex $rows 0]]]
    set full_paths($kind) $::worst_text
  }
}

# paths between the core clock and the AXI clock, both ways
# Their slacks bound the skew between the clk and aclk pins that the block allows: aclk later than clk eats
# the hold slack of clk to aclk and the setup slack of aclk to clk, and aclk earlier the other two.
say ""
say "register paths between clk and aclk, worst of each check (ps)"
foreach {from to} {clk aclk aclk clk} {
  if {[llength [get_clocks -quiet $from]] != 1 || [llength [get_clocks -quiet $to]] != 1} {
    fail "no clocks $from and $to in the $mode constraints"
  }
  foreach {side check} {max setup min hold} {
    set launch [all_registers -clock [get_clocks $from] -clock_pins]
    set capture [all_registers -clock [get_clocks $to] -data_pins]
    set rows [worst_rows $side 1 [list -group_path_count 1 -from $launch -to $capture]]
    if {[llength $rows] == 0} {
      say [format "%-4s to %-4s %-5s no constrained path" $from $to $check]
    } else {
      say [format "%-4s to %-4s %-5s %s" $from $to $check [format_row [lindex $rows 0]]]
    }
  }
}

# common-path pessimism removal
progress "timing without CRPR"
set with_crpr [list [user_ps [worst_slack -max]] [user_ps [worst_slack -min]]]
sta::set_crpr_enabled 0
set without_crpr [list [user_ps [worst_slack -max]] [user_ps [worst_slack -min]]]
sta::set_crpr_enabled 1
say ""
say [format "worst setup slack %+.1f ps with CRPR, %+.1f ps without" [lindex $with_crpr 0] \
  [lindex $without_crpr 0]]
say [format "worst hold slack %+.1f ps with CRPR, %+.1f ps without" [lindex $with_crpr 1] \
  [lindex $without_crpr 1]]

# whole reports of the worst setup path and of the path through in_valid
foreach kind {setup "through in_valid"} {
  if {[info exists full_paths($kind)]} {
    say ""
    say "worst path, $kind"
    say [string trimright $full_paths($kind)]
  }
}

# clock tree depth from each clock port
# A buffer, inverter or clock gate adds a level, and a pin that drives no further clock net is a sink.
proc tree_levels {net level} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
        lappend outputs [$other getNet]
      }
    }
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]] && [llength $outputs] > 0} {
      foreach output $outputs {
        tree_levels $output [expr {$level + 1}]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      dict lappend ::tree_sinks "macro clock pin" $level
    } else {
      dict lappend ::tree_sinks register $level
    }
  }
}

say ""
say "clock tree levels from the port (buffers, inverters and gates)"
set block [ord::get_db_block]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources {}
  foreach pin [$clock sources] {
    if {[$pin is_top_level_port]} {
      lappend sources [get_full_name $pin]
    }
  }
  if {[llength $sources] != 1} {
    continue
  }
  set ::tree_sinks {}
  tree_levels [[$block findBTerm [lindex $sources 0]] getNet] 0
  if {![dict exists $::tree_sinks register]} {
    fail "no register below the $name port"
  }
  set line [format "%-5s" $name]
  foreach kind {register "macro clock pin"} {
    if {![dict exists $::tree_sinks $kind]} {
      continue
    }
    set levels [dict get $::tree_sinks $kind]
    set histogram {}
    foreach level [lsort -integer $levels] {
      dict incr histogram $level
    }
    append line [format "  %d %ss at levels %s" [llength $levels] $kind \
      [join [lmap {level count} $histogram {format "%d (%d)" $level $count}] ", "]]
  }
  say $line
}

# Judge slew with the case analysis on scan_en lifted, as sign-off judges it.
# This changes the mode's constraints, so it comes last.
progress "counting slews"
if {[llength [get_ports -quiet scan_en]] > 0} {
  unset_case_analysis [get_ports scan_en]
}
set slew_limit [expr {$slew_limit_ps * $unit_ps}]
set slew_watch [expr {$slew_watch_ps * $unit_ps}]

# count data pins and clock network pins apart
# The limit is on data transitions. A pin that a clock reaches as a clock is in its network, and so is the
# port that a clock is defined on.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set slew_objects {}
foreach pin [get_pins -hierarchical *] {
  lappend slew_objects [list $pin [expr {[llength [get_property $pin clocks]] > 0}]]
}
foreach port [get_ports *] {
  lappend slew_objects [list $port [dict exists $clock_ports [get_full_name $port]]]
}
set pins 0
set over_limit 0
set over_watch 0
set worst_slew 0
set worst_pin ""
set clock_pins 0
set worst_clock_slew 0
set worst_clock_pin ""
foreach entry $slew_objects {
  lassign $entry pin in_clock_network
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew > 1e20} {
    continue
  }
  if {$in_clock_network} {
    incr clock_pins
    if {$slew > $worst_clock_slew} {
      set worst_clock_slew $slew
      set worst_clock_pin [get_full_name $pin]
    }
    continue
  }
  incr pins
  if {$slew > $slew_limit} {
    incr over_limit
  }
  if {$slew > $slew_watch} {
    incr over_watch
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$pins == 0 || $clock_pins == 0} {
  fail "slews on $pins data pins and $clock_pins clock pins"
}
say ""
say [format "slew with scan_en free: worst %.1f ps at %s, %d of %d data pins over %s ps, %d over %s ps" \
  [expr {$worst_slew / $unit_ps}] $worst_pin $over_limit $pins $slew_limit_ps $over_watch $slew_watch_ps]
say [format "clock network slew: worst %.1f ps at %s, over %d pins" \
  [expr {$worst_clock_slew / $unit_ps}] $worst_clock_pin $clock_pins]

# write the excerpt
set out [open $::env(OUT) w]
puts $out [join $report "\n"]
close $out
progress "wrote $::env(OUT)"
exit 0
