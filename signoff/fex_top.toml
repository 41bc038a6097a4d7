include = ["signoff/fex_top.limits.toml", "signoff/fex_top.base.toml", "signoff/fex_top.sources.toml"]
design = "designs/fex_top.json"
patience = 4

[files]
synth = "build/fex_top/1_synth.v"
odb = "build/fex_top/final.odb"
gds = "build/fex_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/fex_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fex_top.shift.sdc"]

[[macro]]
name = "fex_part"
lef = "build/fex_part/views/fex_part.lef"
gds = "build/fex_part/final.gds"
lib = { slow = "build/fex_part/views/fex_part_slow.lib", typical = "build/fex_part/views/fex_part_typ.lib", fast = "build/fex_part/views/fex_part_fast.lib" }

# faults in the saturating drop counter, each caught by the directed saturation test
[[fault]]
name = "merge_wraps"
patch = "tests/cases/faults/merge_wraps.patch"
command = "sh tests/saturation/run.sh build/tests/saturation_merge_wraps rtl"
says = "FAIL saturation counters"

[[fault]]
name = "merge_step_held"
patch = "tests/cases/faults/merge_step_held.patch"
command = "sh tests/saturation/run.sh build/tests/saturation_merge_step_held rtl"
says = "FAIL saturation counters"

# link framing at the top's ports: full frames behind a backlog, frames open at a core reset with
# the link ready or stalled past it, and the trailer marker against first words that begin with 3C
[[extra_bench]]
top = "framing_tb"
files = ["tests/framing/framing_tb.sv"]
plusargs = ["+test=throughput", "+test=flush", "+test=marker"]

# release 2.0 area goals (Specification, Release 2.0 area budget): cell area 2 % below release 1.1
# with the spare cells, and the die of the outline derived from the floorplan's cell area
[[goal]]
figure = "cell_area_um2"
max = 364900

[[goal]]
figure = "die_area_um2"
max = 6601156
