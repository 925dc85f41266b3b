# link_tracker_south: the specification's limits, as for link_tracker
kind = "block"
kit = "asap7"

# about 50,000 instances planned; twice that as the ceiling's base
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed for the IR drop limit
[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_128x64 = 2.0

[timing]
# elastic-buffer data to its read register; Gray pointer bits are bounded tighter in the SDC
max_delay_ns = 1.25

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["rx*_clk"]
modes = ["func"]
period_ns = 1.999
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# receive lanes, against their own clock at the pin
[[timing.port]]
name = ["pipe_rx*"]
modes = ["func"]
input_ns = [0.25, 1.0]
against = "pin"

# transmit bus, against the tx clock at the pin
[[timing.port]]
name = ["pipe_tx*"]
modes = ["func"]
output_ns = [0.0, 0.8]
against = "pin"

# fabric request and completion channels
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.625]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# throughput and latency from the sustained workload
[[goal]]
figure = "bench_request_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_completion_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_completion_latency_cycles"
max = 15

# outline: the synthesized netlist at 53% starting utilization, 2:3 here; no larger than link_tracker's
[[goal]]
figure = "die_area_um2"
max = 24700
