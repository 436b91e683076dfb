# Back-invalidate flow checker, deep-table derivative over the workload's traffic window: the derivative's
# limits without its bound on the power at the whole workload, which the window does not judge

kind = "block"
kit = "asap7"

# about 66,000 cells planned for the derivative; the specification's ceiling of 100,000 holds
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# static drop is judged with this power added for each macro
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# host lanes, west edge
[[timing.port]]
name = ["host*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# device lanes, east edge
[[timing.port]]
name = ["device*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# event stream, north edge
[[timing.port]]
name = ["event_ready"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["event_valid", "event_data"]
modes = ["func"]
output_ns = [0.0, 0.500]

# register ring, south edge
[[timing.port]]
name = ["ring_in*", "ring_station_id"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_headers_per_cycle"
min = 4.0

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 7

# outline of release 1.0 (190.674 x 127.71 um, 3:2), which the derivative keeps as a drop-in
[[goal]]
figure = "die_area_um2"
max = 24351.0

