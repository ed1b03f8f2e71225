# Global routing

source [file join [file dirname [info script]] setup.tcl]
open_stage_corners clock_repair
read_constraints 1

# route on M2 to M7 with reserved capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file [report_path congestion.rpt] -verbose

# report timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage global_route
