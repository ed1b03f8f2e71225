# Mannheim-FEC sign-off, base revision

include = "signoff/mannheim_fec.limits.toml"
design = "design.json"

# The tester drives clk and aclk in phase in shift mode, and in functional mode aclk is a divided clk.
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/synth/mannheim_fec.v"
def = "build/routed.def"
gds = "build/mannheim_fec.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
