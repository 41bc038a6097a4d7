include = ["signoff/fex_part.limits.toml", "signoff/fex_part.base.toml", "signoff/fex_part_eco.frozen.toml"]
design = "designs/fex_part_eco.json"
patience = 2

[files]
synth = "build/eco/fex_part/1_synth.v"
odb = "build/eco/fex_part/final.odb"
gds = "build/eco/fex_part/final.gds"

# ECO bounds from the changed registers' cones (specification, Release 1.1 ECO)
[[goal]]
figure = "cells_added"
min = 183
max = 366

[[goal]]
figure = "cells_removed"
max = 138

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 580

# faults planted in the ECO patch, each caught by the directed saturation test
[[fault]]
name = "packer_wraps"
patch = "tests/cases/faults/packer_wraps.patch"
build = "make eco-rtl"
command = "sh tests/saturation/run.sh build/tests/saturation_fault build/eco/src/rtl"
says = "FAIL saturation counters"

[[fault]]
name = "packer_early_stop"
patch = "tests/cases/faults/packer_early_stop.patch"
build = "make eco-rtl"
command = "sh tests/saturation/run.sh build/tests/saturation_fault build/eco/src/rtl"
says = "FAIL saturation counters"
