# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $route_threads
open_stage_corners global_route
read_constraints 1

# route on the guides of the stage before
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc [report_path route_drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $signal_top_layer \
  -verbose 1

# check antennas
# The kit has no antenna rules, so this must find nothing.
check_antennas -report_file [report_path antenna.rpt]

save_stage detailed_route
