# Karaganda-CSE channel-sounder engine at 64 lanes: limits from the specification

kind = "block"
kit = "asap7"
cells = 220000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Outline frozen at the first full pass: die 351.216 x 235.440 um, from 62% utilization
[[goal]]
figure = "die_area_um2"
max = 82691

[[goal]]
figure = "bench_iteration_cycles"
max = 800

# Capture time of one sweep of the workload: PN degree 7, ceil(254/64) + 1 periods a beam
[[goal]]
figure = "bench_sweep_capture_ns"
max = 18000

# Main clock, functional and capture
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.025]

# Register ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.025]

# Test clock
[[timing.clock]]
name = "test_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.250]

# Staggered shift phases, one for each scan group
[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.250]

# Samples
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.300]

# Through-bus
[[timing.port]]
name = "bus_in*"
modes = ["func"]
input_ns = [0.0, 0.335]

[[timing.port]]
name = "bus_out*"
modes = ["func"]
output_ns = [0.0, 0.335]

# Path stream
[[timing.port]]
name = "path_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Beam controller
[[timing.port]]
name = "beam_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# Register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Scan ports, on their group's shift phase
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Outside driver and load on every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
