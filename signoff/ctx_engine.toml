# Context engine partition, 830.08 MHz
include = ["signoff/ctx_engine.limits.toml", "signoff/ctx_engine_common.toml"]
design = "designs/ctx_engine.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/ctx_engine.func.sdc"]
vars = { CLK_CORE_PERIOD = "1205" }

[[mode]]
name = "shift"
sdc = ["constraints/ctx_engine.shift.sdc"]
vars = { CLK_CORE_PERIOD = "1205" }
