# Dedispersion slice: the specification's limits for sign-off
kind = "block"
kit = "asap7"
cells = 104000                 # ceiling: twice the planned 52,000 instances

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]                        # every-cycle access, for IR only (estimates)
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeregfile_32x46 = 0.6

# Clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.9765625
uncertainty_ns = [0.008, 0.0293]

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 3.90625
uncertainty_ns = [0.008, 0.1172]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk_scan"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# West: samples forwarded with clk_smp, timed at the pin
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.2, 1.56]
against = "pin"

# East: to the folding block, two slices away
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.44]

# North: register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan shift: every timed port at half the shift period
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads, every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the sustained workload
[[goal]]
figure = "bench_frame_cycles"
max = 640

[[goal]]
figure = "bench_latency_cycles"
max = 12000

# Outline at RTL freeze: 53% starting utilization at 2:1 gives a die of 249.48 x 126.90 um
[[goal]]
figure = "die_area_um2"
max = 31660
