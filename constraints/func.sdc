# Functional mode

# Times are in ps and capacitances in fF, the units of the ASAP7 cell libraries.

# Core clock
set clk_period 943
create_clock -name clk -period $clk_period [get_ports clk]

# AXI clock
# aclk is made from clk by the DSP's clock unit and arrives on its own port, with its rising edges on every
# other clk rising edge. It is declared as a divide-by-two of clk, so every path between the two is timed.
set aclk_period [expr {2 * $clk_period}]
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Hold scan shift off, since the tester owns scan_en and drives it low in functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# Deinterleaver link, west edge
# The deinterleaver drives straight from its SRAM outputs and samples in_ready in the same cycle, so both
# directions leave only 35% of the period inside the block.
set deinterleaver_inputs [get_ports {in_valid in_data[*] in_sob}]
set_input_delay {*}$clk_reference -max [expr {ceil(0.65 * $clk_period)}] $deinterleaver_inputs
set_input_delay {*}$clk_reference -min 0 $deinterleaver_inputs
set_output_delay {*}$clk_reference -max [expr {ceil(0.65 * $clk_period)}] [get_ports in_ready]
set_output_delay {*}$clk_reference -min 0 [get_ports in_ready]

# Client link, east edge
set client_outputs [get_ports {out_valid out_data[*] out_sob}]
set_input_delay {*}$clk_reference -max [expr {ceil(0.45 * $clk_period)}] [get_ports out_ready]
set_input_delay {*}$clk_reference -min 0 [get_ports out_ready]
set_output_delay {*}$clk_reference -max [expr {ceil(0.45 * $clk_period)}] $client_outputs
set_output_delay {*}$clk_reference -min 0 $client_outputs

# Core reset
# rst_n comes from a register of the DSP's reset unit, which leaves half the period for the wire to the
# block. The other half pays for the reset's buffer tree inside.
set_input_delay {*}$clk_reference -max [expr {ceil(0.5 * $clk_period)}] [get_ports rst_n]
set_input_delay {*}$clk_reference -min 0 [get_ports rst_n]

# AXI4-Lite slave, north edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$aclk_reference -max [expr {ceil(0.5 * $aclk_period)}] $axi_inputs
set_input_delay {*}$aclk_reference -min 0 $axi_inputs
set_output_delay {*}$aclk_reference -max [expr {ceil(0.5 * $aclk_period)}] $axi_outputs
set_output_delay {*}$aclk_reference -min 0 $axi_outputs

# AXI reset
# aresetn comes from the reset register of the AXI interconnect and gets the half period of the AXI ports.
set_input_delay {*}$aclk_reference -max [expr {ceil(0.5 * $aclk_period)}] [get_ports aresetn]
set_input_delay {*}$aclk_reference -min 0 [get_ports aresetn]

# Scan ports
# Scan ports carry no function in this mode and get half of their clock's period.
set_input_delay {*}$clk_reference -max [expr {ceil(0.5 * $clk_period)}] $clk_scan_inputs
set_input_delay {*}$clk_reference -min 0 $clk_scan_inputs
set_output_delay {*}$clk_reference -max [expr {ceil(0.5 * $clk_period)}] $clk_scan_outputs
set_output_delay {*}$clk_reference -min 0 $clk_scan_outputs
set_input_delay {*}$aclk_reference -max [expr {ceil(0.5 * $aclk_period)}] $aclk_scan_inputs
set_input_delay {*}$aclk_reference -min 0 $aclk_scan_inputs
set_output_delay {*}$aclk_reference -max [expr {ceil(0.5 * $aclk_period)}] $aclk_scan_outputs
set_output_delay {*}$aclk_reference -min 0 $aclk_scan_outputs
