# Variation and port environment

# Sourced by each mode after its clocks and case analysis.

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {fakeram_256x128/* fakeregfile_64x64/*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {fakeram_256x128/* fakeregfile_64x64/*}]

set_max_transition 150 [current_design]

# Drivers and loads of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set aclk_reference [at_mean_arrival aclk]

# Scan ports by domain
# Chains 0 to 14 hold the clk registers and chain 15 the aclk registers. scan_en goes with clk.
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14]}]
set aclk_scan_inputs [get_ports {scan_in[15]}]
set aclk_scan_outputs [get_ports {scan_out[15]}]
