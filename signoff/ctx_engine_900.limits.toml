# Context engine partition, 900 MHz speed grade: the specification's limits.
# Port budgets of the partition follow from the top's floorplan and stand in signoff/ctx_engine.toml.

kind = "block"
kit = "asap7"
cells = 56000                  # ceiling: twice the planned 28,000

[limits]
ir_drop_pct = 0.8              # the partition's share of 2.5% per rail; the top has 1.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 5.43 # context memory, estimate: 5 mW at 830.08 MHz, scaled by the clock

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
