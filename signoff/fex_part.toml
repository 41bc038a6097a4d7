include = ["signoff/fex_part.limits.toml", "signoff/fex_part.base.toml"]
design = "designs/fex_part.json"
patience = 2

[files]
synth = "build/fex_part/1_synth.v"
odb = "build/fex_part/final.odb"
gds = "build/fex_part/final.gds"
