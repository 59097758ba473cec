# Amesbury-SEM top level, 900 MHz speed grade: the specification's limits.

kind = "block"
kit = "asap7"
cells = 34000                  # ceiling: twice the planned 17,000 of the top's own logic

[limits]
ir_drop_pct = 1.7              # the top's share of 2.5% per rail; each partition has 0.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 4.34 # lookup way, estimate: 4 mW at 830.08 MHz, scaled by the clock
macro_mw.fakeram_256x64 = 3.26   # timer wheel, estimate: 3 mW at 830.08 MHz, scaled by the clock

[timing]
max_delay_ns = 1.111           # crossings between clk_apb and clk_core, and the asynchronous resets

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = ["clk_apb"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# Port streams, south edge: 40% of the period, as 482 ps is of 1,205 ps
[[timing.port]]
name = ["rx*", "tx*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Capture bus, west to east: 55% of the period, as 663 ps is of 1,205 ps
[[timing.port]]
name = ["capture_in*", "capture_out*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# APB, north edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports in functional mode, where a chain's last flop still reaches scan_out
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan shift at 100 MHz, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads of the remaining ports, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_frame_interval_cycles"   # FIGURE frame_interval_cycles: worst port, sustained workload
max = 5.0

[[goal]]
figure = "bench_capture_latency_cycles"  # FIGURE capture_latency_cycles: capture_in to capture_out
min = 3
max = 3

# Outline fixed at RTL freeze: 720.036 x 360.090 um, from the partitions at 53% utilization, the channels and 2:1
[[goal]]
figure = "die_area_um2"
min = 259200
max = 259350
