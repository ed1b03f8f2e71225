# Placement

source [file join [file dirname [info script]] setup.tcl]
open_stage scan_stitch

# load constraints and wire values
set timing_driven {}
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  read_sdc $::env(SDC)
  set timing_driven -timing_driven
}
source $rc_file
set_dont_use $dont_use_cells

# buffer the ports
# Every data port gets a buffer of its own next to its pin, so that no port
# meets logic directly; clock ports are left to the clock tree.
with_scan_enable_free {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
}
# Timing repair removes buffers that it finds slow, which took the buffer of
# in_valid in run route-6, so the port buffers are kept out of its reach.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $port_buffer} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "port buffers kept from repair: $port_buffers"

# keep the link registers at their pins
# The deinterleaver link leaves its registers 35% of the period on either side,
# and the placer would otherwise pull them towards their loads inside the core.
set block [ord::get_db_block]
set link_members [port_registers $link_ports $link_levels]
set pin_levels [lmap name [matching_ports $link_ports] {lindex [port_location $name] 1}]
set core [$block getCoreArea]
set link_region [odb::dbRegion_create $block link_registers]
odb::dbBox_create $link_region [$core xMin] \
  [database_units [expr {[tcl::mathfunc::min {*}$pin_levels] - $link_region_margin}]] \
  [expr {[$core xMin] + [database_units $link_region_depth]}] \
  [database_units [expr {[tcl::mathfunc::max {*}$pin_levels] + $link_region_margin}]]
set link_group [odb::dbGroup_create $link_region link_registers]
foreach inst $link_members {
  $link_group addInst $inst
}
puts "link registers held at the west pins: [llength $link_members]"

# place globally
global_placement {*}$timing_driven -density $place_density

# repair slew, load and fanout
estimate_parasitics -placement
with_scan_enable_free {
  repair_design
}

# repair setup on the port paths
# The input ports leave 35% (deinterleaver link) and 50% (rst_n) of the period
# to logic that lies up to 370 um from its pin, and the placer's own buffering
# of those nets takes about three times the delay of a well-buffered wire.
if {$timing_driven ne ""} {
  repair_timing -setup -setup_margin $setup_margin
}

# legalize
detailed_placement
check_placement -verbose

# connect new cells to the grid
global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

# report timing on the legal placement
if {$timing_driven ne ""} {
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > [report_path placed_setup.rpt]
}

# write placed layout and netlist
save_stage placed
write_verilog -remove_cells [list $tap_cell] [file join $build_dir placed.v]
puts "wrote placed.v"
