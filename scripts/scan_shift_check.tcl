# Scan chain trace

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Follow a net through buffers and inverters to the scan inputs and scan outputs that it reaches
# After timing repair a flip-flop's output can share a buffer between its functional load, such as an output
# port, and the next scan input, so only scan outputs end a chain.
proc scan_loads {net inversions} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match SDF* $master] && [get_property $pin lib_pin_name] eq "SI"} {
      lappend loads [list flop $cell $inversions]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set inverted [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]
      lappend loads {*}[scan_loads [get_nets -of_objects $output] $inverted]
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    if {[string match scan_out* [get_full_name $port]]} {
      lappend loads [list port $port $inversions]
    }
  }
  return $loads
}

# read the stitching record
# The flow records each chain as it stitches it (chain, position, instance), and the trace must match.
set recorded {}
if {[info exists ::env(RECORD)] && $::env(RECORD) ne ""} {
  set file [open $::env(RECORD)]
  gets $file
  while {[gets $file line] >= 0} {
    if {[llength [split $line \t]] != 3} {
      puts "scan chain trace: unreadable record line '$line'"
      exit 1
    }
    lassign [split $line \t] chain position instance
    dict lappend recorded $chain [string map {\\ {}} $instance]
  }
  close $file
  puts "read the stitching record $::env(RECORD)"
}

# trace every chain from its scan input
set failures 0
set traced_flops 0
set plusargs [open $::env(PLUSARGS) w]
for {set chain 0} {$chain < $::env(CHAINS)} {incr chain} {
  set net [get_nets "scan_in\[$chain\]"]
  set order {}
  set inversions 0
  set end ""
  while {$end eq ""} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {get_full_name [lindex $load 1]}]
      set end "a fork or break after [llength $order] flops, reaching {$names}"
      break
    }
    lassign [lindex $loads 0] kind object stage_inversions
    incr inversions $stage_inversions
    if {$kind eq "port"} {
      set end [get_full_name $object]
      break
    }
    lappend order [get_full_name $object]
    set net [get_nets -of_objects [get_pins -of_objects $object -filter "direction == output"]]
  }
  set length [llength $order]
  set parity [expr {($length + $inversions) % 2}]
  incr traced_flops $length

  # compare with the record
  set expected_length $length
  if {[dict exists $recorded $chain]} {
    set expected_length [llength [dict get $recorded $chain]]
    if {[dict get $recorded $chain] ne $order} {
      puts "chain $chain: traced order differs from the record ($length traced, $expected_length recorded)"
      incr failures
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "chain $chain: ends at $end"
    incr failures
  }
  puts [format "chain %2d: %5d flops, %3d inverters, parity %d" $chain $length $inversions $parity]
  puts $plusargs "+length$chain=$expected_length +parity$chain=$parity"
}
close $plusargs

# every scan flop sits on a chain
set scan_flops [llength [get_cells -quiet -filter "ref_name =~ SDF*" *]]
puts "scan flops: $scan_flops in the netlist, $traced_flops on chains"
if {$scan_flops != $traced_flops} {
  incr failures
}

if {$failures > 0} {
  puts "scan chain trace: $failures faults"
  exit 1
}
exit 0
