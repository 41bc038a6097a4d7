include = ["signoff/fex_top.limits.toml", "signoff/fex_top.base.toml"]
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
