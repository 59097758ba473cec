# Amesbury-SEM top level
include = "signoff/amesbury_sem.limits.toml"
design = "designs/amesbury_sem.json"
patience = 3

[files]
synth = "build/amesbury_sem/synth/amesbury_sem.v"
def = "build/amesbury_sem/final.def"
gds = "build/amesbury_sem/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amesbury_sem.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amesbury_sem.shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "ctx_engine"
lef = "build/ctx_engine/ctx_engine.lef"
gds = "build/ctx_engine/final.gds"
lib = { slow = "build/ctx_engine/ctx_engine_slow.lib", fast = "build/ctx_engine/ctx_engine_fast.lib", typical = "build/ctx_engine/ctx_engine_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-stage reset synchronizer of its own domain"
