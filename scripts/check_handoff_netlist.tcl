# Hand-off netlist, parasitics and constraints check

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

set design mannheim_fec
set mode $::env(MODE)
puts "checking $::env(NETLIST) with $::env(SDC) ($mode)"

# read and link the netlist
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
if {[catch {read_verilog $::env(NETLIST); link_design $design} message]} {
  check link 0 $message
  finish
}
set scan_inputs [llength [get_ports -quiet scan_in*]]
set scan_outputs [llength [get_ports -quiet scan_out*]]
check link 1 "[llength [get_cells *]] instances, [llength [get_ports *]] ports"
check scan_ports [expr {$scan_inputs == $::env(SCAN_CHAINS) && $scan_outputs == $::env(SCAN_CHAINS)}] \
  "$scan_inputs scan inputs and $scan_outputs scan outputs, $::env(SCAN_CHAINS) chains"

# annotate the parasitics
if {[catch {read_spef $::env(SPEF)} message]} {
  check parasitics 0 $message
  finish
}

# count drivers without parasitics
# Carry outputs of adders that nothing reads drive nets without wires, which
# the SPEF rightly leaves out, so only drivers with a load count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set dangling 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  if {$loads == 0} {
    incr dangling
  } else {
    incr unannotated
    if {$unannotated <= 5} {
      puts "unannotated driver $name"
    }
  }
}
check parasitics [expr {$unannotated == 0 && [regexp {Found} $annotation]}] \
  "$unannotated unannotated drivers with a load, $dangling without one"

# apply the mode's constraints to the built tree
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  check constraints 0 $message
  finish
}
set_propagated_clock [all_clocks]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
check constraints [expr {$clocks eq {aclk clk}}] "clocks $clocks"
puts [format "worst slack at SS: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
finish
