# Timing repair after the clock tree

source [file join [file dirname [info script]] setup.tcl]
open_stage_corners cts
read_constraints 1
estimate_parasitics -placement

# report timing before repair
report_worst_slack -max
report_worst_slack -min
report_tns

# repair slew and load of new nets
repair_design

# repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# legalize and connect the new cells
detailed_placement
check_placement -verbose
global_connect

# report timing after repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 > [report_path clock_repair_setup.rpt]
report_checks -path_delay min -group_path_count 5 > [report_path clock_repair_hold.rpt]

save_stage clock_repair
