include = ["signoff/fex_top.limits.toml", "signoff/fex_top.base.toml", "signoff/fex_top_eco.frozen.toml"]
design = "designs/fex_top_eco.json"
patience = 4

[files]
synth = "build/eco/fex_top/1_synth.v"
odb = "build/eco/fex_top/final.odb"
gds = "build/eco/fex_top/final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/flow/fex_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fex_top.shift.sdc"]

[[macro]]
name = "fex_part"
lef = "build/eco/fex_part/views/fex_part.lef"
gds = "build/eco/fex_part/final.gds"
lib = { slow = "build/eco/fex_part/views/fex_part_slow.lib", typical = "build/eco/fex_part/views/fex_part_typ.lib", fast = "build/eco/fex_part/views/fex_part_fast.lib" }
report = "build/signoff/fex_part_eco/report.json"

# ECO bounds from the changed registers' cones (specification, Release 1.1 ECO)
[[goal]]
figure = "cells_added"
min = 164
max = 328

[[goal]]
figure = "cells_removed"
max = 143

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 550

# faults planted in the ECO patch, each caught by the directed saturation test
[[fault]]
name = "merge_wraps"
patch = "tests/cases/faults/merge_wraps.patch"
build = "make eco-rtl"
command = "sh tests/saturation/run.sh build/tests/saturation_fault build/eco/src/rtl"
says = "FAIL saturation counters"

[[fault]]
name = "merge_step_held"
patch = "tests/cases/faults/merge_step_held.patch"
build = "make eco-rtl"
command = "sh tests/saturation/run.sh build/tests/saturation_fault build/eco/src/rtl"
says = "FAIL saturation counters"
