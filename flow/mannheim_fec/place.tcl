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

# place globally
global_placement {*}$timing_driven -density $place_density

# repair slew, load and fanout
estimate_parasitics -placement
repair_design

# legalize
detailed_placement
check_placement -verbose

# connect new cells to the grid
global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

# report timing
if {$timing_driven ne ""} {
  report_worst_slack -max
  report_tns
}

# write placed layout and netlist
save_stage placed
write_verilog -remove_cells [list $tap_cell] [file join $build_dir placed.v]
puts "wrote placed.v"
