# Scan shift mode

# Times are in ps and capacitances in fF, the units of the ASAP7 cell libraries.

# Tester clocks
# The tester drives clk and aclk at the same 10 ns period and in phase, so the chains of both domains shift
# together and paths between them are timed as synchronous.
set tester_period 10000
create_clock -name clk -period $tester_period [get_ports clk]
create_clock -name aclk -period $tester_period [get_ports aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Hold the scan multiplexers on the shift path for the whole mode
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# Tester ports
# The tester drives every input and strobes every output at half the period, on the clock of the port's
# domain.
set tester_delay [expr {ceil(0.5 * $tester_period)}]
set clk_inputs [get_ports {rst_n in_valid in_data[*] in_sob out_ready}]
set clk_outputs [get_ports {in_ready out_valid out_data[*] out_sob}]
set aclk_inputs [get_ports {aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid
  s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set aclk_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
foreach {reference inputs outputs} [list \
    $clk_reference $clk_inputs $clk_outputs \
    $clk_reference $clk_scan_inputs $clk_scan_outputs \
    $aclk_reference $aclk_inputs $aclk_outputs \
    $aclk_reference $aclk_scan_inputs $aclk_scan_outputs] {
  set_input_delay {*}$reference -max $tester_delay $inputs
  set_input_delay {*}$reference -min 0 $inputs
  set_output_delay {*}$reference -max $tester_delay $outputs
  set_output_delay {*}$reference -min 0 $outputs
}
