# Amesbury-SEM top level, 830.08 MHz
include = ["signoff/amesbury_sem.limits.toml", "signoff/amesbury_sem_common.toml"]
design = "designs/amesbury_sem.json"
patience = 3

[files]
synth = "build/amesbury_sem/synth/amesbury_sem.v"
def = "build/amesbury_sem/final.def"
gds = "build/amesbury_sem/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amesbury_sem.func.sdc"]
vars = { CLK_CORE_PERIOD = "1205" }

[[mode]]
name = "shift"
sdc = ["constraints/amesbury_sem.shift.sdc"]
vars = { CLK_CORE_PERIOD = "1205" }

# The partition's views, and its sign-off run of the same grade
[[macro]]
name = "ctx_engine"
lef = "build/handoff/ctx_engine/ctx_engine.lef"
gds = "build/handoff/ctx_engine/ctx_engine.gds"
lib = { slow = "build/handoff/ctx_engine/ctx_engine_slow.lib", fast = "build/handoff/ctx_engine/ctx_engine_fast.lib", typical = "build/handoff/ctx_engine/ctx_engine_typical.lib" }
report = "build/signoff/ctx_engine/report.json"
