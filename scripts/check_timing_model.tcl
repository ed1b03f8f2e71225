# Timing view check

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

set model $::env(MODEL)
set corner $::env(CORNER)
set table $::env(TABLE)
set cell_name mannheim_fec
puts "checking $model at $corner"

# read the view
if {[catch {read_liberty $model} message]} {
  check read 0 $message
  finish
}
set cells [get_lib_cells -quiet */$cell_name]
check read [expr {[llength $cells] == 1}] "[llength $cells] cell named $cell_name"
if {[llength $cells] != 1} {
  finish
}

# list the ports, buses by their bits
set directions {}
set names [lmap pin [get_lib_pins */$cell_name/*] {get_property $pin name}]
foreach pin [get_lib_pins */$cell_name/*] {
  set name [get_property $pin name]
  if {[lsearch -glob $names "$name\\\[*"] >= 0} {
    continue
  }
  dict set directions $name [get_property $pin direction]
}
set bus_directions {}
set bus_indices {}
set scalars {}
dict for {name direction} $directions {
  if {$direction ni {input output inout}} {
    continue
  }
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus index]} {
    dict set bus_directions $bus $direction
    dict lappend bus_indices $bus $index
  } else {
    dict set scalars $name $direction
  }
}
set outputs [lmap {name direction} $directions {expr {$direction eq "output" ? $name : [continue]}}]
check ports [expr {[llength $outputs] > 0}] \
  "[dict size $scalars] scalar ports, [dict size $bus_directions] buses, [llength $outputs] output bits"

# wrap the view in a design of its own
set wrapper [file rootname $table]_wrapper.v
set file [open $wrapper w]
puts $file "module ${cell_name}_wrapper ("
set ports [concat [dict keys $scalars] [dict keys $bus_directions]]
puts $file "  [join $ports ",\n  "]);"
dict for {name direction} $scalars {
  puts $file "  $direction $name;"
}
dict for {name indices} $bus_indices {
  puts $file "  [dict get $bus_directions $name] \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
}
puts $file "  $cell_name block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${cell_name}_wrapper

# time the outputs from both clocks
# Only arrivals are read, so the period is immaterial.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name aclk -period 1000 [get_ports aclk]
set_input_transition 0 [all_inputs]
set_load 10 [all_outputs]

# propagate the clocks through the view
# With ideal clocks the timer takes the view's clock tree delay off each arc.
set_propagated_clock [all_clocks]

# update timing with a report
# A pin's arrival property crashes this timer until timing has been updated.
report_checks -path_delay min_max -unconstrained > /dev/null

# write clock to output of each output bit, at the view's own pin
# An output without an arc reads an arrival of 0, as do the tied responses.
set file [open $table w]
set timed 0
foreach name $outputs {
  set port [get_pins block/$name]
  set values {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set value [get_property $port $property]
    if {![string is double -strict $value] || $value == 0 || abs($value) > 1e9} {
      set values {}
      break
    }
    lappend values $value
  }
  if {[llength $values] == 4} {
    puts $file "$name $values"
    incr timed
  }
}
close $file
check arcs [expr {$timed > 0}] "$timed of [llength $outputs] outputs have clock to output"

# compare with a slower corner
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
  set reference {}
  set file [open $::env(REFERENCE)]
  while {[gets $file line] >= 0} {
    dict set reference [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  set file [open $table]
  set compared 0
  set slower {}
  set ratios {}
  while {[gets $file line] >= 0} {
    set name [lindex $line 0]
    if {![dict exists $reference $name]} {
      lappend slower "$name (no arc at the slower corner)"
      continue
    }
    foreach value [lrange $line 1 end] slow [dict get $reference $name] {
      incr compared
      lappend ratios [expr {$value / $slow}]
      if {$value >= $slow} {
        lappend slower "$name ($value against $slow ps)"
      }
    }
  }
  close $file
  set missing [expr {[dict size $reference] - $timed}]
  check faster [expr {$compared > 0 && [llength $slower] == 0 && $missing == 0}] \
    [format "%d of %d arrivals faster than %s, ratio %.2f to %.2f, %d arcs missing%s" \
      [expr {$compared - [llength $slower]}] $compared [file tail $::env(REFERENCE)] \
      [tcl::mathfunc::min {*}$ratios 1e9] [tcl::mathfunc::max {*}$ratios 0] $missing \
      [expr {[llength $slower] ? ", first [lindex $slower 0]" : ""}]]
}

# summarize
set latest 0
set file [open $table]
while {[gets $file line] >= 0} {
  set latest [tcl::mathfunc::max $latest {*}[lrange $line 1 2]]
}
close $file
puts [format "latest clock to output at %s: %.1f ps" $corner $latest]
finish
