# Amesbury-SEM top level after an ECO on its routed database: the specification's limits, as for the top level.

kind = "block"
kit = "asap7"
cells = 34000                  # ceiling: twice the planned 17,000 of the top's own logic

[limits]
ir_drop_pct = 1.7              # the top's share of 2.5% per rail; each partition has 0.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 4.0  # lookup way, estimate
macro_mw.fakeram_256x64 = 3.0    # timer wheel, estimate

[timing]
max_delay_ns = 1.205           # crossings between clk_apb and clk_core, and the asynchronous resets

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.205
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

# Port streams, south edge
[[timing.port]]
name = ["rx*", "tx*"]
modes = ["func"]
input_ns = [0.0, 0.482]
output_ns = [0.0, 0.482]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Capture bus, west to east
[[timing.port]]
name = ["capture_in*", "capture_out*"]
modes = ["func"]
input_ns = [0.0, 0.663]
output_ns = [0.0, 0.663]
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
