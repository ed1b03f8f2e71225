# Mannheim-FEC sign-off, revision B0

include = "signoff/mannheim_fec_b0.limits.toml"
design = "design.json"

# tool time-outs, scaled for about 145,000 placed cells
patience = 4

# The tester drives clk and aclk in phase in shift mode, and in functional mode aclk is a divided clk.
related_clocks = [["clk", "aclk"]]

# build folder, which make names
[vars]
build = "build"

# B0 is judged on the database of the ECO, against the A0 synthesized netlist
[files]
synth = "$build/synth/mannheim_fec.v"
def = "$build/b0/routed.def"
gds = "$build/b0/mannheim_fec.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/b0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b0/shift.sdc"]

# SRAM macros of the kit, with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops and their chains are added in layout, after synthesis"

# port budgets that the specification leaves to the block
[[timing.port]]
name = ["rst_n", "aresetn"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the AXI4-Lite slave ignores the protection bits (Mannheim-FEC interface, Ports)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are decoded as byte addresses with bits [1:0] ignored (Mannheim-FEC interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]",
  "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]",
  "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
  "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
  "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
  "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "MODE[1:0] in byte 0 is the only writable field, and the other bits of every register read as zero (Mannheim-FEC interface, Registers)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY (Mannheim-FEC interface, Ports)"

# what the ECO keeps of the routed A0 database
[frozen]
start = "$build/routed.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# At most 3% of the A0 instances are added or moved. A0 has 155,915 placed cells, the fill, taps and macros
# aside, which make check-b0-count compares with the A0 layout.
[[goal]]
figure = "b0_touched_pct"
value = "100 * (cells_added + cells_moved) / 155915"
max = 3
