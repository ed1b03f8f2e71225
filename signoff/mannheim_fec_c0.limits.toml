# Mannheim-FEC revision C0, one instance: the specification's limits
# C0 is built on new RTL with the macro clocks gated. It keeps every base limit, meets the B0 hold
# uncertainty and data transition from its first layout, and lowers the power at the sustained workload.

kind = "block"
kit = "asap7"

# ceiling, twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.100

# clocks by mode, with the B0 hold uncertainty
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# deinterleaver link, west edge
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

# client link, east edge
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# AXI4-Lite slave, north edge, against aclk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_64x64 = 1.0 }

[routing]
top_layer = "M7"

# line rate at m = 256, from the workload run
[[goal]]
figure = "bench_input_rate_pct"
min = 100

# first word in to last payload word out, in block periods, over every run
# whose client takes each output word as it is offered (out_ready held high)
[[goal]]
figure = "bench_max_ready_latency_periods"
max = 8

# the outline of A0 and B0
[[goal]]
figure = "die_area_um2"
max = 90480

# power at the sustained workload, at least 15% below the 210.8 mW of A0 and B0
[[goal]]
figure = "power_mw"
max = 179
