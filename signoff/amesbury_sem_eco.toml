# Amesbury-SEM top level after its functional ECO (release 1.2)
include = ["signoff/amesbury_sem_eco.limits.toml", "signoff/amesbury_sem_common.toml", "signoff/amesbury_sem_eco_frozen.toml"]
design = "designs/amesbury_sem_eco.json"
patience = 3

[files]
synth = "build/amesbury_sem_eco/synth/amesbury_sem.v"
def = "build/amesbury_sem_eco/final.def"
gds = "build/amesbury_sem_eco/final.gds"

# Targets of the ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed"
max = 100

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
