# Context engine partition, 900 MHz speed grade
include = ["signoff/ctx_engine_900.limits.toml", "signoff/ctx_engine_common.toml"]
design = "designs/ctx_engine_900.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/ctx_engine.func.sdc"]
vars = { CLK_CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/ctx_engine.shift.sdc"]
vars = { CLK_CORE_PERIOD = "1111" }
