# Amesbury-SEM top level
include = ["signoff/amesbury_sem.limits.toml", "signoff/amesbury_sem_common.toml"]
design = "designs/amesbury_sem.json"
patience = 3

[files]
synth = "build/amesbury_sem/synth/amesbury_sem.v"
def = "build/amesbury_sem/final.def"
gds = "build/amesbury_sem/final.gds"
